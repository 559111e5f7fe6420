# ===========================================================================
# macro_setup_report.tcl  Worst setup slack into and out of each macro
# ===========================================================================

# Run by the router from the repository's root, at one corner and mode, on
# REPORT_DB with REPORT_CORNER, REPORT_SPEF, REPORT_SDC and REPORT_OUT. Each
# row gives one macro's worst setup slack over its inputs other than clocks
# (paths that the macro captures) and over its outputs (paths that it
# launches), and the pins that have them. The skew schedule trades one for
# the other.

source flow/load.tcl

set corner $::env(REPORT_CORNER)
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)

proc worst_setup {inst direction} {
  set worst ""
  set worst_pin ""
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[is_null [$iterm getNet]] || [string match *clk $name]} {
      continue
    }
    if {($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    foreach value [list [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]] {
      if {![string is double -strict $value]} {
        continue
      }
      if {$worst eq "" || $value < $worst} {
        set worst $value
        set worst_pin $name
      }
    }
  }
  if {$worst eq ""} {
    error "no setup slack at the [expr {$direction eq "in" ? "inputs" : "outputs"}] of [$inst getName]"
  }
  return [list $worst $worst_pin]
}

set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, [file tail $::env(REPORT_SDC)], written by scripts/macro_setup_report.tcl; slack in ps"
puts $file "macro,input_pin,input_setup_slack,output_pin,output_setup_slack"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [worst_setup $inst in] in_slack in_pin
  lassign [worst_setup $inst out] out_slack out_pin
  puts $file [format "%s,%s,%.1f,%s,%.1f" [$inst getName] $in_pin $in_slack $out_pin $out_slack]
}
close $file
