# ===========================================================================
# eco3_spares.tcl  ECO 3 spare clusters placed into release 1.2's layout
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] eco1_common.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill out
# ---------------------------------------------------------------------------

set fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
stage_log "eco: $fill fill cells removed"
set before [layout_snapshot]

# ---------------------------------------------------------------------------
# Cluster table
# ---------------------------------------------------------------------------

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

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc master_of {cell} {
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$::spare(flavour)]
  if {[is_null $master]} {
    error "eco: no master ${cell}_ASAP7_75t_$::spare(flavour)"
  }
  return $master
}

# ---------------------------------------------------------------------------
# Free sites and held M2
# ---------------------------------------------------------------------------

# The spares are placed by a search of their own rather than by the
# legalizer, because every start wire stays: a flop's own M2 under a start
# wire would short it, and a pin under start M2 may have no access left.
set clusters [read_clusters $::env(ECO_CLUSTERS)]
set reach [um $spare(cluster_reach)]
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

proc add_box {name x1 y1 x2 y2} {
  upvar #0 $name boxes
  foreach key [bin_keys $x1 $y1 $x2 $y2] {
    lappend boxes($key) [list $x1 $y1 $x2 $y2]
  }
}

proc hits {name x1 y1 x2 y2} {
  upvar #0 $name boxes
  foreach key [bin_keys $x1 $y1 $x2 $y2] {
    if {![info exists boxes($key)]} {
      continue
    }
    foreach box $boxes($key) {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
        return 1
      }
    }
  }
  return 0
}

proc via_on_m2 {via} {
  if {[is_null $via]} {
    return 0
  }
  return [expr {[[$via getBottomLayer] getName] eq "M2" || [[$via getTopLayer] getName] eq "M2"}]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  add_box occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set shape [odb::dbShape]
set m2_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![is_null $wire]} {
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        if {![via_on_m2 [$shape getTechVia]] && ![via_on_m2 [$shape getVia]]} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M2"} {
        continue
      }
      add_box m2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      incr m2_count
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {![via_on_m2 [$box getTechVia]] && ![via_on_m2 [$box getBlockVia]]} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M2"} {
        continue
      }
      add_box m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr m2_count
    }
  }
}
stage_log "eco: $m2_count start shapes on M2 held"

# M2 obstructions of a master, as boxes in its own frame
proc m2_obstructions {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# A place is free if no cell stands there, if it lies in the cluster's own
# fence or in none, and if no start M2 comes near the cell's obstructions.
# Strict places also keep start M2 off the middle of the cell, so that the
# router reaches its pins from M2.
proc place_free {master x y orient group_name strict} {
  global fences
  set width [$master getWidth]
  set height [$master getHeight]
  set x2 [expr {$x + $width}]
  set y2 [expr {$y + $height}]
  if {[hits occupied [expr {$x + 1}] [expr {$y + 1}] [expr {$x2 - 1}] [expr {$y2 - 1}]]} {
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
  set margin_x [um 0.054]
  set margin_y [um 0.018]
  foreach box [m2_obstructions $master] {
    lassign $box ox1 oy1 ox2 oy2
    if {$orient eq "MX"} {
      set oy1 [expr {$height - [lindex $box 3]}]
      set oy2 [expr {$height - [lindex $box 1]}]
    }
    if {[hits m2 [expr {$x + $ox1 - $margin_x}] [expr {$y + $oy1 - $margin_y}] [expr {$x + $ox2 + $margin_x}] \
           [expr {$y + $oy2 + $margin_y}]]} {
      return 0
    }
  }
  if {$strict && [hits m2 [expr {$x - $margin_x}] [expr {$y + [um 0.045]}] [expr {$x2 + $margin_x}] \
                    [expr {$y2 - [um 0.045]}]]} {
    return 0
  }
  return 1
}

# Candidate places of a cluster: each site near the point, nearest first,
# leaving room for half the widest cell
proc cluster_candidates {x0 y0} {
  global reach block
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

set added {}
set tie_nets {}
set relaxed 0
foreach row $clusters {
  set name [dict get $row cluster]
  set x0 [um [dict get $row x_um]]
  set y0 [um [dict get $row y_um]]
  set group_name [dict get $row region]
  set group ""
  if {$group_name ne ""} {
    set group [$block findGroup $group_name]
    if {[is_null $group]} {
      error "eco: no group $group_name for $name"
    }
  }

  # The flop first, since its M2 needs the clearest place.
  set cells {}
  foreach {function cell count} $spare(cells) {
    for {set index 0} {$index < $count} {incr index} {
      if {$count > 1} {
        lappend cells [list ${function}_$index $cell]
      } else {
        lappend cells [list $function $cell]
      }
    }
  }
  set cells [concat [lsearch -all -inline -index 0 $cells flop] [lsearch -all -inline -not -index 0 $cells flop] \
               [list [list tie $spare(tie)]]]

  set tie_net [odb::dbNet_create $block ${name}_tie_low]
  lappend tie_nets ${name}_tie_low
  set candidates [cluster_candidates $x0 $y0]
  foreach item $cells {
    lassign $item function cell
    set master [master_of $cell]
    set spot ""
    foreach strict {1 0} {
      foreach candidate $candidates {
        lassign $candidate distance x y orient
        if {[place_free $master $x $y $orient $group_name $strict]} {
          set spot [list $x $y $orient]
          break
        }
      }
      if {$spot ne ""} {
        break
      }
      incr relaxed
    }
    if {$spot eq ""} {
      error "eco: no place for ${name}_$function within $spare(cluster_reach) um"
    }
    lassign $spot x y orient
    set inst [odb::dbInst_create $block $master ${name}_$function]
    if {[is_null $inst]} {
      error "eco: ${name}_$function could not be created"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    add_box occupied $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    if {$group ne ""} {
      $group addInst $inst
    }
    if {$function eq "tie"} {
      [$inst findITerm L] connect $tie_net
    } else {
      foreach iterm [input_iterms $inst] {
        $iterm connect $tie_net
      }
    }
    lappend added $inst
  }
}
global_connect
stage_log "eco: [llength $added] spare cells in [llength $clusters] clusters, $relaxed placed under start M2"
check_placement
set moved [moved_cells $before]
if {[llength $moved]} {
  error "eco: start cells moved: [lrange $moved 0 9]"
}

# The centre of each cell of a cluster must stand near its grid point.
set worst 0
foreach row $clusters {
  set name [dict get $row cluster]
  set x0 [um [dict get $row x_um]]
  set y0 [um [dict get $row y_um]]
  set reach 0
  foreach inst $added {
    if {![string match ${name}_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x0}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y0}]
    set reach [expr {max($reach, round(hypot($dx, $dy)))}]
  }
  stage_log [format "eco: %s at %.3f %.3f, cells within %.2f um" $name [dbu $x0] [dbu $y0] [dbu $reach]]
  set worst [expr {max($worst, $reach)}]
}
if {[dbu $worst] > $spare(cluster_reach)} {
  error [format "eco: a cluster spreads %.2f um from its grid point, over %.1f um" [dbu $worst] $spare(cluster_reach)]
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

set file [open $pnr_dir/route_nets.txt w]
puts $file [join $tie_nets "\n"]
close $file
write_def $pnr_dir/5_spares.def
write_stage 5_spares
