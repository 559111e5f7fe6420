# ===========================================================================
# eco2_repair.tcl  ECO 2 clock taps and timing repair
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
read_scene_libraries

read_db $pnr_dir/5_route.odb
define_timing_scenes {func shift} 1
set_layout_rc
set_dont_use $flow(dont_use)
set block [ord::get_db_block]

set gates         [read_gate_table $::env(ECO_GATES)]
set schedule      [read_skew_schedule $::env(SKEW_SCHEDULE)]
set start_offsets [read_start_offsets $pnr_dir/start_offsets.csv]

proc extract_and_time {name} {
  global platform pnr_dir
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    error "eco: no extraction ($message)"
  }
  write_spef $pnr_dir/$name.spef
  read_spef $pnr_dir/$name.spef
}

# The repair may change only what the ECO added and the chains in front of
# its gates. Every other cell and net of release 1.1 is held.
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

# Release 1.1 kept 116.3 ps of setup slack at SS in sign-off; the gated
# paths are repaired to the same margin as ECO 1's.
set eco2(setup_margin) 115
set eco2(rounds)       4

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------

# Each round times the extracted layout, repairs slew and load in both
# modes, setup in the first round and hold in each, then trims each gated
# pin back to its target: the first three rounds may take a chain buffer
# out or move a tap, every round sizes the chain in place. The nets
# that changed are routed again before the next round's extraction.
set ::eco_added_names {}
set ::eco_removed {}
for {set round 1} {$round <= $eco2(rounds)} {incr round} {
  extract_and_time 6_eco_round$round
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  set before [layout_snapshot]
  global_route -start_incremental

  stage_log "eco: [hold_start_layout 1] start cells and nets held"
  repair_electrical
  if {$round == 1} {
    repair_timing -setup -setup_margin $eco2(setup_margin)
  }
  repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(hold_buffer_percent)
  hold_start_layout 0

  set targets [gate_targets $gates $schedule $start_offsets]
  foreach row $gates {
    set gate [$block findInst [dict get $row gate]]
    set iterm [gate_macro_iterm $row]
    set name eco2_round${round}_[regsub -all {[^A-Za-z0-9]} [dict get $row gate] _]
    lassign [trim_gate $gate $iterm [dict get $targets [dict get $row gate]] $eco(offset_tolerance) \
      $flow(chain_buffers) $flow(chain_delay_buffer) [expr {$round <= 3}] $name] change error
    stage_log [format "eco_round%d: %s/%s %+.1f ps from its target before the route %s" $round \
      [dict get $row macro] [dict get $row clock_pin] $error $change]
  }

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
stage_log "eco: chain buffers removed: $::eco_removed"

extract_and_time 6_eco
report_worst_slack -max
report_worst_slack -min
report_tns
set targets [gate_targets $gates $schedule $start_offsets]
foreach row $gates {
  set iterm [gate_macro_iterm $row]
  stage_log [format "eco: %s/%s %+.1f ps from its target" [dict get $row macro] [dict get $row clock_pin] \
    [expr {[clock_arrival $iterm] - [dict get $targets [dict get $row gate]]}]]
}

write_stage 6_eco
