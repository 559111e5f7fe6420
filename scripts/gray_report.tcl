# ===========================================================================
# gray_report.tcl  Event FIFO pointer and reset crossings at one corner
# ===========================================================================

# Run by the router from the repository's root. The environment gives
# REPORT_DB (a layout database), REPORT_CORNER (slow or fast), REPORT_SPEF
# (parasitics of that corner) and REPORT_OUT, the CSV written.

source flow/load.tcl

set corner $::env(REPORT_CORNER)
if {$corner ni {slow fast}} {
  error "unknown corner $corner"
}
foreach name {REPORT_DB REPORT_SPEF} {
  if {![file isfile $::env($name)]} {
    error "missing $name file $::env($name)"
  }
}
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
read_spef $::env(REPORT_SPEF)

# A SPEF of another layout reads with warnings only. Every driver on a
# measured path is looked up in this list of drivers without parasitics.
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
# Crossings
# ---------------------------------------------------------------------------

# Group, kind, launching clock, first-stage D pins, launching registers.
# BIT in a register pattern stands for the bit of the synchronizer.
set fifo u_cpl_path.u_event_fifo
set crossings [list \
  [list write_gray  pointer    core_clk "$fifo.g_sync_write_gray*.u_sync.stage1*/D" "$fifo.write_gray\\\[BIT\\\]*"] \
  [list read_gray   pointer    trc_clk  "$fifo.g_sync_read_gray*.u_sync.stage1*/D"  "$fifo.read_gray\\\[BIT\\\]*"] \
  [list core_reset  indication core_clk "$fifo.u_sync_core_reset.stage1*/D"         "u_reset_sync_core.*"] \
  [list trace_reset indication trc_clk  "$fifo.u_sync_trace_reset.stage1*/D"        "u_reset_sync_trc.*"]]

# The SDC's hold false paths on these crossings stop the early search at
# their pins. They are lifted here so that the earliest arrivals can be
# read; no hold check is made from them.
foreach crossing $crossings {
  lassign $crossing group kind clock pattern
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    error "$group: no pin matches $pattern"
  }
  unset_path_exceptions -hold -from [get_clocks $clock] -to $pins
}

# ---------------------------------------------------------------------------
# Paths
# ---------------------------------------------------------------------------

# Path ends at one pin from registers of one clock
proc clock_ends {pin clock delay} {
  set ends {}
  foreach end [find_timing_paths -to $pin -path_delay $delay -endpoint_path_count 100 -group_path_count 100] {
    if {[get_name [get_property $end startpoint_clock]] eq $clock} {
      lappend ends $end
    }
  }
  if {$ends eq {}} {
    error "no $delay path from $clock to [get_full_name $pin]"
  }
  return $ends
}

# The one register that launches every path end given
proc launching_cell {ends pattern pin} {
  set names {}
  foreach end $ends {
    set name [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    if {$name ni $names} {
      lappend names $name
    }
  }
  if {[llength $names] != 1} {
    error "[get_full_name $pin] is reached from [llength $names] registers: $names"
  }
  set name [lindex $names 0]
  if {![string match $pattern $name]} {
    error "[get_full_name $pin] is launched by $name, not by $pattern"
  }
  return $name
}

proc late_clock_latency {cell_name} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells $cell_name]] {
    if {[get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "$cell_name has [llength $found] register clock pins"
  }
  set value [get_property [lindex $found 0] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name [lindex $found 0]]"
  }
  return $value
}

proc require_parasitics {ends} {
  global unannotated
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin_name [string map {\\ {}} [get_full_name [get_property $point pin]]]
      if {[dict exists $unannotated $pin_name]} {
        error "$pin_name drives a net without parasitics"
      }
    }
  }
}

proc extreme_arrival {ends which} {
  require_parasitics $ends
  set values {}
  foreach end $ends {
    set value [get_property $end arrival]
    if {![string is double -strict $value]} {
      error "no arrival on a path to [get_full_name [get_property $end endpoint]]"
    }
    lappend values $value
  }
  return [tcl::mathfunc::$which {*}$values]
}

# ---------------------------------------------------------------------------
# Measurements
# ---------------------------------------------------------------------------

set rows {}
foreach crossing $crossings {
  lassign $crossing group kind clock pattern register_pattern
  set period [get_property [get_clocks $clock] period]
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    if {$kind eq "pointer"} {
      if {![regexp {g_sync_\w+\[([0-9]+)\]} $name -> bit]} {
        error "no bit index in $name"
      }
    } else {
      set bit 0
    }
    set launch_pattern [string map [list BIT $bit] $register_pattern]

    # Late paths end under the SDC's max delay, which counts from the
    # launching clock pin, so their arrival is the data delay alone.
    set late_ends [clock_ends $pin $clock max]
    foreach end $late_ends {
      if {![$end is_path_delay]} {
        error "a late path to $name is not bounded by a max delay"
      }
    }
    set launch [launching_cell $late_ends $launch_pattern $pin]
    set late_delay [extreme_arrival $late_ends max]
    set late_arrival [expr {[late_clock_latency $launch] + $late_delay}]

    # Early paths end as ordinary checks, counted from the clock's source.
    set early_ends [clock_ends $pin $clock min]
    foreach end $early_ends {
      if {![$end is_check]} {
        error "an early path to $name ends in no check"
      }
    }
    if {[launching_cell $early_ends $launch_pattern $pin] ne $launch} {
      error "early and late paths to $name start at different registers"
    }
    set early_arrival [extreme_arrival $early_ends min]

    lappend rows [list $kind $group $bit $clock $period $launch $late_delay $early_arrival $late_arrival]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, written by scripts/gray_report.tcl"
puts $file "# late_delay_ps counts from the launching clock pin, the arrivals from the clock source"
puts $file "kind,group,bit,clock,period_ps,launch,late_delay_ps,early_arrival_ps,late_arrival_ps"
foreach row [lsort -index 1 [lsort -index 2 -integer $rows]] {
  lassign $row kind group bit clock period launch late_delay early_arrival late_arrival
  puts $file [format "%s,%s,%d,%s,%.1f,%s,%.2f,%.2f,%.2f" $kind $group $bit $clock $period $launch \
    $late_delay $early_arrival $late_arrival]
}
close $file
puts "gray report: [llength $rows] rows in $::env(REPORT_OUT)"
