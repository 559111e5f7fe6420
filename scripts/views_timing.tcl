# ===========================================================================
# views_timing.tcl  Boundary slacks of the block, flat or as a model
# ===========================================================================

# Run from the repository's root in one corner and one mode. VIEW_ROLE
# picks the design, the constraints and the timer:
#   committed  sta: final netlist and SPEF with the committed SDC; with
#              VIEW_PLAIN it also writes that SDC out as plain SDC
#   plain      sta: the same with the plain SDC, in a fresh session
#   layout     the router: the final database and SPEF with the plain SDC
#   model      openroad: VIEW_WRAPPER, which holds the block as a macro
#              (VIEW_LEF and VIEW_LIBERTY), with VIEW_SDC
# Each result is printed as a line that begins with VIEWS.

set role   $::env(VIEW_ROLE)
set corner $::env(VIEW_CORNER)
if {$role ni {committed plain layout model} || $corner ni {slow fast}} {
  puts "VIEWS error: role $role or corner $corner unknown"
  exit 1
}

if {$role eq "layout"} {
  source flow/load.tcl
} else {
  source flow/settings.tcl
  set platform $::env(PLATFORM_DIR)
  set lib_dir  $platform/lib/NLDM
}
set tag [dict get {slow SS fast FF} $corner]

proc corner_library {family vt} {
  global flow lib_dir tag
  set release [dict get $flow(cell_libraries) $family]
  set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${release}.lib*]
  if {[llength $found] != 1} {
    error "no single $family $vt library at $tag"
  }
  return [lindex $found 0]
}

# OpenSTA drops an arc without a condition once another arc between the
# same pins has a condition that holds. The kit's clock gates carry the
# rising edge from CLK to GCLK in such an arc alone, beside a falling arc
# under ENA+(!ENA*SE), so with scan_en held high no rising clock passed a
# gate and the registers behind the gates went untimed in shift mode. The
# sta sessions read the sequential cells from a temporary copy whose GCLK
# arcs carry no condition, which times the gates as the router does.
proc read_gate_liberty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set condition {(timing \(\) \{[^\{]*)\n[ \t]*(?:when|sdf_cond) : "[^"]*";}
  set removed 0
  foreach range [lreverse [regexp -all -indices -inline {\n  cell \(ICG\w+\) \{} $text]] {
    set first [string first "pin (GCLK)" $text [lindex $range 1]]
    set last [string first "\n    pin (" $text $first]
    set next_cell [string first "\n  cell (" $text $first]
    if {$first < 0 || ($next_cell >= 0 && $next_cell < $first)} {
      error "clock gate without a GCLK pin in $path"
    }
    if {$last < 0 || ($next_cell >= 0 && $next_cell < $last)} {
      set last $next_cell
    }
    set pin [string range $text $first [expr {$last - 1}]]
    while {[set count [regsub -all $condition $pin {\1} pin]] > 0} {
      incr removed $count
    }
    set text [string replace $text $first [expr {$last - 1}] $pin]
  }
  if {$removed == 0} {
    error "no clock gate arc condition found in $path"
  }

  set handle [file tempfile copy /tmp/views_gates.lib]
  puts -nonewline $handle $text
  close $handle
  try {
    read_liberty $copy
  } finally {
    file delete $copy
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

if {[catch {
  if {$role eq "layout"} {
    read_corner_libraries [list $corner]
    read_db $::env(VIEW_DB)
    read_spef $::env(VIEW_SPEF)
  } elseif {$role eq "model"} {
    # The drivers that the SDC names come from the RVT buffers
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEW_LEF)
    read_liberty [corner_library INVBUF R]
    read_liberty $::env(VIEW_LIBERTY)
    read_verilog $::env(VIEW_WRAPPER)
    link_design $::env(VIEW_TOP)
  } else {
    foreach vt $flow(vts) {
      foreach {family release} $flow(cell_libraries) {
        if {$family eq "SEQ"} {
          read_gate_liberty [corner_library $family $vt]
        } else {
          read_liberty [corner_library $family $vt]
        }
      }
    }
    foreach macro $flow(macros) {
      read_liberty $lib_dir/$macro.lib
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $flow(design)
    read_spef $::env(VIEW_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
} message]} {
  puts "VIEWS error: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# The worst slack, and the port or pin where its path starts (in) or ends
proc worst_slack {delay direction args} {
  set worst ""
  set where -
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set point [get_property $end [dict get {in startpoint out endpoint} $direction]]
      set where [get_full_name $point]
    }
  }
  if {$worst eq ""} {
    return "none -"
  }
  return "[format %.3f $worst] $where"
}

set interfaces {rq rq_* rc rc_* s_axil s_axil_* ev ev_* scan {scan_in[*] scan_out[*]}}
# A search filtered by ports ahead of a whole one did not end in an hour
# in shift mode, so the worst slacks come first.
if {[catch {
  puts "VIEWS worst setup [worst_slack max out]"
  puts "VIEWS worst hold [worst_slack min out]"

  # Each clock gate passes every edge that reaches its CLK pin
  if {$role in {committed plain}} {
    foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
      set arrival {}
      foreach pin [get_pins -of_objects $gate] {
        foreach edge {rise fall} {
          dict set arrival [get_property $pin lib_pin_name] $edge [get_property $pin arrival_max_$edge]
        }
      }
      foreach edge {rise fall} {
        if {[dict get $arrival CLK $edge] ne "-INF" && [dict get $arrival GCLK $edge] eq "-INF"} {
          error "no $edge clock edge passes clock gate [get_full_name $gate]"
        }
      }
    }
  }

  foreach {name pattern} $interfaces {
    foreach direction {in out} {
      set kind [dict get {in input out output} $direction]
      set ports [get_ports -quiet -filter "direction == $kind" $pattern]
      if {[llength $ports] == 0} {
        continue
      }
      foreach {check delay} {setup max hold min} {
        set option [dict get {in -from out -to} $direction]
        puts "VIEWS slack $name $direction $check [worst_slack $delay $direction $option $ports]"
      }
    }
  }
} message]} {
  puts "VIEWS error: $message"
  exit 1
}

# ---------------------------------------------------------------------------
# Plain SDC
# ---------------------------------------------------------------------------

# write_sdc keeps the helper's -reference_pin on every port budget. Each
# becomes a number here: an input delay adds the reference register's clock
# arrival at this corner (late for -max, early for -min), and an output
# delay subtracts it, which is how the timer applies a reference pin.
if {$role eq "committed" && [info exists ::env(VIEW_PLAIN)]} {
  set written $::env(VIEW_PLAIN).written
  write_sdc -digits 4 $written
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle

  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  set body {}
  set resolved 0
  foreach line $lines {
    if {[string match "#*" $line] || [string match "current_design *" $line]} {
      continue
    }
    if {[string first -reference_pin $line] < 0} {
      lappend body $line
      continue
    }
    if {![regexp $pattern $line -> command value middle pin rest]} {
      puts "VIEWS error: unread budget line: $line"
      exit 1
    }
    set side [expr {[string first " -max" " $middle $rest"] >= 0 ? "max" : "min"}]
    if {[string first " -max" " $middle $rest"] >= 0 && [string first " -min" " $middle $rest"] >= 0} {
      puts "VIEWS error: budget line with both -min and -max: $line"
      exit 1
    }
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    if {$arrival eq ""} {
      puts "VIEWS error: no clock arrival at $pin"
      exit 1
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lappend body [format "%s %.4f %s %s" $command [expr {$value + $sign * $arrival}] $middle $rest]
    incr resolved
  }

  set name [file tail $::env(VIEW_PLAIN)]
  set handle [open $::env(VIEW_PLAIN).part w]
  puts $handle "# [string repeat = 75]"
  puts $handle "# $name  [dict get {func Functional shift {Scan shift}} $::env(VIEW_MODE)] mode constraints at $tag, plain SDC"
  puts $handle "# [string repeat = 75]"
  puts $handle ""
  puts $handle "# Generated by scripts/views_timing.tcl from $::env(VIEW_SDC) on the final"
  puts $handle "# layout. Port budgets count from the block's mean clock arrival at $tag,"
  puts $handle "# given here as numbers. Times in ps, capacitance in fF."
  puts $handle ""
  puts $handle "current_design $flow(design)"
  puts $handle [join $body "\n"]
  close $handle
  file rename -force $::env(VIEW_PLAIN).part $::env(VIEW_PLAIN)
  file delete $written
  puts "VIEWS plain $::env(VIEW_PLAIN) $resolved budgets resolved"
}

puts "VIEWS done"
