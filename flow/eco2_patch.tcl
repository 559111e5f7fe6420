# ===========================================================================
# eco2_patch.tcl  ECO 2 SRAM clock gates on release 1.1's layout
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
source [file join [file dirname [info script]] eco2_common.tcl]
read_scene_libraries

read_db $::env(ECO_START)
define_timing_scenes {func shift} 1
set_layout_rc
set_dont_use $flow(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]

set gates    [read_gate_table $::env(ECO_GATES)]

# ---------------------------------------------------------------------------
# Start arrivals
# ---------------------------------------------------------------------------

# Fill comes out first, so that the gates find free sites beside the pins.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
stage_log "eco: $fill fill cells removed"

# Offsets of the macro clock pins at the start, from its extraction at SS:
# an unscheduled pin keeps its own.
read_spef [file join [file dirname $::env(ECO_START)] final_slow.spef]
write_start_offsets $gates $pnr_dir/start_offsets.csv

set before [layout_snapshot]
global_route -start_incremental

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

# The scan enable net nearest to a point, among those of the release's scan
# flops and clock gates
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICGx1_* $master]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {[is_null $net]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan enable net found"
  }
  return $best
}

proc group_at {x y} {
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

# Each gate stands in the pin channel beside its macro clock pin, on the
# channel side of the macro edge, and takes over the pin's clock net. Its
# delay is taken back by the repair stage, which moves the chain's tap up
# the tree and sizes the chain on the routed layout's extraction.
set added {}
foreach row $gates {
  set iterm [gate_macro_iterm $row]
  set macro [$iterm getInst]
  set master [$db findMaster [dict get $row cell]]
  if {[is_null $master]} {
    error "eco: no master [dict get $row cell]"
  }
  set clock_net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set gap [um 0.6]
  if {[$pin_box xMin] >= [$macro_box xMax] - [um 0.1]} {
    set x [expr {[$macro_box xMax] + $gap}]
  } else {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  }
  set y [$pin_box yMin]

  set gate [odb::dbInst_create $block $master [dict get $row gate]]
  if {[is_null $gate]} {
    error "eco: [dict get $row gate] could not be created"
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set group [group_at $x $y]
  if {$group eq ""} {
    error "eco: [dict get $row gate] lies in no pin channel"
  }
  $group addInst $gate

  set gated [odb::dbNet_create $block [gated_net_name [dict get $row gate]]]
  $gated setSigType CLOCK
  $iterm disconnect
  $iterm connect $gated
  [$gate findITerm GCLK] connect $gated
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect [[$macro findITerm [dict get $row enable_pin]] getNet]
  [$gate findITerm SE] connect [nearest_scan_enable $x $y]
  lappend added $gate
}
stage_log "eco: [llength $added] gates added"
global_connect

# ---------------------------------------------------------------------------
# Placement of the gates
# ---------------------------------------------------------------------------

stage_log "eco: [lock_start_cells $before] start cells locked"
stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
detailed_placement
check_placement
unlock_start_cells
set moved [moved_cells $before]
if {[llength $moved]} {
  error "eco: start cells moved: [lrange $moved 0 9]"
}
foreach gate $added {
  set iterm ""
  foreach output [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$output getInst] ne $gate} {
      set iterm $output
    }
  }
  lassign [$gate getLocation] x y
  set pin [$iterm getBBox]
  stage_log [format "eco: %s at %.3f %.3f, %.2f um from its pin" [$gate getName] [dbu $x] [dbu $y] \
    [dbu [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]]]
}

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set touched [touched_nets $before]
foreach net $touched {
  set wire [$net getWire]
  if {![is_null $wire]} {
    odb::dbWire_destroy $wire
  }
}
stage_log "eco: [llength $touched] nets routed again"

# Start cells and the start nets that the patch left alone, which the
# repair stage holds
set held [open $pnr_dir/held.txt w]
set touched_names [dict create]
foreach net $touched {
  dict set touched_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $before inst:[$inst getName]]} {
    puts $held "inst [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[dict exists $before net:[$net getName]] && ![dict exists $touched_names [$net getName]]} {
    puts $held "net [$net getName]"
  }
}
close $held
global_route -end_incremental
detailed_route \
  -output_drc      $pnr_dir/5_route_drc.rpt \
  -droute_end_iter $route(detail_iterations) \
  -verbose         1

write_stage 5_route
