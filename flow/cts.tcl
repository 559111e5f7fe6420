# ===========================================================================
# cts.tcl  Register clock tree, scheduled SRAM clocks and repair
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_scene_libraries

# The placed design, or with spares where a flow inserts them first
if {[info exists ::env(CTS_START)] && $::env(CTS_START) ne ""} {
  read_db $::env(CTS_START)
} else {
  read_db $pnr_dir/2_place.odb
}
define_timing_scenes {func} 0
set_layout_rc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------

# The scheduled macro clock pins are disconnected while the register tree is
# built, so that the tree balances the registers alone. Behind a clock gate
# of its own, a pin keeps its gate and the gate's clock input comes off.
set clock_sources [macro_clock_sources]
set schedule [read_skew_schedule $::env(SKEW_SCHEDULE)]
set hung {}
foreach item [scheduled_pins $schedule] {
  lassign $item group name pin
  set end [hang_iterm [[$block findInst $name] findITerm $pin]]
  lappend hung [list $group $name $pin [[$end getNet] getName]]
  $end disconnect
}
stage_log "clock: [llength $hung] scheduled SRAM clock pins set aside"

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

clock_tree_synthesis \
  -buf_list      $cts(buffers) \
  -root_buf      $cts(root_buffer) \
  -max_skew      $cts(max_skew) \
  -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc core_nominal {} {
  return [arrival_summary [register_clock_iterms core_clk]]
}

proc report_schedule {schedule label} {
  global block
  set nominal [core_nominal]
  stage_log [format "%s: core_clk registers %.1f to %.1f ps, mean %.1f, skew %.1f ps" $label \
    [dict get $nominal min] [dict get $nominal max] [dict get $nominal mean] \
    [expr {[dict get $nominal max] - [dict get $nominal min]}]]
  foreach row $schedule {
    set iterms {}
    foreach item [scheduled_pins [list $row]] {
      lassign $item group name pin
      lappend iterms [[$block findInst $name] findITerm $pin]
    }
    set summary [arrival_summary $iterms]
    stage_log [format "%s: %-18s offset %+.1f ps (schedule %+.1f)" $label [dict get $row group] \
      [expr {[dict get $summary mean] - [dict get $nominal mean]}] [dict get $row offset_ss_ps]]
  }
}

# ---------------------------------------------------------------------------
# cfg_clk and trc_clk balanced to core_clk
# ---------------------------------------------------------------------------

# Paths between core_clk and cfg_clk are timed, so the cfg_clk tree is
# delayed at its root by buffers until its mean insertion delay meets that
# of core_clk. The trc_clk tree is delayed the same way: it is asynchronous
# in the functional mode, but in scan shift all three trees run on scan_clk,
# and a short trc_clk tree would then need hold buffers at every trc_clk
# port and path.
set core [core_nominal]
foreach clock {cfg_clk trc_clk} {
  set tree  [arrival_summary [register_clock_iterms $clock]]
  set added 0
  set step  0.0
  while {[dict get $core mean] - [dict get $tree mean] > max($cts(balance_tolerance), $step / 2)} {
    set before [dict get $tree mean]
    insert_buffer -buffer_cell $cts(balance_buffer) -net [[gate_output_net $clock] getName] \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    estimate_parasitics -placement
    set tree [arrival_summary [register_clock_iterms $clock]]
    set step [expr {[dict get $tree mean] - $before}]
    if {[incr added] > 24} {
      error "$clock: not balanced after 24 buffers"
    }
  }
  stage_log [format "clock: core_clk %.1f ps, %s %.1f ps with %d balance buffers" \
    [dict get $core mean] $clock [dict get $tree mean] $added]
}

# ---------------------------------------------------------------------------
# Scheduled SRAM clocks
# ---------------------------------------------------------------------------

# Each SRAM clock pin is fed through a chain of its own buffers, one every
# cts(hang_repeater_distance) along the way, from a node of the buffer tree
# of the net it had before the tree was built, so that the node sees one
# small load and the far macros get a sharp, early edge. The node is chosen
# by its arrival: each trial is timed, and its error corrects the estimate
# of the chain for the next. A second pass re-aims every pin once the
# others are in place.
set buffer_master [[ord::get_db] findMaster $cts(macro_buffer)]

# A node behind a clock gate would put a gated clock on the macro, so the
# walk from the pin's own net passes buffers only.
proc tree_candidates {source} {
  set candidates {}
  foreach net [buffer_tree_nets $source] {
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [string match *_clock_chain_* [[$driver getInst] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    lappend candidates [list $net [clock_arrival $driver] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $candidates
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length {x y iterm} {
  lassign [iterm_centre [hang_iterm $iterm]] pin_x pin_y
  return [dbu [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

# Buffers from the node to the pin, east-west through the logic first,
# then north-south up the pin channel.
proc build_chain {name node x y iterm} {
  global cts buffer_master
  set block [ord::get_db_block]
  set end [hang_iterm $iterm]
  lassign [iterm_centre $end] pin_x pin_y
  set length [chain_length $x $y $iterm]
  set count [expr {max(1, int(ceil($length / $cts(hang_repeater_distance))))}]
  set vertical [expr {$pin_y - $y}]
  set horizontal [expr {$pin_x - $x}]
  set total [expr {abs($vertical) + abs($horizontal)}]
  set input $node
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$total * $index / $count}]
    if {$along <= abs($horizontal)} {
      set spot_x [expr {$x + ($horizontal < 0 ? -$along : $along)}]
      set spot_y $y
    } else {
      set spot_x $pin_x
      set spot_y [expr {$y + ($vertical < 0 ? -1 : 1) * ($along - abs($horizontal))}]
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_chain_$index"]
    $buffer setLocation [expr {int($spot_x - [$buffer_master getWidth] / 2)}] \
      [expr {int($spot_y - [$buffer_master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    join_fence $buffer
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block "${name}_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    lappend chain $buffer $output
    set input $output
  }
  $end connect $input
  return $chain
}

# A chain buffer that stands in a pin channel joins that channel's fence.
proc join_fence {inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach region [[ord::get_db_block] getRegions] {
    foreach fence [$region getBoundaries] {
      if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
        return
      }
    }
  }
}

proc remove_chain {chain iterm} {
  [hang_iterm $iterm] disconnect
  foreach {buffer net} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

proc hang_pin {name iterm target candidates} {
  global cts
  set correction 0.0
  set tried [dict create]
  set best ""
  for {set trial 0} {$trial < $cts(hang_trials)} {incr trial} {
    set choice ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      if {[dict exists $tried [$net getName]]} {
        continue
      }
      set length [chain_length $x $y $iterm]
      set stages [expr {max(1, ceil($length / $cts(hang_repeater_distance)))}]
      set guess [expr {$arrival + $stages * $cts(macro_buffer_delay) \
                       + $cts(wire_delay_per_um) * $length + $correction}]
      if {$choice eq "" || abs($guess - $target) < $choice_error} {
        set choice $candidate
        set choice_error [expr {abs($guess - $target)}]
        set choice_guess $guess
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival x y
    dict set tried [$net getName] 1
    set chain [build_chain $name $net $x $y $iterm]
    estimate_parasitics -placement
    set arrival_at_pin [clock_arrival $iterm]
    set error [expr {$arrival_at_pin - $target}]
    set correction [expr {$correction + $arrival_at_pin - $choice_guess}]
    if {$best eq "" || abs($error) < abs([lindex $best 1])} {
      set best [list $choice $error]
    }
    remove_chain $chain $iterm
    if {abs($error) <= $cts(offset_tolerance)} {
      break
    }
  }
  lassign [lindex $best 0] net arrival x y
  set chain [build_chain $name $net $x $y $iterm]
  return [list $net [lindex $best 1] $chain]
}

set offsets [dict create]
foreach row $schedule {
  dict set offsets [dict get $row group] [dict get $row offset_ss_ps]
}

# The last buffer of a chain is sized down, one step at a time, while that
# brings an early pin nearer its target.
proc trim_chain {chain iterm target} {
  global cts
  set last [lindex $chain end-1]
  set error [expr {[clock_arrival $iterm] - $target}]
  foreach cell $cts(trim_buffers) {
    if {$error >= -$cts(offset_tolerance)} {
      break
    }
    set previous [[$last getMaster] getName]
    replace_cell [$last getName] $cell
    estimate_parasitics -placement
    set trimmed [expr {[clock_arrival $iterm] - $target}]
    if {abs($trimmed) >= abs($error)} {
      replace_cell [$last getName] $previous
      estimate_parasitics -placement
      break
    }
    set error $trimmed
  }
  return $error
}

set chains [dict create]
for {set pass 1} {$pass <= $cts(hang_passes)} {incr pass} {
  set serial 0
  foreach item $hung {
    lassign $item group name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set candidates [tree_candidates [$block findNet $net_name]]
    set chain_name "${group}_$serial"
    incr serial
    if {[dict exists $chains $chain_name]} {
      remove_chain [dict get $chains $chain_name] $iterm
      estimate_parasitics -placement
    }
    set target [expr {[dict get [core_nominal] mean] + [dict get $offsets $group]}]
    lassign [hang_pin $chain_name $iterm $target $candidates] net error chain
    set error [trim_chain $chain $iterm $target]
    dict set chains $chain_name $chain
    stage_log [format "clock: pass %d, %s %s/%s on %s, %+.1f ps from its target" \
      $pass $group $name $pin [$net getName] $error]
  }
}
estimate_parasitics -placement
report_schedule $schedule "hung"
detailed_placement
estimate_parasitics -placement
report_schedule $schedule "legal"

# ---------------------------------------------------------------------------
# Constraints after the tree
# ---------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the SDCs give
# once the tree is built.
define_timing_scenes {func} 1
estimate_parasitics -placement

report_schedule $schedule "tree"

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

repair_electrical
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $cts(hold_buffer_percent)
stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
detailed_placement
check_placement
estimate_parasitics -placement

report_schedule $schedule "repaired"
check_macro_clocks clock $clock_sources
report_worst_slack -max
report_worst_slack -min
report_tns

write_stage 3_cts
