# ===========================================================================
# eco1_common.tcl  Procedures of the ECO 1 stages
# ===========================================================================

# Net terminals and cell places, to find the nets that an edit touched
proc layout_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot inst:[$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [$iterm getName]
    }
    dict set snapshot net:[$net getName] [lsort $terminals]
  }
  return $snapshot
}

proc touched_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set key net:[$net getName]
    set terminals {}
    foreach iterm [$net getITerms] {
      lappend terminals [$iterm getName]
    }
    if {![dict exists $before $key] || [dict get $before $key] ne [lsort $terminals]} {
      dict set touched [$net getName] $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set key inst:[$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $before $key] || [dict get $before $key] ne $now} {
        dict set touched [$net getName] $net
        break
      }
    }
  }
  return [dict values $touched]
}

# Cells of the snapshot that kept their master are locked while the
# detailed placer legalizes the rest, so that only new and resized cells
# move.
proc lock_start_cells {before} {
  set ::locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key inst:[$inst getName]
    if {![dict exists $before $key] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend ::locked_cells $inst
  }
  return [llength $::locked_cells]
}

proc unlock_start_cells {} {
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
  set ::locked_cells {}
}

# Start cells whose place differs from the snapshot
proc moved_cells {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set key inst:[$inst getName]
    if {[dict exists $before $key] && [lrange [dict get $before $key] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
  }
  return $moved
}
