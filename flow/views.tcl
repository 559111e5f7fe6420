# ===========================================================================
# views.tcl  Hand-off LEF and Liberty of the routed block
# ===========================================================================

# One session for each corner and mode, since a session with several
# corners gives every view the slow clock-to-output. The SDC is the mode's
# own less its set_driving_cell lines, which would count the clock port's
# driver into every arc. A session given VIEW_LEF alone writes the abstract.

source [file join [file dirname [info script]] load.tcl]

if {[info exists ::env(VIEW_LIBERTY)]} {
  set corner $::env(VIEW_CORNER)
  if {$corner ni {slow fast}} {
    error "unknown corner $corner"
  }
  read_corner_libraries [list $corner]
}
read_db $pnr_dir/7_final.odb

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

if {[info exists ::env(VIEW_LIBERTY)]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)

  set library [file rootname [file tail $::env(VIEW_LIBERTY)]]
  write_timing_model -library_name $library $::env(VIEW_LIBERTY).part
  file rename -force $::env(VIEW_LIBERTY).part $::env(VIEW_LIBERTY)
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every used layer is blocked over the whole die; scripts/abstract_lef.py
# then opens the pins' access.
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
