# ===========================================================================
# place.tcl  Global placement, scan chains and macro input registers
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] clock.tcl]
read_scene_libraries

read_db $pnr_dir/1_floorplan.odb
define_timing_scenes {func} 0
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

# Hold repair on the reset removal paths can take a reset input's buffer
# away and hang the synchronizers on the port's own net, so the nets between
# the reset inputs and their buffers are kept as placed here.
foreach port [get_ports *_rst_n] {
  set_dont_touch [get_nets -of_objects $port]
}

# ---------------------------------------------------------------------------
# Macro input registers
# ---------------------------------------------------------------------------

# Each macro input is driven by a register placed beside its pin, in the
# pin channel of a register file or under a descriptor RAM. A register
# that several pins share goes beside the pin nearest their centre. The
# completion side's S0 port registers drive the read addresses from the
# south edge and stay where placement put them.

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
set port_registers [port_register_names]
set spots [dict create]
set followers [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $clock_pins} {
      continue
    }
    set path [cells_behind [$iterm getNet]]
    set register [lindex $path end]
    if {$path eq {} || [dict exists $port_registers [$register getName]]} {
      continue
    }
    dict lappend spots [$register getName] [spot_beside $macro $iterm]
    foreach cell [lrange $path 0 end-1] {
      dict set followers [$cell getName] [$register getName]
    }
  }
}

set moved 0
set placed_at [dict create]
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
  dict set placed_at $name $best
  incr moved
}

# Buffers and inverters between a register and its pins go with it.
dict for {name register} $followers {
  set cell [$block findInst $name]
  lassign [dict get $placed_at $register] x y
  $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$y + [[$cell getMaster] getHeight] / 2}]
}
stage_log "macro inputs: $moved registers moved beside their pins"

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# The register behind each port is moved in front of its pin: just inside
# the south and west edges, and on the north edge just south of the macro
# row, under which those pins' wires pass on M5 to M7. Inputs that reach
# more registers than place(port_register_fanout), such as the ready ports
# that drive their output stage's advance, stay where placement put them,
# and so do the scan ports' registers, which are functional registers at
# the ends of the chains.
set core [$block getCoreArea]
set inset [um $place(port_register_inset)]
set moved 0
set held {}
foreach bterm [$block getBTerms] {
  set excepted 0
  foreach pattern $place(port_register_exceptions) {
    if {[string match $pattern [$bterm getName]]} {
      set excepted 1
    }
  }
  set registers [port_registers $bterm]
  if {$excepted || [llength $registers] == 0 || [llength $registers] > $place(port_register_fanout)} {
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  switch [edge_of $bterm] {
    south { set spot [list $pin_x [expr {[$core yMin] + $inset}]] }
    west  { set spot [list [expr {[$core xMin] + $inset}] $pin_y] }
    east  { set spot [list [expr {[$core xMax] - $inset}] $pin_y] }
    north {
      set spot [list $pin_x [expr {[macro_row_floor $pin_x] - $inset}]]
    }
  }
  foreach register $registers {
    if {[dict exists $spots [$register getName]]} {
      continue
    }
    set master [$register getMaster]
    lassign $spot x y
    $register setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    lappend held $register
    incr moved
  }
}
stage_log "ports: $moved registers moved in front of their pins"

# Logic in front of the moved registers stays where the first placement put
# it, up to 85 um from the south edge's port registers, and its wires then
# crowd the bottom rows. The placement is refined with the moved registers
# and their pin buffers held, so that their fan-in follows them.
foreach name [concat [dict keys $placed_at] [dict keys $followers]] {
  lappend held [$block findInst $name]
}
foreach cell $held {
  $cell setPlacementStatus FIRM
}
global_placement -incremental -density $place(density) -timing_driven
foreach cell $held {
  $cell setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Pin channel fences
# ---------------------------------------------------------------------------

# Each pin channel becomes an exclusive fence whose only members are the
# cells that drive its macros' pins, so that legalization and repair keep
# all other logic out.
set fenced 0
set index 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set region [odb::dbRegion_create $block "pin_channel_$index"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set group [odb::dbGroup_create $region "pin_channel_$index"]
  incr index
  foreach macro [$block getInsts] {
    set macro_box [$macro getBBox]
    if {![[$macro getMaster] isBlock]
        || (abs([$macro_box xMax] - [$box xMin]) > 10 && abs([$macro_box xMin] - [$box xMax]) > 10)} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [is_null [$iterm getNet]]} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      set members [cells_behind [$iterm getNet]]
      if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        lappend members $driver
      }
      foreach cell $members {
        lassign [centre [$cell getBBox]] x y
        if {[is_null [$cell getGroup]] && $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin]} {
          $group addInst $cell
          incr fenced
        }
      }
    }
  }
}
stage_log "macro inputs: $fenced cells fenced into $index pin channels"

# ---------------------------------------------------------------------------
# SRAM clock gates
# ---------------------------------------------------------------------------

# A clock gate that drives one macro clock pin alone stands beside the pin,
# in the pin channel on the macro's pin edge, and is held there from now on:
# it is set on the sites nearest the pin, a row further where another gate
# stands, and the other cells are legalized around it.
proc channel_group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {[is_null $region]} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# The row and site nearest a point, on a row whose span there holds no gate
# placed before; returns x, y and the row's orientation.
proc gate_site {x y width placed} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set snapped [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    if {$snapped < [$box xMin] || $snapped + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach other [concat $placed $::fixed_cells] {
      set other_box [$other getBBox]
      if {[$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] && [$other_box xMin] < $snapped + $width
          && [$other_box xMax] > $snapped} {
        set free 0
      }
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$free && ($best eq "" || $distance < $best_distance)} {
      set best [list $snapped [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  return $best
}

set fixed_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    lappend fixed_cells $inst
  }
}
set macro_gates {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni $clock_pins} {
      continue
    }
    set gate [macro_gate $iterm]
    if {$gate eq ""} {
      continue
    }
    set master [$gate getMaster]
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    set gap [um 0.6]
    if {[$pin_box xMin] >= [$macro_box xMax] - [um 0.1]} {
      set x [expr {[$macro_box xMax] + $gap}]
    } else {
      set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    set spot [gate_site $x $y [$master getWidth] $macro_gates]
    lassign $spot x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set group [channel_group_at [expr {$x + [$master getWidth] / 2}] $y]
    if {$group eq ""} {
      error "[$gate getName] beside [$iterm getName] lies in no pin channel"
    }
    if {[is_null [$gate getGroup]]} {
      $group addInst $gate
    }
    lappend macro_gates $gate
  }
}
stage_log "macro clocks: [llength $macro_gates] clock gates moved beside their macro clock pins"

# ---------------------------------------------------------------------------
# Design repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_electrical
stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
detailed_placement
check_placement
foreach gate $macro_gates {
  set iterm ""
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $gate} {
      set iterm $load
    }
  }
  lassign [$gate getLocation] x y
  set pin [$iterm getBBox]
  stage_log [format "macro clocks: %s at %.3f %.3f, %.2f um from %s" [$gate getName] [dbu $x] [dbu $y] \
    [dbu [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]] [$iterm getName]]
}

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
