# ===========================================================================
# placement_report.tcl  Distances of macro input and port registers
# ===========================================================================

# Run by the router from the repository's root. The environment gives
# REPORT_DB, a layout database, and REPORT_DIR, where macro_inputs.csv and
# port_registers.csv are written.

source flow/load.tcl
source flow/netlist.tcl
read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Macro inputs
# ---------------------------------------------------------------------------

set port_registers [port_register_names]
set file [open $::env(REPORT_DIR)/macro_inputs.csv w]
puts $file "# written by scripts/placement_report.tcl from $::env(REPORT_DB)"
puts $file "macro,pin,source,kind,distance_um"
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      continue
    }
    lassign [source_behind [$iterm getNet]] kind object
    set name ""
    set distance 0.0
    if {$kind in {register tie logic}} {
      set name [$object getName]
      set distance [distance_um [centre [$iterm getBBox]] [centre [$object getBBox]]]
      if {$kind eq "register" && [dict exists $port_registers $name]} {
        set kind port_register
      }
    }
    puts $file [format "%s,%s,%s,%s,%.2f" [$macro getName] [[$iterm getMTerm] getName] $name $kind $distance]
  }
}
close $file

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

set file [open $::env(REPORT_DIR)/port_registers.csv w]
puts $file "# written by scripts/placement_report.tcl from $::env(REPORT_DB)"
puts $file "port,direction,edge,register,distance_um,depth_um"

proc macro_depth {bterm} {
  lassign [centre [$bterm getBBox]] x y
  set die [[ord::get_db_block] getDieArea]
  return [dbu [expr {[$die yMax] - [macro_row_floor $x]}]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [edge_of $bterm]
  set depth [expr {$edge eq "north" ? [macro_depth $bterm] : 0.0}]
  set registers [port_registers $bterm]
  if {$registers eq {}} {
    puts $file [format "%s,%s,%s,,0.00,%.2f" [$bterm getName] [$bterm getIoType] $edge $depth]
    continue
  }
  foreach register $registers {
    set distance [distance_um [centre [$bterm getBBox]] [centre [$register getBBox]]]
    puts $file [format "%s,%s,%s,%s,%.2f,%.2f" [$bterm getName] [$bterm getIoType] $edge [$register getName] \
      $distance $depth]
  }
}
close $file
puts "placement report: written to $::env(REPORT_DIR)"
