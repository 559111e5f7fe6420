# ===========================================================================
# gate_enable_report.tcl  Enable slack of the SRAM clock gates
# ===========================================================================

# Run by the router from the repository's root, at one corner, on REPORT_DB
# with REPORT_CORNER, REPORT_SPEF, the gate table ECO_GATES and REPORT_OUT.
# Each row gives a gate's worst setup and hold slack at its ENA pin in the
# functional mode, and the clock arrivals at its CLK pin and macro pin.

source flow/load.tcl
source flow/clock.tcl
source flow/eco2_common.tcl

set corner $::env(REPORT_CORNER)
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)
set block [ord::get_db_block]

proc worst {values} {
  set result ""
  foreach value $values {
    if {![string is double -strict $value]} {
      error "no slack figure: $values"
    }
    if {$result eq "" || $value < $result} {
      set result $value
    }
  }
  return $result
}

set nominal [core_nominal]
set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, written by scripts/gate_enable_report.tcl; times in ps"
puts $file "gate,setup_slack,hold_slack,clock_offset,pin_offset"
foreach row [read_gate_table $::env(ECO_GATES)] {
  set name [dict get $row gate]
  set pin [get_pins $name/ENA]
  set setup [worst [list [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]]]
  set hold [worst [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]]]
  set gate [$block findInst $name]
  set clock [expr {[clock_arrival [$gate findITerm CLK]] - $nominal}]
  set macro_pin [expr {[clock_arrival [gate_macro_iterm $row]] - $nominal}]
  puts $file [format "%s,%.1f,%.1f,%.1f,%.1f" $name $setup $hold $clock $macro_pin]
}
close $file
puts "gate enable report: $::env(REPORT_OUT)"
