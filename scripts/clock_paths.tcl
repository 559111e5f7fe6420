# ===========================================================================
# clock_paths.tcl  Cell and wire delays of the SRAM clock paths
# ===========================================================================

# Run by the router from the repository's root, at one corner. The
# environment gives REPORT_DB, REPORT_CORNER (slow or fast), REPORT_SPEF and
# REPORT_OUT. Each row splits a clock path from its clock port into the
# delays of its buffers and muxes, of its clock gate and of its wires: for
# each scheduled macro clock pin, and as a mean over the unscheduled core_clk
# registers.

source flow/load.tcl
source flow/clock.tcl

set corner $::env(REPORT_CORNER)
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

proc input_arrival {iterm} {
  return [get_property [pin_of_iterm $iterm] arrival_max_rise]
}

# Walks back from a clock pin through the cells that drive it, to the port
proc path_delays {iterm} {
  set cells 0.0
  set gate 0.0
  set wires 0.0
  set stages 0
  while {$stages < 32} {
    set net [$iterm getNet]
    if {[is_null $net]} {
      error "[$iterm getName] is not connected"
    }
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      set port_arrival 0.0
      set wires [expr {$wires + [input_arrival $iterm] - $port_arrival}]
      break
    }
    set wires [expr {$wires + [input_arrival $iterm] - [clock_arrival $driver]}]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[is_buffer $inst]} {
      set input [$inst findITerm A]
    } elseif {[string match AO22* $master]} {
      set input [$inst findITerm A1]
    } else {
      error "[$iterm getName]: clock path through $master [$inst getName]"
    }
    set delay [expr {[clock_arrival $driver] - [input_arrival $input]}]
    if {[string match ICG* $master]} {
      set gate [expr {$gate + $delay}]
    } else {
      set cells [expr {$cells + $delay}]
    }
    set iterm $input
    incr stages
  }
  return [list $cells $gate $wires]
}

set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, written by scripts/clock_paths.tcl"
puts $file "kind,group,pin,count,cells_ps,gate_ps,wires_ps,arrival_ps"

set count 0
set sums {0.0 0.0 0.0 0.0}
foreach iterm [register_clock_iterms core_clk] {
  lassign [path_delays $iterm] cells gate wires
  set sums [list [expr {[lindex $sums 0] + $cells}] [expr {[lindex $sums 1] + $gate}] \
    [expr {[lindex $sums 2] + $wires}] [expr {[lindex $sums 3] + [clock_arrival $iterm]}]]
  incr count
}
puts $file [format "registers,core_clk,,%d,%.3f,%.3f,%.3f,%.3f" $count \
  [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}] \
  [expr {[lindex $sums 2] / $count}] [expr {[lindex $sums 3] / $count}]]

foreach item [scheduled_pins [read_skew_schedule $::env(SKEW_SCHEDULE)]] {
  lassign $item group name pin
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [path_delays $iterm] cells gate wires
  puts $file [format "pin,%s,%s,1,%.3f,%.3f,%.3f,%.3f" $group $name/$pin $cells $gate $wires [clock_arrival $iterm]]
}
close $file
puts "clock paths: $count registers and the scheduled pins in $::env(REPORT_OUT)"
