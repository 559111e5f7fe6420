# ===========================================================================
# spares_placed.tcl  Spare cell clusters on a placed design, before the tree
# ===========================================================================

# The clusters of flow/spares.tcl go in after placement: each cell on the
# nearest free sites to its grid point, fixed, with every input on its
# cluster's tie-low net, which the repairs may not touch. The tree and the
# repairs then work around them.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_db $pnr_dir/2_place.odb
set block [ord::get_db_block]

proc read_clusters {path} {
  set file [open $path]
  set rows {}
  set header {}
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq {}} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $file
  if {$rows eq {}} {
    error "cluster table $path holds no cluster"
  }
  return $rows
}

proc master_of {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare(flavour)]
  if {[is_null $master]} {
    error "spares: no master ${cell}_ASAP7_75t_$::spare(flavour)"
  }
  return $master
}

# Occupied sites, in bins of 5 um
set bin [um 5.0]

proc bin_keys {x1 y1 x2 y2} {
  global bin
  set keys {}
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

proc add_box {x1 y1 x2 y2} {
  global occupied
  foreach key [bin_keys $x1 $y1 $x2 $y2] {
    lappend occupied($key) [list $x1 $y1 $x2 $y2]
  }
}

proc occupied_at {x1 y1 x2 y2} {
  global occupied
  foreach key [bin_keys $x1 $y1 $x2 $y2] {
    if {![info exists occupied($key)]} {
      continue
    }
    foreach box $occupied($key) {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
        return 1
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A place is free if no cell stands there and it lies inside the cluster's
# own fence, or touches none.
proc place_free {master x y group_name} {
  global fences
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  if {[occupied_at [expr {$x + 1}] [expr {$y + 1}] [expr {$x2 - 1}] [expr {$y2 - 1}]]} {
    return 0
  }
  foreach fence $fences {
    lassign $fence name fx1 fy1 fx2 fy2
    set inside [expr {$x >= $fx1 && $x2 <= $fx2 && $y >= $fy1 && $y2 <= $fy2}]
    set touching [expr {$x < $fx2 && $x2 > $fx1 && $y < $fy2 && $y2 > $fy1}]
    if {$name eq $group_name && !$inside} {
      return 0
    }
    if {$name ne $group_name && $touching} {
      return 0
    }
  }
  return 1
}

# Sites near a point, nearest first
proc cluster_candidates {x0 y0 reach} {
  global block
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set dy [expr {$y + [$box dy] / 2 - $y0}]
    if {abs($dy) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [expr {[$box xMin] + max(0, ($x0 - $reach - [$box xMin]) / $site) * $site}]
    for {set x $first} {$x <= min($x0 + $reach, [$box xMax])} {incr x $site} {
      set distance [expr {hypot($x - $x0, $dy)}]
      if {$distance <= $reach - [um 0.6]} {
        lappend candidates [list $distance $x $y [$row getOrient]]
      }
    }
  }
  return [lsort -real -index 0 $candidates]
}

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------

set clusters [read_clusters $::env(SPARE_CLUSTERS)]
set reach [um $spare(cluster_reach)]
set added {}
foreach row $clusters {
  set name [dict get $row cluster]
  set x0 [um [dict get $row x_um]]
  set y0 [um [dict get $row y_um]]
  set group_name [dict get $row region]
  set group ""
  if {$group_name ne ""} {
    set group [$block findGroup $group_name]
    if {[is_null $group]} {
      error "spares: no group $group_name for $name"
    }
  }
  set cells {}
  foreach {function cell count} $spare(cells) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [expr {$count > 1 ? "${function}_$index" : $function}] $cell]
    }
  }
  lappend cells [list tie $spare(tie)]

  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  set candidates [cluster_candidates $x0 $y0 $reach]
  foreach item $cells {
    lassign $item function cell
    set master [master_of $cell]
    set spot ""
    foreach candidate $candidates {
      lassign $candidate distance x y orient
      if {[place_free $master $x $y $group_name]} {
        set spot [list $x $y $orient]
        break
      }
    }
    if {$spot eq ""} {
      error "spares: no place for ${name}_$function within $spare(cluster_reach) um"
    }
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master ${name}_$function]
    if {[is_null $inst]} {
      error "spares: ${name}_$function could not be created"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    add_box $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    if {$group ne ""} {
      $group addInst $inst
    }
    if {$function eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
    }
    lappend added $inst
  }
  # The repairs that follow would give each tied pin a tie cell of its own.
  $tie_net setDoNotTouch 1
}
global_connect
check_placement
stage_log "spares: [llength $added] spare cells in [llength $clusters] clusters"

# Every cell of a cluster near its grid point
set worst 0
foreach row $clusters {
  set name [dict get $row cluster]
  set x0 [um [dict get $row x_um]]
  set y0 [um [dict get $row y_um]]
  foreach inst $added {
    if {[string match ${name}_* [$inst getName]]} {
      set box [$inst getBBox]
      set worst [expr {max($worst, hypot(([$box xMin] + [$box xMax]) / 2 - $x0, ([$box yMin] + [$box yMax]) / 2 - $y0))}]
    }
  }
}
set worst [expr {round($worst)}]
stage_log [format "spares: cells within %.2f um of their grid points" [dbu $worst]]
if {[dbu $worst] > $spare(cluster_reach)} {
  error [format "spares: a cluster spreads %.2f um, over %.1f um" [dbu $worst] $spare(cluster_reach)]
}

write_stage 2_spares
