# ===========================================================================
# eco3_finish.tcl  ECO 3 spliced layout, fill and outputs
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

# The spliced DEF holds e2's wiring as it was and the tie nets' new wiring.
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# A database read from DEF has no supply rules, so they are given again for
# the fill.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set fillers {}
foreach vt $flow(vts) {
  foreach cell $finish(fill_cells) {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [is_null [$iterm getNet]]} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "finish: $unpowered supply pins left unconnected"
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# The DEF and the database are written before extraction, which would drop
# the router's patches; the database takes its name once all is written.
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
