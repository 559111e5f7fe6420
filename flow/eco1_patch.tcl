# ===========================================================================
# eco1_patch.tcl  ECO 1 logic patch on release 1.0's routed layout
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] netlist.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]
read_scene_libraries

read_db $::env(ECO_START)
define_timing_scenes {func shift} 1
set_layout_rc
set_dont_use $flow(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

proc eco_add_instance {name master_name x y} {
  global block db
  set master [$db findMaster $master_name]
  if {[is_null $master]} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {[is_null $inst]} {
    error "eco: $name could not be created"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_added $inst
}

proc eco_connect {inst_name pin net_name} {
  global block
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {[is_null $inst] || [is_null $net]} {
    error "eco: $inst_name or $net_name not found"
  }
  set iterm [$inst findITerm $pin]
  if {![is_null [$iterm getNet]]} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_remove_instance {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  if {[is_null $inst]} {
    error "eco: $inst_name not found"
  }
  lappend ::eco_removed $inst_name
  odb::dbInst_destroy $inst
}

# Fill comes out first, so that the new cells find free sites; the finish
# stage fills the layout again, and gaps that take no new cell get the same
# fill cells under the same names.
set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
stage_log "eco: $fill fill cells removed"

set before [layout_snapshot]
global_route -start_incremental

set eco_added {}
set eco_removed {}
source $::env(ECO_PATCH)
stage_log "eco: [llength $eco_added] cells added, [llength $eco_removed] removed by the patch"

# Nets that the removed gates leave with no terminal
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped
  }
}
stage_log "eco: $dropped nets without terminals removed"
global_connect

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Every cell of the start layout is locked while the new ones are legalized.
stage_log "eco: [lock_start_cells $before] start cells locked"
stage_log "fences: [evict_from_fences] cells moved out of the pin channels"
detailed_placement
check_placement
unlock_start_cells
set moved [moved_cells $before]
if {[llength $moved]} {
  error "eco: start cells moved: [lrange $moved 0 9]"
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
