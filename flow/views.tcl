# ===========================================================================
# views.tcl  Hand-off LEF and Liberty of the routed block
# ===========================================================================

# One session for each corner, since a session with several corners gives
# every view the slow clock-to-output. The SDC is the functional one less
# its set_driving_cell lines, which would count the clock port's driver into
# every arc.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
read_corner_libraries [list $corner]
read_db $pnr_dir/7_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $pnr_dir/final_$corner.spef

file mkdir $pnr_dir/views
set tag [dict get {slow ss fast ff} $corner]
write_timing_model -library_name $flow(design)_$tag $pnr_dir/views/$flow(design)_$tag.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $pnr_dir/views/$flow(design).lef
}
