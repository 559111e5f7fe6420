# ===========================================================================
# route.tcl  Detailed routing
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
read_scene_libraries

read_db $pnr_dir/4_groute.odb
define_timing_scenes {func} 1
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
