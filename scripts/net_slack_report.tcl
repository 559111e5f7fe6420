# ===========================================================================
# net_slack_report.tcl  Setup slack through listed nets' drivers
# ===========================================================================

# Run by the router from the repository's root on REPORT_DB at SS in
# functional mode, with REPORT_SPEF. REPORT_NETS is a CSV of net,driver
# (INSTANCE/PIN); REPORT_OUT gets net,slack_ps, the worst of rise and fall.

source flow/load.tcl

read_corner_libraries slow
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)

set input [open $::env(REPORT_NETS)]
gets $input
set output [open $::env(REPORT_OUT) w]
puts $output "# setup slack at SS, func, written by scripts/net_slack_report.tcl"
puts $output "net,slack_ps"
while {[gets $input line] >= 0} {
  lassign [split $line ,] net driver
  set pin [get_pins [string map {[ \\[ ] \\]} $driver]]
  if {[llength $pin] != 1} {
    error "no pin $driver"
  }
  set worst ""
  foreach value [list [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]] {
    if {![string is double -strict $value]} {
      set value 1e6
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  puts $output "$net,[format %.1f $worst]"
}
close $input
close $output
