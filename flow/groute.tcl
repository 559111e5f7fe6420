# ===========================================================================
# groute.tcl  Global routing and repair on routed estimates
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_scene_libraries

read_db $pnr_dir/3_cts.odb
define_timing_scenes {func} 1
set_layout_rc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

foreach {layer adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $pnr_dir/4_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------------------
# Skew schedule
# ---------------------------------------------------------------------------

set schedule [read_skew_schedule $::env(SKEW_SCHEDULE)]
trim_schedule $schedule $flow(chain_buffers) $flow(chain_delay_buffer) $route(offset_tolerance) \
  {estimate_parasitics -global_routing} groute

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_electrical
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $route(hold_buffer_percent)

global_route -start_incremental
stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
detailed_placement
file delete -force $pnr_dir/4_congestion_final.rpt
global_route -end_incremental -congestion_report_file $pnr_dir/4_congestion_final.rpt
check_placement

# Detailed routing starts only from global routes without overflow. Where
# the incremental route of the repaired nets leaves some, all nets are
# routed again once.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

set overflow [overflow_edges $pnr_dir/4_congestion_final.rpt]
stage_log "groute: $overflow gcell edges over capacity after the incremental route"
# The router writes every marker that the database holds into the report,
# the incremental route's included, so they are removed first.
if {$overflow > $route(max_overflow)} {
  file delete -force $pnr_dir/4_congestion_final.rpt
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {![is_null $markers]} {
    odb::dbMarkerCategory_destroy $markers
  }
  global_route -congestion_report_file $pnr_dir/4_congestion_final.rpt
  set overflow [overflow_edges $pnr_dir/4_congestion_final.rpt]
  stage_log "groute: $overflow gcell edges over capacity after routing all nets again"
}
if {$overflow > $route(max_overflow)} {
  error "global routes overflow on $overflow gcell edges, over route(max_overflow)"
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_stage 4_groute
