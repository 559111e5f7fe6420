# ===========================================================================
# place.tcl  Global placement, scan chains and macro input registers
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_corner_libraries {slow fast}

read_db $pnr_dir/1_floorplan.odb
read_functional_sdc 0
set_layout_rc
set_dont_use $flow(dont_use)
set_routing_layers -signal $flow(signal_layers)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -density $place(density) -timing_driven

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

stitch_scan_chains $pnr_dir/scan_chains.csv

# ---------------------------------------------------------------------------
# Tie cells
# ---------------------------------------------------------------------------

# One tie cell beside each load, where a shared one would need buffers.
repair_tie_fanout

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# ---------------------------------------------------------------------------
# Macro input registers
# ---------------------------------------------------------------------------

# Each macro input is driven by a register placed beside its pin, in the
# pin channel of a register file or under a descriptor RAM. A register
# that several pins share goes beside the pin nearest their centre. The
# completion side's S0 port registers drive the read addresses from the
# south edge and stay where placement put them.

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_port_register {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 3 && ![is_null $net]} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [driver_inst $net]
    if {$driver eq "" || [is_register $driver] || [llength [input_iterms $driver]] != 1} {
      return 0
    }
    set net [[lindex [input_iterms $driver] 0] getNet]
  }
  return 0
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The register behind a macro pin, through at most two buffers or
# inverters, or "" for a constant or logic.
proc register_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 3 && ![is_null $net]} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    set inputs [input_iterms $driver]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A spot just outside the macro, level with the pin, on the side it faces.
proc spot_beside {macro iterm} {
  set macro_box [$macro getBBox]
  set pin_box   [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [um 1.0]
  if {abs($y - [$macro_box yMin]) < [um 0.5]} {
    return [list $x [expr {[$macro_box yMin] - $gap}]]
  }
  if {abs($x - [$macro_box xMax]) < [um 0.5]} {
    return [list [expr {[$macro_box xMax] + $gap}] $y]
  }
  if {abs($x - [$macro_box xMin]) < [um 0.5]} {
    return [list [expr {[$macro_box xMin] - $gap}] $y]
  }
  return [list $x [expr {[$macro_box yMin] - $gap}]]
}

set clock_pins {clk rclk wclk}
set spots [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    set register [register_behind $iterm]
    if {$register eq "" || [is_port_register $register]} {
      continue
    }
    dict lappend spots [$register getName] [spot_beside $macro $iterm]
  }
}

set moved 0
dict for {name candidates} $spots {
  set sum_x 0
  set sum_y 0
  foreach candidate $candidates {
    lassign $candidate x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $candidates]}]
  set centre_y [expr {$sum_y / [llength $candidates]}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  set register [$block findInst $name]
  set master [$register getMaster]
  lassign $best x y
  $register setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $register setPlacementStatus PLACED
  incr moved
}
stage_log "macro inputs: $moved registers moved beside their pins"

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $flow(slew_margin) -cap_margin $flow(cap_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

write_def     $pnr_dir/2_place.def
write_verilog $pnr_dir/2_place.v
write_stage 2_place
