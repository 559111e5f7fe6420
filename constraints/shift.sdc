# ===========================================================================
# shift.sdc  Scan shift mode constraints of the requester
# ===========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]

set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Test mode selects scan_clk for every register through the clock muxes.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# scan_clk: every port
# ---------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]

# The functional clock ports are cut off by test_mode and carry no data.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_clk cfg_clk trc_clk}} {
    lappend data_inputs $port
  }
}

set_input_delay  {*}$scan_outside -max 4000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]
