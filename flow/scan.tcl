# ===========================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------

# Every edge-triggered flop becomes the scan flop of its own threshold
# voltage. The reset synchronizers (DFFASRHQN) keep their asynchronous set
# and stay off the chains. Any other sequential cell stops the stage, since
# it would leave a register without scan.
proc swap_scan_flops {} {
  global flow
  set block   [ord::get_db_block]
  set db      [ord::get_db]
  set enable  [[$block findBTerm $flow(scan_enable_port)] getNet]
  set swapped 0

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[string match DFFASRHQN* $name] || [string match ICG* $name]} {
      continue
    }
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      error "register [$inst getName] is a $name, which has no scan swap"
    }

    set scan_master [$db findMaster $flow(scan_flop)_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $inst_name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {![is_null $net]} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  stage_log "scan: swapped $swapped flops to $flow(scan_flop)"
  return $swapped
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one chain in bands of the given height, alternately
# west to east and east to west, so that scan wires stay short.
proc serpentine_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Splits flops into chains of equal length by vertical strips from west
# to east.
proc split_by_strips {insts count} {
  set keyed {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend keyed [list $x $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set strips {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {($total * $index) / $count}]
    set last  [expr {($total * ($index + 1)) / $count - 1}]
    lappend strips [lrange $sorted $first $last]
  }
  return $strips
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {[is_null $bterm]} {
    error "scan port $port_name is missing"
  }
  set net [$bterm getNet]
  if {[is_null $net]} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {[is_null $net]} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The scan output port keeps its own buffer: the tie that held it low in
# the RTL is replaced by the chain's last flop.
proc drive_scan_out {block port_name source_net} {
  set out_net [port_net $block $port_name]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [llength [[$driver getMaster] getMTerms]] == 4
      && ![is_null [$driver findITerm A]]} {
    set input [$driver findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $source_net
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $out_net} {
          set old_net $out_net
          $iterm disconnect
        }
      }
    }
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master "${port_name}_scan_buffer"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net
  }
  remove_dead_ties $block
}

proc remove_dead_ties {block} {
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_null $net] && [$iterm isOutputSignal]
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc scan_flops_of_clock {clock_name} {
  global flow
  set flops {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "name == SE"] {
    lappend flops [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  }
  return $flops
}

proc is_first_sync_stage {inst} {
  global place
  foreach pattern $place(sync_first_stage) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Chains: 14 in core_clk, one each in cfg_clk and trc_clk. A chain never
# ends on the first stage of a synchronizer, because its output would then
# leave the block unsynchronized.
proc stitch_scan_chains {chain_file} {
  global flow place
  set block [ord::get_db_block]
  set band  [expr {[um 5.0]}]

  set chains {}
  foreach strip [split_by_strips [scan_flops_of_clock core_clk] $place(scan_chains_core)] {
    lappend chains [list core_clk [serpentine_order $strip $band]]
  }
  foreach clock {cfg_clk trc_clk} {
    lappend chains [list $clock [serpentine_order [scan_flops_of_clock $clock] $band]]
  }

  set seen [dict create]
  foreach chain $chains {
    foreach inst [lindex $chain 1] {
      if {[dict exists $seen [$inst getName]]} {
        error "scan: [$inst getName] falls in two clock domains"
      }
      dict set seen [$inst getName] 1
    }
  }
  set all 0
  foreach inst [$block getInsts] {
    if {[string match $flow(scan_flop)_* [[$inst getMaster] getName]]} {
      incr all
    }
  }

  set file [open $chain_file w]
  puts $file "chain,clock,position,instance"
  set index 0
  foreach chain $chains {
    lassign $chain clock flops
    if {[llength $flops] == 0} {
      error "scan: chain $index in $clock has no flops"
    }
    set moves 0
    while {[is_first_sync_stage [lindex $flops end]]} {
      if {[incr moves] >= [llength $flops]} {
        error "scan: chain $index holds only synchronizer first stages"
      }
      set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
    }

    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $block $inst]
      puts $file "$index,$clock,$position,[$inst getName]"
      incr position
    }
    drive_scan_out $block "scan_out\[$index\]" $previous
    stage_log "scan: chain $index on $clock holds [llength $flops] flops"
    incr index
  }
  close $file

  if {[dict size $seen] != $all} {
    error "scan: [expr {$all - [dict size $seen]}] scan flops are on no chain"
  }
}
