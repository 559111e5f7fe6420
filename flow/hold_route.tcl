# ===========================================================================
# hold_route.tcl  Scratch route of listed nets, all other wires held
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

# The hold DEF makes every net but those to route special, with its wiring
# as special shapes. It is read from DEF, since routing on a database read
# from an .odb with such nets crashes the router.
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set stage $::env(HOLD_STAGE)

set file [open $::env(ROUTE_NETS)]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {[is_null $net] || [$net isSpecial]} {
    error "route: $name is not a regular net of the hold DEF"
  }
  lappend nets $net
}
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
if {$regular != [llength $nets]} {
  error "route: $regular regular nets in the hold DEF for [llength $nets] to route"
}
stage_log "route: [llength $nets] nets on $::env(ROUTE_LAYERS), every other net held"

# ---------------------------------------------------------------------------
# Route
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(ROUTE_LAYERS)
global_route -verbose
detailed_route \
  -output_drc      $pnr_dir/${stage}_drc.rpt \
  -droute_end_iter $route(detail_iterations) \
  -verbose         1

set unrouted {}
foreach net $nets {
  if {[is_null [$net getWire]]} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "route: [llength $unrouted] nets left without wiring, such as [lindex $unrouted 0]"
}

write_def $pnr_dir/$stage.def
write_stage $stage
