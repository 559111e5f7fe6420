# ===========================================================================
# eco.tcl  Scripted ECO on the routed design
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] netlist.tcl]
read_scene_libraries

read_db $pnr_dir/5_route.odb
# The scan shift mode joins here: its hold, at the ports, the reset
# synchronizers and along the chains, is repaired on the routed layout,
# where the scan clock's wires to the three clock muxes are known.
define_timing_scenes {func shift} 1
set_layout_rc
set_dont_use $flow(dont_use)
set block [ord::get_db_block]

# Extraction refuses a layout with shorts; the ECO then times on the
# estimates of the global routes and says so.
proc extract_and_time {name} {
  global platform pnr_dir
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    stage_log "eco: no extraction ($message), timing on global route estimates"
    estimate_parasitics -global_routing
    return
  }
  write_spef $pnr_dir/$name.spef
  read_spef $pnr_dir/$name.spef
}

# Net terminals and cell places, to find the nets that an edit touched.
proc layout_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [$iterm getName]
    }
    dict set snapshot net:[$net getName] [lsort $terminals]
  }
  return $snapshot
}

proc touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set key net:[$net getName]
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [$iterm getName]
    }
    if {![dict exists $before $key] || [dict get $before $key] ne [lsort $terminals]} {
      dict set touched [$net getName] $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {[dict get $before inst:[$inst getName]] ne $now} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
  return [dict values $touched]
}

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Each round times the extracted layout, repairs slew and load in both
# modes, setup in the first round and hold in each, trims the scheduled SRAM
# clocks back to their offsets, and routes again the nets that changed.
# Trimming comes last, after the repairs that can load the tree, and a second
# round corrects what the route moved.
set schedule [read_skew_schedule $::env(SKEW_SCHEDULE)]
for {set round 1} {$round <= $eco(rounds)} {incr round} {
  extract_and_time 6_eco_round$round
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  set before [layout_snapshot]
  global_route -start_incremental

  repair_electrical
  if {$round == 1} {
    repair_timing -setup -setup_margin $eco(setup_margin)
  }
  repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffer_percent)

  # Only cells change here, and each changed net keeps the parasitics that
  # were read for it until the route.
  trim_schedule $schedule $flow(chain_buffers) $flow(chain_delay_buffer) $eco(offset_tolerance) {} \
    eco_round$round

  stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
  detailed_placement
  check_placement

  set touched [touched_nets $before]
  foreach net $touched {
    set wire [$net getWire]
    if {![is_null $wire]} {
      odb::dbWire_destroy $wire
    }
  }
  stage_log "eco: round $round routes [llength $touched] nets again"
  global_route -end_incremental
  detailed_route \
    -output_drc      $pnr_dir/6_eco_drc.rpt \
    -droute_end_iter $route(detail_iterations) \
    -verbose         1
}

extract_and_time 6_eco
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 6_eco
