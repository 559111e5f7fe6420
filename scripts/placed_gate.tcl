# ===========================================================================
# placed_gate.tcl  Gate on the placed design: supplies, macros, constraints
# ===========================================================================

# Environment: GATE_DEF (the placed DEF), GATE_SDC, GATE_MODE, GATE_OUT
# (folder for the mode's list of unconstrained endpoints), PLATFORM_DIR.
# Stops with status 1 on an unconnected supply pin, an illegal macro or
# standard-cell placement, or a constraint whose object query matches
# nothing. Unconstrained endpoints are only listed here, since another
# mode may time them; make compares the lists of all modes.

set platform $::env(PLATFORM_DIR)
set mode     $::env(GATE_MODE)
set out_dir  $::env(GATE_OUT)
file mkdir $out_dir
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "GATE $::mode: $text"
}

# ---------------------------------------------------------------------------
# Views and design
# ---------------------------------------------------------------------------

set macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach flavour {RVT LVT SLVT} {
  foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*]] {
    read_liberty $library
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(GATE_DEF)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fault "[expr {$open_supplies - 10}] more supply pins are unconnected"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name   [$inst getName]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  if {$status ni {PLACED FIRM LOCKED COVER}} {
    fault "macro $name is not placed ($status)"
    continue
  }
  if {[string match *R90* $orient] || [string match *R270* $orient]} {
    if {![$master getSymmetryR90]} {
      fault "macro $name is turned $orient, which its LEF does not allow"
    }
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and [$other getName] overlap"
    }
  }
  lappend placed_macros $inst
}
if {![llength $placed_macros]} {
  fault "the design holds no macro"
}

if {[catch {check_placement -verbose} message]} {
  fault "the placement is illegal: $message"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every object query of the SDC must find something. The queries are
# wrapped while the file is read, then restored.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::gate_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set found [::gate_@COMMAND@ {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "@COMMAND@ $args"
    }
    return $found
  }]
}
set read_failed [catch {read_sdc $::env(GATE_SDC)} message]
foreach command $queries {
  rename ::$command {}
  rename ::gate_$command ::$command
}
if {$read_failed} {
  fault "the constraints could not be read: $message"
}
foreach query $unmatched {
  fault "the constraint query '$query' matches nothing"
}

# Endpoints without a timing check in this mode, for make to compare.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set stated 0
set listing 0
foreach line [split $report "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> stated]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend endpoints $pin
  } else {
    set listing 0
  }
}
if {$stated != [llength $endpoints]} {
  fault "the endpoint report could not be read: $stated stated, [llength $endpoints] listed"
}
set file [open $out_dir/$mode.endpoints w]
puts -nonewline $file [join [lsort -unique $endpoints] "\n"]
close $file
puts "GATE $mode: [llength $endpoints] endpoints unconstrained in this mode"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

if {[llength $faults]} {
  puts "GATE $mode: FAIL, [llength $faults] faults"
  exit 1
}
puts "GATE $mode: PASS"
exit 0
