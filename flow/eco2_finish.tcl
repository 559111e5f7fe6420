# ===========================================================================
# eco2_finish.tcl  ECO 2 fill, gated clock check and outputs
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
read_scene_libraries

read_db $pnr_dir/6_eco.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Fill of each threshold voltage, so that every gap takes its neighbours'.
set fillers {}
foreach vt $flow(vts) {
  foreach cell $finish(fill_cells) {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement
check_gated_macro_clocks final [read_gate_table $::env(ECO_GATES)]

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
