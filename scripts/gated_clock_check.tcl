# ===========================================================================
# gated_clock_check.tcl  Gated SRAM clocks of a layout database
# ===========================================================================

# Run by the router from the repository's root on REPORT_DB with the gate
# table ECO_GATES. BREAK_PIN (instance/pin of a macro clock pin) first wires
# that pin to its gate's clock input, off its gate, to show the check fail.

source flow/load.tcl
source flow/clock.tcl
source flow/eco2_common.tcl

read_db $::env(REPORT_DB)
set gates [read_gate_table $::env(ECO_GATES)]

if {[info exists ::env(BREAK_PIN)] && $::env(BREAK_PIN) ne ""} {
  set block [ord::get_db_block]
  lassign [split $::env(BREAK_PIN) /] name pin
  set iterm [[$block findInst $name] findITerm $pin]
  set gate [[net_driver_iterm [$iterm getNet]] getInst]
  set clock_net [[$gate findITerm CLK] getNet]
  $iterm disconnect
  $iterm connect $clock_net
  puts "gated clock check: $::env(BREAK_PIN) wired past [$gate getName] for the failing run"
}

check_gated_macro_clocks check $gates
puts "gated clock check: PASS"
