# ===========================================================================
# clock_report.tcl  Clock arrivals, schedule offsets and hold at one corner
# ===========================================================================

# Run by the router from the repository's root. The environment gives
# REPORT_DB (a layout database), REPORT_CORNER (slow or fast), REPORT_SPEF
# (parasitics of that corner, or empty for estimates from global routes)
# and REPORT_OUT, the CSV written.

source flow/load.tcl
source flow/clock.tcl
source flow/spares.tcl

set corner $::env(REPORT_CORNER)
if {$corner ni {slow fast}} {
  error "unknown corner $corner"
}
read_corner_libraries [list $corner]
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_layout_rc
if {$::env(REPORT_SPEF) ne ""} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -global_routing
}
set block [ord::get_db_block]

set rows {}

# ---------------------------------------------------------------------------
# Unscheduled registers of each clock
# ---------------------------------------------------------------------------

foreach clock {core_clk cfg_clk trc_clk} {
  set summary [arrival_summary [register_clock_iterms $clock]]
  lappend rows [list registers $clock [dict get $summary count] \
    [dict get $summary mean] [dict get $summary min] [dict get $summary max]]
}

# ---------------------------------------------------------------------------
# Scheduled groups
# ---------------------------------------------------------------------------

set schedule [read_skew_schedule $::env(SKEW_SCHEDULE)]
foreach row $schedule {
  set iterms {}
  foreach item [scheduled_pins [list $row]] {
    lassign $item group name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[is_null [$iterm getNet]]} {
      error "scheduled pin $name/$pin is not connected"
    }
    lappend iterms $iterm
  }
  set summary [arrival_summary $iterms]
  lappend rows [list group [dict get $row group] [dict get $summary count] \
    [dict get $summary mean] [dict get $summary min] [dict get $summary max]]
}

# ---------------------------------------------------------------------------
# Slack and hold buffers
# ---------------------------------------------------------------------------

lappend rows [list slack setup 1 [sta::worst_slack -max] 0 0]
lappend rows [list slack hold 1 [sta::worst_slack -min] 0 0]

# Spares are counted apart: a spare hold buffer is not one in use. A spare
# is in use once any of its outputs drives a load, the tie cells aside.
proc spare_in_use {inst} {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [is_null [$iterm getNet]]} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set spare_used 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $spare(pattern) [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    incr spare_used [spare_in_use $inst]
  } elseif {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
lappend rows [list area hold_buffers $hold_count $hold_area 0 0]
lappend rows [list area spare_cells $spare_count $spare_area $spare_used 0]
lappend rows [list area standard_cells 1 $cell_area 0 0]

set file [open $::env(REPORT_OUT) w]
puts $file "# corner $corner, written by scripts/clock_report.tcl"
puts $file "kind,name,count,value,min,max"
foreach row $rows {
  lassign $row kind name count value low high
  puts $file [format "%s,%s,%d,%.3f,%.3f,%.3f" $kind $name $count $value $low $high]
}
close $file
puts "clock report: [llength $rows] rows in $::env(REPORT_OUT)"
