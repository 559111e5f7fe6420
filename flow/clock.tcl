# ===========================================================================
# clock.tcl  Skew schedule and clock arrival measurements
# ===========================================================================

# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

proc read_skew_schedule {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set header {}
  set groups {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq {}} {
      set header $fields
      continue
    }
    if {[llength $fields] < [llength $header]} {
      error "skew schedule: short line: $line"
    }
    set row [dict create]
    foreach key [lrange $header 0 end-1] value [lrange $fields 0 [expr {[llength $header] - 2}]] {
      dict set row $key $value
    }
    dict set row reason [join [lrange $fields [expr {[llength $header] - 1}] end] ,]
    foreach key {offset_ss_ps offset_ff_ps} {
      if {![string is double -strict [dict get $row $key]]} {
        error "skew schedule: $key of [dict get $row group] is not a number"
      }
    }
    lappend groups $row
  }
  if {$groups eq {}} {
    error "skew schedule $path holds no group"
  }
  return $groups
}

# Macro clock pins of each group, as {group instance pin}, found by query.
proc scheduled_pins {schedule} {
  set block [ord::get_db_block]
  set pins {}
  foreach row $schedule {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $row macro]} {
        continue
      }
      if {![string match [dict get $row instances] [$inst getName]]} {
        continue
      }
      if {[is_null [$inst findITerm [dict get $row pin]]]} {
        error "skew schedule: [$inst getName] has no pin [dict get $row pin]"
      }
      lappend pins [list [dict get $row group] [$inst getName] [dict get $row pin]]
      incr found
    }
    if {$found == 0} {
      error "skew schedule: group [dict get $row group] matches no macro"
    }
  }
  return $pins
}

# Where a scheduled pin's chain ends: the pin itself, or the clock input of
# the clock gate that drives the pin alone and stands beside it, so that
# the gate's delay is inside the scheduled path.
proc macro_gate {iterm} {
  set net [$iterm getNet]
  if {[is_null $net]} {
    return ""
  }
  set driver [net_driver_iterm $net]
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]
      || [llength [$net getITerms]] != 2} {
    return ""
  }
  return [$driver getInst]
}

proc hang_iterm {iterm} {
  set gate [macro_gate $iterm]
  if {$gate eq ""} {
    return $iterm
  }
  return [$gate findITerm CLK]
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

proc pin_of_iterm {iterm} {
  return [sta::find_pin [$iterm getName]]
}

# Late rising arrival at a pin; with one corner loaded, that corner's.
proc clock_arrival {iterm} {
  set value [get_property [pin_of_iterm $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [$iterm getName]"
  }
  return $value
}

# Clock pins of the flops that a clock reaches, leaving out macros.
proc register_clock_iterms {clock_name} {
  set block [ord::get_db_block]
  set iterms {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend iterms [$inst findITerm [get_property $pin lib_pin_name]]
  }
  return $iterms
}

proc arrival_summary {iterms} {
  set count 0
  set sum 0.0
  set low ""
  set high ""
  foreach iterm $iterms {
    set value [clock_arrival $iterm]
    set sum [expr {$sum + $value}]
    if {$low eq "" || $value < $low} { set low $value }
    if {$high eq "" || $value > $high} { set high $value }
    incr count
  }
  if {$count == 0} {
    error "no clock pins to measure"
  }
  return [dict create count $count mean [expr {$sum / $count}] min $low max $high]
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets that a net drives through buffers alone, itself included. Clock
# gates and muxes end the walk, since past them the clock is another one.
proc buffer_tree_nets {source} {
  set nets [list $source]
  set queue [list $source]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {![is_null $next] && [lsearch -exact $nets $next] < 0} {
        lappend nets $next
        lappend queue $next
      }
    }
  }
  return $nets
}

# The gate behind a clock port, which is the clock's test mux.
proc gate_output_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  error "no gate behind port $port_name"
}

# ---------------------------------------------------------------------------
# Macro clock sources
# ---------------------------------------------------------------------------

# The one gate that a clock port reaches through buffers, its test mux.
proc clock_mux {port_name} {
  set gates {}
  foreach net [buffer_tree_nets [[[ord::get_db_block] findBTerm $port_name] getNet]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_buffer $inst] && [lsearch -exact $gates [$inst getName]] < 0} {
        lappend gates [$inst getName]
      }
    }
  }
  if {[llength $gates] != 1} {
    error "$port_name reaches [llength $gates] gates through buffers, not one mux: $gates"
  }
  return [lindex $gates 0]
}

proc macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [string match *clk [[$iterm getMTerm] getName]]} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# The instance that drives a macro clock pin once buffers are passed.
proc macro_clock_source {iterm} {
  set net [$iterm getNet]
  while {![is_null $net]} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc macro_clock_sources {} {
  set sources [dict create]
  foreach iterm [macro_clock_iterms] {
    dict set sources [$iterm getName] [macro_clock_source $iterm]
  }
  return $sources
}

# Every macro clock pin must reach its own clock's test mux through buffers
# alone. With expected sources, each must also be the one it had before.
proc check_macro_clocks {label {expected {}}} {
  set muxes [dict create]
  foreach port {core_clk cfg_clk trc_clk} {
    dict set muxes [clock_mux $port] $port
  }
  set failed {}
  set count 0
  dict for {pin source} [macro_clock_sources] {
    incr count
    if {$expected ne {} && [dict get $expected $pin] ne $source} {
      lappend failed "$pin from $source"
      stage_log "$label: macro clock $pin from $source, was [dict get $expected $pin]"
      continue
    }
    # A pin behind its own clock gate: the gate's clock must reach the mux.
    set gate [[ord::get_db_block] findInst $source]
    set through ""
    if {![is_null $gate] && [string match ICG* [[$gate getMaster] getName]]} {
      set through " through $source"
      set source [macro_clock_source [$gate findITerm CLK]]
    }
    if {![dict exists $muxes $source]} {
      lappend failed "$pin from $source"
      stage_log "$label: macro clock $pin$through from $source, not a clock mux"
      continue
    }
    stage_log "$label: macro clock $pin$through on [dict get $muxes $source]"
  }
  if {$count == 0} {
    error "$label: no macro clock pins found"
  }
  if {$failed ne {}} {
    error "$label: [llength $failed] of $count macro clock pins off their clock: [join $failed {, }]"
  }
  stage_log "$label: all $count macro clock pins on their clocks' trees"
}

# ---------------------------------------------------------------------------
# Trim
# ---------------------------------------------------------------------------

# The chain buffers that feed a scheduled pin, last first.
proc chain_buffers {iterm} {
  set chain {}
  set net [[hang_iterm $iterm] getNet]
  while {![is_null $net] && [string match *_clock_* [$net getName]]} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Routing moves the scheduled groups against the registers. Each pin that is
# off its target by more than the tolerance is trimmed: every buffer of its
# chain, the last first, takes the size of the list that brings the pin
# nearest, and an early pin that stays early gets one more buffer in front
# of it, sized the same way. Sizes are tried all, since a smaller buffer on
# a long wire is not always slower. refresh re-times the design.
proc best_size {buffer iterm target sizes refresh} {
  set best [[$buffer getMaster] getName]
  set best_error [expr {[clock_arrival $iterm] - $target}]
  foreach cell $sizes {
    replace_cell [$buffer getName] $cell
    eval $refresh
    set error [expr {[clock_arrival $iterm] - $target}]
    if {abs($error) < abs($best_error)} {
      set best $cell
      set best_error $error
    }
  }
  replace_cell [$buffer getName] $best
  eval $refresh
  return $best_error
}

# Takes out the buffer just in front of a pin, wiring the pin back to the
# buffer's input net.
proc remove_delay_buffer {iterm} {
  set output_net [$iterm getNet]
  set buffer ""
  foreach other [$output_net getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  set input_net [[$buffer findITerm A] getNet]
  foreach other [$output_net getITerms] {
    if {[$other getInst] ne $buffer} {
      $other disconnect
      $other connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

proc trim_pin {iterm target sizes delay_cell tolerance refresh name} {
  set error [expr {[clock_arrival $iterm] - $target}]
  foreach buffer [chain_buffers $iterm] {
    if {abs($error) <= $tolerance} {
      break
    }
    set error [best_size $buffer $iterm $target $sizes $refresh]
  }
  for {set added 0} {$added < 3 && $error < -$tolerance} {incr added} {
    set end [hang_iterm $iterm]
    set box [$end getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins [list [$end getName]] \
      -location [list [dbu [$box xMin]] [dbu [$box yMin]]] -buffer_name ${name}_trim -net_name ${name}_clock_trim
    eval $refresh
    set trial [best_size [lindex [chain_buffers $iterm] 0] $iterm $target $sizes $refresh]
    if {abs($trial) >= abs($error)} {
      remove_delay_buffer $end
      eval $refresh
      break
    }
    set error $trial
  }
  return $error
}

proc trim_schedule {schedule sizes delay_cell tolerance refresh label} {
  set block [ord::get_db_block]
  set offsets [dict create]
  foreach row $schedule {
    dict set offsets [dict get $row group] [dict get $row offset_ss_ps]
  }
  set nominal [dict get [arrival_summary [register_clock_iterms core_clk]] mean]
  set serial 0
  foreach item [scheduled_pins $schedule] {
    lassign $item group name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set target [expr {$nominal + [dict get $offsets $group]}]
    set error [trim_pin $iterm $target $sizes $delay_cell $tolerance $refresh ${label}_${group}_$serial]
    incr serial
    stage_log [format "%s: %s %s/%s %+.1f ps from its target" $label $group $name $pin $error]
  }
}
