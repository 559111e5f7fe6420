# ===========================================================================
# macro_hold_report.tcl  Worst hold slack at each macro's data pins
# ===========================================================================

# Run by the router from the repository's root, at one corner and mode, on
# REPORT_DB with REPORT_CORNER, REPORT_SPEF, REPORT_SDC and REPORT_OUT. Each
# row gives one macro's worst hold slack over its inputs other than clocks,
# and the pin that has it.

source flow/load.tcl

set corner $::env(REPORT_CORNER)
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)

set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, [file tail $::env(REPORT_SDC)], written by scripts/macro_hold_report.tcl; slack in ps"
puts $file "macro,pin,hold_slack"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set worst ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [string match *clk $name] || [is_null [$iterm getNet]]} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    foreach value [list [get_property $pin slack_min_rise] [get_property $pin slack_min_fall]] {
      if {![string is double -strict $value]} {
        error "no hold slack at [$inst getName]/$name"
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set worst_pin $name
      }
    }
  }
  puts $file [format "%s,%s,%.1f" [$inst getName] $worst_pin $worst]
}
close $file
