# ===========================================================================
# floorplan.tcl  Outline, macro row, pins, taps, scan swap and grid
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_corner_libraries {slow}

read_verilog $::env(NETLIST)
link_design $flow(design)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The core is a whole number of sites and rows inside the frozen die.
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $flow(site)]
  if {![is_null $site]} {
    set site_width [dbu [$site getWidth]]
  }
}
set row_height  0.270
set margin      $floorplan(core_margin)
set core_llx    [expr {ceil($margin / $site_width) * $site_width}]
set core_lly    [expr {ceil($margin / $row_height) * $row_height}]
set core_sites  [expr {int(($floorplan(die_width) - $core_llx - $margin) / $site_width)}]
set core_rows   [expr {int(($floorplan(die_height) - $core_lly - $margin) / $row_height)}]
set core_urx    [expr {$core_llx + $core_sites * $site_width}]
set core_ury    [expr {$core_lly + $core_rows * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $floorplan(die_width) $floorplan(die_height)] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $flow(site)
stage_log [format "core %.3f %.3f %.3f %.3f, %d rows" $core_llx $core_lly $core_urx $core_ury $core_rows]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Pitches and offsets are those of the ASAP7 cell grid. M2 has six tracks
# inside each row, 45 nm clear of the rails and 36 nm apart, and one on the
# row edge.
foreach {layer pitch offset} {
  M1 0.036 0.009
  M3 0.036 0.009
  M4 0.048 0.012
  M5 0.048 0.012
  M6 0.064 0.016
  M7 0.064 0.016
} {
  make_tracks $layer -x_pitch $pitch -x_offset $offset -y_pitch $pitch -y_offset $offset
}
make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height -y_offset $row_height
for {set track 0} {$track < 6} {incr track} {
  make_tracks M2 -x_pitch 0.036 -x_offset 0.009 -y_pitch $row_height \
    -y_offset [expr {0.045 + 0.036 * $track}]
}

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

swap_scan_flops

# ---------------------------------------------------------------------------
# Macro row
# ---------------------------------------------------------------------------

# West to east in data-flow order along the north edge of the core, as
# floorplan(macro_row) lists the groups: name, macro, instance pattern and
# arrangement, either turned side by side or in mirrored pairs. Each group
# is found by macro and instance name and sorted by index.
set macro_groups $floorplan(macro_row)

proc macros_of {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set row_groups {}
set fixed_width 0.0
set channel_count 0
foreach {group master pattern arrangement} $macro_groups {
  set names [macros_of $master $pattern]
  set lef [[ord::get_db] findMaster $master]
  set width  [dbu [$lef getWidth]]
  set height [dbu [$lef getHeight]]
  if {$arrangement eq "turned"} {
    lassign [list $height $width] width height
  } elseif {[llength $names] % 2} {
    error "$group needs pairs of macros, found [llength $names]"
  } else {
    incr channel_count [expr {[llength $names] / 2}]
  }
  if {[llength $names] == 0} {
    error "no macro of group $group ($master $pattern)"
  }
  set fixed_width [expr {$fixed_width + [llength $names] * $width}]
  lappend row_groups [list $group $names $arrangement $width $height]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
set placed_count 0
foreach group $row_groups {
  incr placed_count [llength [lindex $group 1]]
}
if {$placed_count != $macro_count} {
  error "$macro_count macros in the netlist, [expr {$placed_count}] in the macro row"
}

# Macros stand back to back a small gap apart, which keeps their
# obstructions at spacing and holds no row, so the width left over goes to
# the pin channels, which must stay wide enough for rows with their own taps.
set macro_count_in_row [expr {$placed_count}]
set spare [expr {$core_urx - $core_llx - $fixed_width - $macro_count_in_row * ($floorplan(macro_gap) + 0.1)}]
set channel [expr {floor($spare / $channel_count / 0.048) * 0.048}]
if {$channel < $floorplan(min_channel)} {
  error [format "pin channels of %.2f um are under %.1f um" $channel $floorplan(min_channel)]
}
stage_log [format "macro row: %d pin channels of %.3f um" $channel_count $channel]

proc put_macro {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# Macro pins lie on the 48 nm M4 track pitch from the macro origin, so
# origins are snapped to keep them on the routing tracks.

# The origin at or next to x, in the given direction, that puts the pin at
# offset from it 12 nm clear of the M5 tracks on either side.
proc pin_between_tracks {x offset direction} {
  set pitch 0.048
  set wanted [expr {fmod(0.024 - $offset, $pitch)}]
  if {$wanted < 0} {
    set wanted [expr {$wanted + $pitch}]
  }
  set base [expr {floor($x / $pitch) * $pitch + $wanted}]
  if {$direction > 0 && $base < $x - 1e-6} {
    set base [expr {$base + $pitch}]
  } elseif {$direction < 0 && $base > $x + 1e-6} {
    set base [expr {$base - $pitch}]
  }
  return [format %.3f $base]
}

set snap 0.048
set x $core_llx
set channels {}
foreach group $row_groups {
  lassign $group name names arrangement width height
  set y [expr {floor(($core_ury - $height) / $snap) * $snap}]
  if {$arrangement eq "turned"} {
    # R90 turns the west pin edge south, toward the logic.
    foreach macro $names {
      set macro_x [expr {ceil(($x - 0.024) / $snap) * $snap + 0.024}]
      put_macro $macro $macro_x $y R90
      set x [expr {$macro_x + $width + $floorplan(macro_gap)}]
    }
  } else {
    # MY faces its pins east and R0 west, into the channel of the pair. The
    # pins are 24 nm squares at the macro edge: each is set midway between
    # two M5 tracks, because a via dropped onto it from a track above cannot
    # keep its spacing to the supply stripe beside it, while a wire along M4
    # can.
    foreach {west east} $names {
      set west_x [pin_between_tracks $x [expr {$width - 0.024}] 1]
      put_macro $west $west_x $y MY
      set channel_west [expr {$west_x + $width}]
      set east_x [pin_between_tracks [expr {$channel_west + $channel}] 0.0 -1]
      put_macro $east $east_x $y R0
      lappend channels [list $channel_west $y $east_x $core_ury]
      set x [expr {$east_x + $width + $floorplan(macro_gap)}]
    }
  }
}
if {$x > $core_urx + 0.001} {
  error [format "macro row ends at %.3f, beyond the core at %.3f" $x $core_urx]
}

# ---------------------------------------------------------------------------
# Placement blockages
# ---------------------------------------------------------------------------

# Soft blockages keep global placement out of the pin channels. The input
# registers of the channel's macros are moved in after it, and hold buffers
# may be placed there later.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [um $x1] [um $y1] [um $x2] [um $y2]]
  $blockage setSoft
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Ports in the order of the patterns, each pattern's ports by name and bit.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      if {$name ni $found} {
        lappend found $name
      }
    }
  }
  return $found
}

proc track_of {value pitch offset} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

# Spreads ports evenly along an edge between two coordinates, leaving out a
# window around the given centre if one is given.
proc spread_pins {ports edge from to {window {}}} {
  global floorplan pin_order
  set count [llength $ports]
  if {$count == 0} {
    error "no ports to place on the $edge edge"
  }
  set length [expr {$to - $from}]
  if {$window ne {}} {
    lassign $window centre width
    set length [expr {$length - $width}]
  }
  set step [expr {$length / $count}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set along $position
    if {$window ne {} && $along > $centre - $width / 2} {
      set along [expr {$along + $width}]
    }
    place_edge_pin $port $edge $along
    set position [expr {$position + $step}]
  }
}

proc place_edge_pin {port edge along} {
  global floorplan pin_order
  set die_width  $floorplan(die_width)
  set die_height $floorplan(die_height)
  set depth $floorplan(pin_depth)
  switch $edge {
    south {
      set layer $floorplan(pin_layer_vertical)
      set size  [list 0.024 $depth]
      set x     [track_of $along 0.048 0.012]
      set y     [expr {$depth / 2}]
    }
    north {
      set layer $floorplan(pin_layer_vertical)
      set size  [list 0.024 $depth]
      set x     [track_of $along 0.048 0.012]
      set y     [expr {$die_height - $depth / 2}]
    }
    west {
      set layer $floorplan(pin_layer_horizontal)
      set size  [list $depth 0.024]
      set x     [expr {$depth / 2}]
      set y     [track_of $along 0.048 0.012]
    }
  }
  set x [format %.3f $x]
  set y [format %.3f $y]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
  lappend pin_order [list $port $edge $layer $x $y]
}

set pin_order {}
set centre [expr {$floorplan(die_width) / 2}]

# south: controller interfaces, with the core clock at the centre
place_edge_pin core_clk   south $centre
place_edge_pin core_rst_n south [expr {$centre + 1.0}]
# Handshake and control pins stand together at the near end of each group,
# since one register or gate often serves several of them.
spread_pins [ports_matching {rq_valid rq_ready rq_sop rq_eop rq_credit_* rq_dw_en* rq_hdr* rq_data*}] \
  south {*}$floorplan(rq_span) [list [expr {$centre + 0.5}] $floorplan(clock_pin_window)]
spread_pins [ports_matching {rc_valid rc_sop rc_eop rc_dw_en* rc_hdr* rc_data*}] south {*}$floorplan(rc_span)

# north: AXI4-Lite over the descriptor memory, events over the event FIFO
spread_pins [ports_matching {s_axil_*valid s_axil_*ready s_axil_*resp* s_axil_*prot* s_axil_wstrb*
  s_axil_awaddr* s_axil_araddr* s_axil_wdata* s_axil_rdata*}] north {*}$floorplan(axil_span)
place_edge_pin cfg_clk   north [expr {[lindex $floorplan(axil_span) 1] + 2.0}]
place_edge_pin cfg_rst_n north [expr {[lindex $floorplan(axil_span) 1] + 3.0}]
place_edge_pin trc_clk   north [expr {[lindex $floorplan(event_span) 0] - 3.0}]
place_edge_pin trc_rst_n north [expr {[lindex $floorplan(event_span) 0] - 2.0}]
spread_pins [ports_matching {ev_valid ev_ready ev_data*}] north {*}$floorplan(event_span)

# west: test
spread_pins [ports_matching {scan_clk test_mode scan_en scan_in* scan_out*}] west {*}$floorplan(scan_span)

set placed_pins [llength $pin_order]
set all_ports [llength [$block getBTerms]]
if {$placed_pins != $all_ports} {
  error "$placed_pins of $all_ports ports have a place"
}

set file [open $pnr_dir/$flow(design).pins.csv w]
puts $file "# Pin order of the requester, written by flow/floorplan.tcl"
puts $file "port,edge,layer,x_um,y_um"
foreach pin $pin_order {
  puts $file [join $pin ,]
}
close $file

# ---------------------------------------------------------------------------
# Well taps
# ---------------------------------------------------------------------------

tapcell \
  -tapcell_master $floorplan(tap_cell) \
  -distance       $floorplan(tap_distance) \
  -halo_width_x   $floorplan(macro_halo) \
  -halo_width_y   $floorplan(macro_halo)

# Rows under 14 um beside a macro get no tap from tapcell. Each row shares
# its wells with the rows above and below, so every stretch of a row piece
# must lie within reach of a tap in its own row or in the neighbour that
# shares the well; a tap is placed here in each stretch that is not.
set tap_master [[ord::get_db] findMaster $floorplan(tap_cell)]
set tap_width  [$tap_master getWidth]
set reach      [um $floorplan(tap_reach)]
set row_step   [um $row_height]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc uncovered_stretch {taps x1 x2 reach} {
  set position $x1
  foreach tap [lsort -integer $taps] {
    if {$tap - $reach > $position} {
      break
    }
    set position [expr {max($position, $tap + $reach)}]
  }
  if {$position < $x2} {
    return $position
  }
  return ""
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  foreach neighbour [list [expr {$y - $row_step}] [expr {$y + $row_step}]] {
    set taps {}
    foreach key [list $y $neighbour] {
      if {[dict exists $taps_by_row $key]} {
        lappend taps {*}[dict get $taps_by_row $key]
      }
    }
    set gap [uncovered_stretch $taps [$box xMin] [$box xMax] $reach]
    while {$gap ne ""} {
      set tap_x [expr {min($gap + $reach - $tap_width, [$box xMax] - $tap_width)}]
      set site  [[$row getSite] getWidth]
      set tap_x [expr {[$box xMin] + (($tap_x - [$box xMin]) / $site) * $site}]
      set tap [odb::dbInst_create $block $tap_master "TAP_short_row_$added"]
      $tap setOrient [$row getOrient]
      $tap setLocation $tap_x $y
      $tap setPlacementStatus LOCKED
      dict lappend taps_by_row $y [expr {$tap_x + $tap_width / 2}]
      lappend taps [expr {$tap_x + $tap_width / 2}]
      stage_log [format "taps: added at %.3f %.3f" [dbu $tap_x] [dbu $y]]
      incr added
      set gap [uncovered_stretch $taps [$box xMin] [$box xMax] $reach]
    }
  }
}
stage_log "taps: $added added in short row pieces"

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
stage_log [format "utilization %.2f %% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  $utilization $cell_area $macro_area $core_area]

write_def $pnr_dir/1_floorplan.def
write_stage 1_floorplan
