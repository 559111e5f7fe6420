# ===========================================================================
# netlist.tcl  Queries of registers behind macro pins and ports
# ===========================================================================

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [dbu [expr {round(abs($ax - $bx) + abs($ay - $by))}]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The cell behind a pin, through buffers and inverters, hold buffers among
# them; a port counts only
# past the first net, which an output port's own net has.
proc source_behind {net {from_port 0}} {
  for {set depth 0} {$depth < 16 && ![is_null $net]} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && !($from_port && $depth == 0)} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    if {[is_register $driver]} {
      return [list register $driver]
    }
    if {[string match TIE* [[$driver getMaster] getName]]} {
      return [list tie $driver]
    }
    set input [single_input $driver]
    if {$input eq ""} {
      return [list logic $driver]
    }
    set net [$input getNet]
  }
  return [list none ""]
}

# The cells from a net's driver back to the register behind it, through
# buffers and inverters, driver first; empty unless a register ends it.
proc cells_behind {net} {
  set path {}
  for {set depth 0} {$depth < 16 && ![is_null $net]} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    lappend path $driver
    if {[is_register $driver]} {
      return $path
    }
    set input [single_input $driver]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

# Names of the registers behind the ports, as port_registers finds them.
proc port_register_names {} {
  set names [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach register [port_registers $bterm] {
      dict set names [$register getName] [$bterm getName]
    }
  }
  return $names
}

proc edge_of {bterm} {
  set block [ord::get_db_block]
  lassign [centre [$bterm getBBox]] x y
  set die [$block getDieArea]
  set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                 west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $best_gap} {
      set best $edge
      set best_gap $gap
    }
  }
  return $best
}

# The register behind an output, or the registers whose data input an input
# reaches through buffers, hold buffers among them, and the fewest gates,
# none or one, such as an enable mux.
proc port_registers {bterm} {
  set net [$bterm getNet]
  if {[is_null $net]} {
    return {}
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    lassign [source_behind $net 1] kind object
    return [expr {$kind eq "register" ? [list $object] : {}}]
  }
  set registers {}
  set frontier [list [list $net 0]]
  set seen [dict create [$net getName] 1]
  while {[llength $frontier] > 0} {
    lassign [lindex $frontier 0] current gates
    set frontier [lrange $frontier 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers [list $gates $inst]
        continue
      }
      if {[is_register $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      set passed [expr {$gates + ([single_input $inst] eq "" ? 1 : 0)}]
      if {$passed > 1} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && ![is_null $next] && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend frontier [list $next $passed]
        }
      }
    }
  }
  if {$registers eq {}} {
    return {}
  }
  set fewest [lindex [lsort -integer -index 0 $registers] 0 0]
  set nearest {}
  foreach entry $registers {
    if {[lindex $entry 0] == $fewest} {
      lappend nearest [lindex $entry 1]
    }
  }
  return [lsort -unique $nearest]
}

# Cells in a pin channel's exclusive fence that drive no macro pin, such as
# repair buffers, but not clock cells, are moved to the channel's mouth, south of the macros,
# before the next legalization, and leave the fence's group.
proc evict_from_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      lappend fences {*}[$region getBoundaries]
    }
  }
  set drivers [dict create]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && ![is_null [$iterm getNet]]} {
        foreach cell [cells_behind [$iterm getNet]] {
          dict set drivers [$cell getName] 1
        }
        set driver [net_driver [$iterm getNet]]
        if {$driver ne ""} {
          dict set drivers [$driver getName] 1
        }
      }
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $drivers [$inst getName]] || [$inst getPlacementStatus] in {LOCKED FIRM}} {
      continue
    }
    set clock_cell 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && ![is_null [$iterm getNet]] && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
        if {![is_null [$inst getGroup]]} {
          [$inst getGroup] removeInst $inst
        }
        $inst setLocation [$box xMin] [expr {[$fence yMin] - [$master getHeight] - [um 0.5]}]
        incr moved
        break
      }
    }
  }
  return $moved
}

# The lowest macro edge within a pin channel's width of x, or the core's top
# where no macro is near: the first row free of macros and their channels.
proc macro_row_floor {x} {
  set block [ord::get_db_block]
  set reach [um 30.0]
  set floor [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
        && [$box yMin] < $floor} {
      set floor [$box yMin]
    }
  }
  return $floor
}
