# ===========================================================================
# slew_report.tcl  Slew at the SRAM clock pins in one mode and corner
# ===========================================================================

# Run by the router from the repository's root. The environment gives
# REPORT_DB, REPORT_MODE (func or shift), REPORT_CORNER (slow, typical or
# fast), REPORT_SPEF, REPORT_GATE (the clock gate cell whose outputs are
# listed) and REPORT_OUT, the CSV written.

source flow/load.tcl
source flow/clock.tcl

set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
if {$mode ni {func shift} || $corner ni {slow typical fast}} {
  error "unknown mode $mode or corner $corner"
}
set corner_tag(typical) TT

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# A timer may drop the gates' rising CLK to GCLK arc, which has no
# condition, once the falling arc's condition holds, as it does with
# scan_en held at 1 in shift mode. The gate outputs would then have no
# rising slew, so the sequential cells are read from a copy whose GCLK arcs
# carry no condition.
proc read_gate_liberty {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle

  set lines {}
  set removed 0
  set depth 0
  set gate 0
  set output_depth -1
  set arc_depth -1
  foreach line [split $text "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
      set gate [string match ICG* $cell]
    }
    if {$gate && [regexp {^\s*pin\s*\(\s*"?GCLK"?\s*\)} $line]} {
      set output_depth $depth
    }
    if {$output_depth >= 0 && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set arc_depth $depth
    }
    if {$arc_depth >= 0 && $depth == $arc_depth + 1 && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
      incr removed
      continue
    }
    lappend lines $line
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    if {$depth <= $arc_depth} {
      set arc_depth -1
    }
    if {$depth <= $output_depth} {
      set output_depth -1
    }
  }
  if {$removed == 0} {
    error "no clock gate arc condition found in $path"
  }

  set handle [file tempfile copy /tmp/slew_gates.lib]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  try {
    read_liberty $copy
  } finally {
    file delete $copy
  }
  return $removed
}

foreach file [corner_library_files $corner] {
  if {[string match *_SEQ_* [file tail $file]]} {
    puts "slew report: [read_gate_liberty $file] arc conditions left out of [file tail $file]"
  } else {
    read_liberty $file
  }
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation_report [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation_report "\n"] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set listed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(REPORT_GATE)} {
    lappend listed gate [$inst findITerm GCLK]
  }
}
foreach iterm [macro_clock_iterms] {
  lappend listed macro $iterm
}

# A pin that no clock edge reaches has no slew figure, and is written as none.
proc edge_slew {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  set slew [get_property $pin slew_max_$edge]
  if {![string is double -strict $arrival] || ![string is double -strict $slew] || $slew <= 0.0} {
    return none
  }
  return [format %.2f $slew]
}

set rows {}
foreach {kind iterm} $listed {
  set net [$iterm getNet]
  if {[is_null $net]} {
    error "[$iterm getName] is not connected"
  }
  set driver [net_driver_iterm $net]
  if {$driver eq "" || [dict exists $unannotated [$driver getName]]} {
    error "[$iterm getName] is on net [$net getName], which has no driver or no parasitics"
  }
  set pin [pin_of_iterm $iterm]
  lappend rows [list $kind [$iterm getName] [edge_slew $pin rise] [edge_slew $pin fall]]
}

set file [open $::env(REPORT_OUT) w]
puts $file "# mode $mode, corner $corner, written by scripts/slew_report.tcl"
puts $file "kind,pin,rise_ps,fall_ps"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
puts "slew report: [llength $rows] pins in $::env(REPORT_OUT)"
