# ===========================================================================
# eco4_patch.tcl  ECO 4 connections onto the spare cells of e3
# ===========================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

# Register names keep their bus brackets escaped in the database.
proc find_instance {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {[is_null $inst]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {[is_null $inst]} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_create_net {name} {
  set block [ord::get_db_block]
  if {![is_null [$block findNet $name]]} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Every move is written down with the pin's old net, for the wiring cuts.
set ::moves {}
proc eco_reconnect {name pin net_name} {
  set block [ord::get_db_block]
  set inst [find_instance $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {[is_null $iterm] || [is_null $net]} {
    error "eco: no pin $name/$pin or net $net_name"
  }
  set old [$iterm getNet]
  set old_name [expr {[is_null $old] ? "" : [$old getName]}]
  if {$old_name eq $net_name} {
    error "eco: $name/$pin is on $net_name already"
  }
  if {$old_name ne ""} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::moves [list [$inst getName] $pin $old_name $net_name]
}

source $::env(ECO_PATCH)

set cells_before [llength [$block getInsts]]
set file [open $pnr_dir/moves.csv w]
puts $file "instance,pin,old_net,new_net"
foreach move $::moves {
  puts $file [join $move ,]
}
close $file
stage_log "eco: [llength $::moves] pins moved, $cells_before instances, none added"

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

write_def $pnr_dir/5_patch.def
write_stage 5_patch
