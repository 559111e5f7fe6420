# ===========================================================================
# eco1_repair.tcl  ECO 1 timing repair, as the release's routed ECO does it
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
read_scene_libraries

read_db $pnr_dir/5_route.odb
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

# ---------------------------------------------------------------------------
# Held start layout
# ---------------------------------------------------------------------------

# The repair may change only what the ECO added: the patch's cells and nets,
# and the nets whose terminals it changed. Every other cell and net of
# release 1.0 is held, so no start cell is resized or moved and no start
# net is buffered.
proc hold_start_layout {state} {
  global pnr_dir
  set block [ord::get_db_block]
  set file [open $pnr_dir/held.txt]
  set count 0
  foreach line [split [read $file] "\n"] {
    lassign $line kind name
    if {$kind eq "inst"} {
      set object [$block findInst $name]
    } elseif {$kind eq "net"} {
      set object [$block findNet $name]
    } else {
      continue
    }
    if {![is_null $object]} {
      $object setDoNotTouch $state
      incr count
    }
  }
  close $file
  return $count
}

# The new paths are repaired to the setup slack that release 1.0 kept in
# this timer (110.4 ps at SS), so that the ECO gives away none of it. Held
# paths are not touched, whatever their slack.
set eco1(setup_margin) 115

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

  stage_log "eco: [hold_start_layout 1] start cells and nets held"
  repair_electrical
  if {$round == 1} {
    repair_timing -setup -setup_margin $eco1(setup_margin)
  }
  repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffer_percent)
  hold_start_layout 0

  # Only cells change here, and each changed net keeps the parasitics that
  # were read for it until the route.
  trim_schedule $schedule $flow(chain_buffers) $flow(chain_delay_buffer) $eco(offset_tolerance) {} \
    eco_round$round

  stage_log "eco: [lock_start_cells $before] cells locked"
  stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
  detailed_placement
  check_placement
  unlock_start_cells
  set moved [moved_cells $before]
  stage_log "eco: round $round moved [llength $moved] cells of the round's start: [lrange $moved 0 9]"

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
