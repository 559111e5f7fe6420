# ===========================================================================
# pin_hold_report.tcl  Hold slack at listed pins at FF
# ===========================================================================

# Run by the router from the repository's root on REPORT_DB at FF with
# REPORT_SPEF, in the mode whose SDC is REPORT_SDC. REPORT_PINS is a CSV
# with a pin column (INSTANCE/PIN) and one more column that is passed on;
# REPORT_OUT gets that column, the pin and hold_ps, the worst of rise and
# fall.

source flow/load.tcl

read_corner_libraries fast
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)

set input [open $::env(REPORT_PINS)]
set header [split [gets $input] ,]
set output [open $::env(REPORT_OUT) w]
puts $output "# hold slack at FF, [file tail $::env(REPORT_SDC)], written by scripts/pin_hold_report.tcl"
puts $output "[lindex $header 0],pin,hold_ps"
while {[gets $input line] >= 0} {
  lassign [split $line ,] key name
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "no pin $name"
  }
  set worst ""
  foreach value [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]] {
    if {![string is double -strict $value]} {
      set value 1e6
    }
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  puts $output "$key,$name,[format %.1f $worst]"
}
close $input
close $output
