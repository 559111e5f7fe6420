# ===========================================================================
# gated_clock_check.tcl  Gated SRAM clocks of a layout database
# ===========================================================================

# Run by the router from the repository's root on REPORT_DB with the gate
# table ECO_GATES. BREAK_PIN (instance/pin of a macro clock pin) first wires
# that pin to its gate's clock input, off its gate, and BREAK_TEST (a gate
# instance) moves that gate's test enable to the inverted scan enable, to
# show the check fail.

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

if {[info exists ::env(BREAK_TEST)] && $::env(BREAK_TEST) ne ""} {
  set block [ord::get_db_block]
  set inverted ""
  foreach net [$block getNets] {
    if {[net_signal $net] eq "$::flow(scan_enable_port) 1"} {
      set inverted $net
      break
    }
  }
  if {$inverted eq ""} {
    error "no net carries the inverted $::flow(scan_enable_port)"
  }
  set iterm [[$block findInst $::env(BREAK_TEST)] findITerm SE]
  $iterm disconnect
  $iterm connect $inverted
  puts "gated clock check: $::env(BREAK_TEST)/SE on [$inverted getName], the inverted scan enable, for the failing run"
}

check_gated_macro_clocks check $gates
puts "gated clock check: PASS"
