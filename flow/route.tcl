# ===========================================================================
# route.tcl  Detailed routing
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_corner_libraries {slow fast}

read_db $pnr_dir/4_groute.odb
read_functional_sdc 1
set_propagated_clock [all_clocks]
set_layout_rc

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

detailed_route \
  -output_drc      $pnr_dir/5_route_drc.rpt \
  -droute_end_iter $route(detail_iterations) \
  -verbose         1

set markers 0
if {[file exists $pnr_dir/5_route_drc.rpt]} {
  set file [open $pnr_dir/5_route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
stage_log "route: $markers router violations left"

write_stage 5_route
