# ===========================================================================
# synth.tcl  gatesyn synthesis of the requester at the slow corner
# ===========================================================================

# Words are NAME=VALUE: out (folder), threads, flavours (Vt list), keep
# (units keeps each module apart, for the count by unit), effort (the
# mapping effort, default the tool's) and any parameter of the top in
# capitals. Run from the repository root.
array set setting {out build/synth threads 1 flavours {RVT LVT} keep none effort default}
set parameters {}
foreach word $argv {
  lassign [split $word =] name value
  if {[string is upper [string index $name 0]]} {
    lappend parameters $name=$value
  } else {
    set setting($name) $value
  }
}
set out_dir  $setting(out)
set flavours $setting(flavours)

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Cell libraries first, since the first file sets the units (ps, fF). The
# macros' typical-only views come last.
set libraries {}
foreach flavour $flavours {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty {*}$libraries

set lef_tags {RVT R LVT L SLVT SL}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get $lef_tags $flavour]_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ---------------------------------------------------------------------------
# Cells barred
# ---------------------------------------------------------------------------

# Every inferred flop must be DFFHQNx1, whose scan twin SDFHx1 the layout
# swaps in. The asynchronous flops and the clock gates stand only where the
# RTL instantiates them.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQNx2_*
  DFFHQNx3_*
  DFFHQx4_*
  DFFLQNx*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDFH*
  SDFL*
  ICG*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources [lsort [glob rtl/*.sv]]
set read_options {}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
read_rtl -top requester {*}$read_options $sources
if {$setting(keep) eq "units"} {
  set_keep_hierarchy -all -min_size 20
}

# Registers keep their names, so the sign-off's register-by-register
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $setting(threads)

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Instantiated clock gates stay even where their enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

file mkdir $out_dir
set effort {}
if {$setting(effort) ne "default"} {
  set effort [list -effort $setting(effort)]
}
if {$setting(keep) eq "units"} {
  synthesize {*}$effort
} else {
  synthesize {*}$effort -stages $out_dir/stages
}

write_netlist $out_dir/requester.v
if {$setting(keep) eq "units"} {
  report_cell_usage > $out_dir/cells.rpt
  exit 0
}
report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/cells.rpt
report_design_area       > $out_dir/area.rpt
report_estimate          > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check        > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv
