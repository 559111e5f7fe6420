# ===========================================================================
# eco4_finish.tcl  ECO 4 final database from the spliced wiring
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
read_scene_libraries

# The spliced DEF holds e3's cells, fill and wiring with the patch's cuts,
# branches and new nets.
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]
check_placement

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[is_null [$net getWire]]} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "finish: [llength $unrouted] nets without wiring, such as [lindex $unrouted 0]"
}
check_gated_macro_clocks final [read_gate_table $::env(ECO_GATES)]

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

write_def $pnr_dir/final.def
write_verilog -remove_cells $finish(physical_cells) $pnr_dir/final.v
write_db $pnr_dir/7_final.odb.part

# ASAP7 has one set of extraction rules, so both corners' files hold the
# same extraction under their own names.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  error "no parasitics: $message"
}
foreach corner {slow fast} {
  write_spef $pnr_dir/final_$corner.spef
}

file rename -force $pnr_dir/7_final.odb.part $pnr_dir/7_final.odb
stage_log "wrote $pnr_dir/7_final.odb"
