# ===========================================================================
# eco2_common.tcl  Procedures of the ECO 2 stages
# ===========================================================================

# ---------------------------------------------------------------------------
# Gate table
# ---------------------------------------------------------------------------

proc read_gate_table {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set header {}
  set rows {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq {}} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "gate table: bad line: $line"
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {$rows eq {}} {
    error "gate table $path holds no gate"
  }
  return $rows
}

proc gate_macro_iterm {row} {
  set macro [[ord::get_db_block] findInst [dict get $row macro]]
  if {[is_null $macro]} {
    error "no macro [dict get $row macro]"
  }
  return [$macro findITerm [dict get $row clock_pin]]
}

# The wire name of a gate's output: the gate's hierarchy with gated_clk
proc gated_net_name {gate_name} {
  return [regsub {\.u_icg$} $gate_name {}].gated_clk
}

# ---------------------------------------------------------------------------
# Chains in front of the gates
# ---------------------------------------------------------------------------

# Buffers that feed a gate's clock input and nothing else, nearest first
proc gate_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {![is_null $net]} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# The input that taps the tree: the chain's first buffer, or the gate
proc chain_tap {gate} {
  set chain [gate_chain $gate]
  if {$chain eq {}} {
    return [$gate findITerm CLK]
  }
  return [[lindex $chain end] findITerm A]
}

# Moves a tap one node up the tree, onto the input net of the buffer that
# drives it, never onto a clock mux's output. Returns the pin arrival that
# the move is expected to take off, or 0 where no move is possible.
proc tap_up {tap} {
  set net [$tap getNet]
  set driver [net_driver_iterm $net]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    return 0
  }
  set upstream [[[$driver getInst] findITerm A] getNet]
  set upstream_driver [net_driver_iterm $upstream]
  if {$upstream_driver eq "" || ![is_buffer [$upstream_driver getInst]]} {
    return 0
  }
  set gain [expr {[clock_arrival $driver] - [clock_arrival $upstream_driver]}]
  $tap disconnect
  $tap connect $upstream
  return $gain
}

proc tap_back {tap net} {
  $tap disconnect
  $tap connect $net
}

# Free width beside a cell on its right, up to the next cell of its row
proc room_right {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set limit [[$block getCoreArea] xMax]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    if {[$other_box xMin] >= [$box xMin] && [$other_box xMin] < $limit} {
      set limit [$other_box xMin]
    }
  }
  return [expr {$limit - [$box xMin]}]
}

# Sizes that a start cell can take in its place, so that it never moves
proc sizes_in_place {inst sizes} {
  set room [room_right $inst]
  set fitting {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    if {![is_null $master] && [$master getWidth] <= $room} {
      lappend fitting $size
    }
  }
  return $fitting
}

# Takes a buffer out of a gate's chain, wiring its loads to its input net
proc remove_chain_buffer {buffer} {
  set output_net [[$buffer findITerm Y] getNet]
  set input_net [[$buffer findITerm A] getNet]
  foreach other [$output_net getITerms] {
    if {[$other getInst] ne $buffer} {
      $other disconnect
      $other connect $input_net
    }
  }
  lappend ::eco_removed [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

# Each gate adds its delay to its pin's clock path. The tree's own nets
# keep their loads, since a wire moved on or off them shifts the registers
# that they clock, and the release keeps only a few ps of hold. While a pin
# is late by more than the tolerance, the slowest buffer of its chain after
# the chain's first comes out, one a round, so that the gate's clock input
# moves to an earlier node of the chain. Only a chain of one buffer moves
# its tap one node up the tree. The chain's buffers are then sized in place
# as the release's trim sizes them, and a pin that is still early gets a
# delay buffer in front of its gate.
proc trim_gate {gate iterm target tolerance sizes delay_cell structural name} {
  set error [expr {[clock_arrival $iterm] - $target}]
  set change ""
  set chain [gate_chain $gate]
  if {$structural && $error > $tolerance && [llength $chain] >= 2} {
    set slowest ""
    set slowest_delay 0
    foreach buffer [lrange $chain 0 end-1] {
      set delay [expr {[clock_arrival [$buffer findITerm Y]] - [clock_arrival [$buffer findITerm A]]}]
      if {$delay > $slowest_delay} {
        set slowest $buffer
        set slowest_delay $delay
      }
    }
    if {$slowest ne "" && $error > $slowest_delay / 2} {
      set change "removed [$slowest getName]"
      remove_chain_buffer $slowest
      return [list $change $error]
    }
  } elseif {$structural && $error > $tolerance && [llength $chain] <= 1} {
    set tap [chain_tap $gate]
    set left [$tap getNet]
    set gain [tap_up $tap]
    if {$gain > 0 && abs($error - $gain) >= abs($error)} {
      tap_back $tap $left
      set gain 0
    }
    if {$gain > 0} {
      return [list [format "tap up (%.1f ps)" $gain] $error]
    }
  }
  foreach buffer [gate_chain $gate] {
    if {abs($error) <= $tolerance} {
      break
    }
    if {[lsearch -exact $::eco_added_names [$buffer getName]] >= 0} {
      set choices $sizes
    } else {
      set choices [sizes_in_place $buffer $sizes]
    }
    if {$choices ne {}} {
      set error [best_size $buffer $iterm $target $choices {}]
    }
  }
  if {$error < -$tolerance} {
    set box [[$gate findITerm CLK] getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins [list [[$gate findITerm CLK] getName]] \
      -location [list [dbu [$box xMin]] [dbu [$box yMin]]] -buffer_name ${name}_delay -net_name ${name}_clock_delay
    set buffer [lindex [gate_chain $gate] 0]
    lappend ::eco_added_names [$buffer getName]
    set error [best_size $buffer $iterm $target $sizes {}]
    set change "delay buffer [$buffer getName]"
  }
  return [list $change $error]
}

proc core_nominal {} {
  return [dict get [arrival_summary [register_clock_iterms core_clk]] mean]
}

proc write_start_offsets {gates path} {
  set nominal [core_nominal]
  set file [open $path w]
  puts $file "# SS clock offsets of the macro clock pins at the start, in ps"
  puts $file "pin,offset_ps"
  foreach row $gates {
    set iterm [gate_macro_iterm $row]
    puts $file [format "%s/%s,%.3f" [dict get $row macro] [dict get $row clock_pin] [expr {[clock_arrival $iterm] - $nominal}]]
  }
  close $file
}

proc read_start_offsets {path} {
  set file [open $path]
  set offsets [dict create]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] pin offset
    dict set offsets $pin $offset
  }
  close $file
  return $offsets
}

# Pin targets: a scheduled pin's is the mean arrival of the unscheduled
# core_clk registers plus its group's SS offset, and an unscheduled macro
# clock pin keeps the offset that it had at the start.
proc gate_targets {gates schedule start_offsets} {
  set nominal [core_nominal]
  set scheduled [dict create]
  foreach item [scheduled_pins $schedule] {
    lassign $item group name pin
    foreach row $schedule {
      if {[dict get $row group] eq $group} {
        dict set scheduled $name/$pin [dict get $row offset_ss_ps]
      }
    }
  }
  set targets [dict create]
  foreach row $gates {
    set key [dict get $row macro]/[dict get $row clock_pin]
    if {[dict exists $scheduled $key]} {
      set offset [dict get $scheduled $key]
    } else {
      set offset [dict get $start_offsets $key]
    }
    dict set targets [dict get $row gate] [expr {$nominal + $offset}]
  }
  return $targets
}

# ---------------------------------------------------------------------------
# Final check
# ---------------------------------------------------------------------------

# Every macro clock pin must be driven by its own gate of the table, whose
# clock comes through buffers alone from the table's clock mux, whose enable
# is the net of the macro's enable pin or the same signal through buffers
# and inverters, and whose test enable is a net that also drives the scan enable of the
# release's scan flops or clock gates.
proc scan_enable_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match ICGx1_* $master]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {![is_null $net]} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The signal on a net, as the first net behind it that no buffer or
# inverter drives and the parity of the inverters on the way: where the
# repairs have buffered a macro's enable or copied its inverter, the gate
# and the macro pin still carry the same signal.
proc net_signal {net} {
  set inverted 0
  while {1} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![is_buffer [$driver getInst]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "[$net getName] $inverted"
}

proc check_gated_macro_clocks {label gates} {
  set block [ord::get_db_block]
  set expected [dict create]
  foreach row $gates {
    dict set expected [dict get $row macro]/[dict get $row clock_pin] $row
  }
  set scan_nets [scan_enable_nets]
  set failed {}
  set count 0
  foreach iterm [macro_clock_iterms] {
    incr count
    set pin [$iterm getName]
    set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $expected $key]} {
      lappend failed "$pin has no gate in the table"
      continue
    }
    set row [dict get $expected $key]
    set source [macro_clock_source $iterm]
    if {$source ne [dict get $row gate]} {
      lappend failed "$pin driven by $source, not by [dict get $row gate]"
      continue
    }
    set gate [$block findInst $source]
    set clock_source [macro_clock_source [$gate findITerm CLK]]
    if {$clock_source ne [dict get $row clock_mux]} {
      lappend failed "$pin: gate clock from $clock_source, not [dict get $row clock_mux]"
      continue
    }
    set enable [[[$iterm getInst] findITerm [dict get $row enable_pin]] getNet]
    set gate_enable [[$gate findITerm ENA] getNet]
    if {[is_null $gate_enable] || [is_null $enable]
        || [net_signal $gate_enable] ne [net_signal $enable]} {
      lappend failed "$pin: gate enable is not the net of [dict get $row enable_pin]"
      continue
    }
    # A repair may give a gate its own branch of the scan enable tree, so a
    # net that carries scan_en through buffers or pairs of inverters counts.
    set test [[$gate findITerm SE] getNet]
    if {[is_null $test] || (![dict exists $scan_nets [$test getName]]
        && [net_signal $test] ne "$::flow(scan_enable_port) 0")} {
      lappend failed "$pin: gate test enable is on no scan enable net"
      continue
    }
    stage_log "$label: macro clock $pin through $source from [dict get $row clock_mux]"
  }
  if {$count != [llength $gates]} {
    lappend failed "$count macro clock pins for [llength $gates] gates"
  }
  if {$failed ne {}} {
    foreach line $failed {
      stage_log "$label: $line"
    }
    error "$label: [llength $failed] of $count macro clock pins fail the gated clock check"
  }
  stage_log "$label: all $count macro clock pins gated and on their clocks' trees"
}
