# ===========================================================================
# load.tcl  Libraries, corners and shared procedures of the stages
# ===========================================================================

source [file join [file dirname [info script]] settings.tcl]

# Side experiments in build/pnr_* may change settings from a file of their own.
if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
  source $::env(PNR_SETTINGS)
}

set platform   $::env(PLATFORM_DIR)
set pnr_dir    $::env(PNR_DIR)
set lib_dir    $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flow(vts) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $flow(macros) {
  read_lef $platform/lef/$macro.lef
}

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# The SRAM views are typical only, so the same file serves both corners;
# the functional SDC derates them.
set corner_tag(slow) SS
set corner_tag(fast) FF

proc corner_library_files {corner} {
  global flow lib_dir corner_tag
  set files {}
  foreach vt $flow(vts) {
    foreach {family release} $flow(cell_libraries) {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_$corner_tag($corner)_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "no single $family $vt library at $corner"
      }
      lappend files [lindex $found 0]
    }
  }
  foreach macro $flow(macros) {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Libraries of one corner, for the reports and views that time one corner
# in one mode.
proc read_corner_libraries {corners} {
  if {[llength $corners] != 1} {
    error "read_corner_libraries takes one corner; stages use read_scene_libraries"
  }
  foreach file [corner_library_files [lindex $corners 0]] {
    read_liberty $file
  }
}

# Libraries of both corners, which the timing scenes pick by file.
proc read_scene_libraries {} {
  global scene_libraries
  foreach corner {slow fast} {
    set scene_libraries($corner) [corner_library_files $corner]
    foreach file $scene_libraries($corner) {
      read_liberty $file
    }
  }
}

# One scene for each mode and corner: the functional and scan shift modes,
# each at SS and FF. The SDCs are read again once the tree is built, since
# the port budgets follow it. The functional mode is left the mode of
# commands, so that reports and clock measurements see core_clk at SS.
proc define_timing_scenes {modes tree_built} {
  global scene_libraries defined_scenes
  if {![info exists defined_scenes]} {
    set defined_scenes {}
  }
  set ::clock_tree_built $tree_built
  foreach mode $modes {
    # The scenes come before the SDC, since its port budgets measure the
    # mean clock arrival in each scene of the mode.
    if {"${mode}_slow" ni $defined_scenes} {
      set_mode $mode
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty $scene_libraries($corner)
        lappend defined_scenes ${mode}_$corner
      }
    }
    read_sdc -mode $mode [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
    if {$tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# ---------------------------------------------------------------------------
# Shared procedures
# ---------------------------------------------------------------------------

proc stage_log {text} {
  puts "FLOW: $text"
}

proc write_stage {name} {
  global pnr_dir
  set temporary $pnr_dir/$name.odb.part
  write_db $temporary
  file rename -force $temporary $pnr_dir/$name.odb
  stage_log "wrote $pnr_dir/$name.odb"
}

# Both modes hold scan_en constant, and the timer computes no slew behind a
# constant pin, so the repair would leave the scan enable tree unsized. The
# case is lifted while the repair runs, and the SDCs are read again after it.
# flow(repair_case_ports), where set, names every such port.
proc repair_electrical {} {
  global flow defined_scenes
  set case_ports $flow(scan_enable_port)
  if {[info exists flow(repair_case_ports)]} {
    set case_ports $flow(repair_case_ports)
  }
  set modes {}
  foreach scene $defined_scenes {
    set mode [lindex [split $scene _] 0]
    if {$mode ni $modes} {
      lappend modes $mode
    }
  }
  foreach mode $modes {
    set_mode $mode
    foreach port $case_ports {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design -slew_margin $flow(slew_margin) -cap_margin $flow(cap_margin)
  define_timing_scenes $modes $::clock_tree_built
}

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

proc set_layout_rc {} {
  global platform flow cts
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cts(wire_layer)
}
