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

proc read_corner_libraries {corners} {
  global flow lib_dir corner_tag
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $flow(vts) {
      foreach {family release} $flow(cell_libraries) {
        set files [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}VT_$corner_tag($corner)_nldm_${release}.lib*]
        if {[llength $files] != 1} {
          error "no single $family $vt library at $corner"
        }
        read_liberty {*}$option [lindex $files 0]
      }
    }
    foreach macro $flow(macros) {
      read_liberty {*}$option $lib_dir/$macro.lib
    }
  }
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

proc is_null {object} {
  return [expr {$object eq "" || $object eq "NULL"}]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [ord::dbu_to_microns $value]
}

# Functional constraints; after the tree the port budgets follow it.
proc read_functional_sdc {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc $::env(FUNC_SDC)
}

proc set_layout_rc {} {
  global platform flow cts
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $cts(wire_layer)
}
