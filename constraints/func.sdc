# ===========================================================================
# func.sdc  Functional mode constraints of the requester
# ===========================================================================

# Times in ps, capacitance in fF.
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The core period is release 1.0's unless a speed grade sets
# CORE_CLK_PERIOD_PS (833 for the 1.2 GHz grade). cfg_clk is core_clk divided
# by two; trc_clk belongs to the trace memory controller and keeps its period.
set core_period 1000
if {[info exists ::env(CORE_CLK_PERIOD_PS)]} {
  set core_period $::env(CORE_CLK_PERIOD_PS)
}
set cfg_period [expr {2 * $core_period}]

create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  -waveform [list 0 $core_period] [get_ports cfg_clk]
create_clock -name trc_clk  -period 1250 -waveform {0 625}  [get_ports trc_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8  [get_clocks cfg_clk]
set_clock_uncertainty -setup 35 [get_clocks trc_clk]
set_clock_uncertainty -hold  8  [get_clocks trc_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds the test clock select and the scan enable low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low selects the functional data pin of every scan flop.
set_case_analysis 0 [get_ports scan_en]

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
# core_clk: request, credit and completion ports
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

set request_outputs [get_ports {rq_valid rq_sop rq_eop rq_hdr[*] rq_data[*] rq_dw_en[*] rq_credit_init}]
set request_inputs  [get_ports {rq_ready rq_credit_ph[*] rq_credit_pd[*] rq_credit_nph[*] rq_credit_npd[*]
                                rq_credit_init_ack}]
set completion      [get_ports {rc_valid rc_sop rc_eop rc_hdr[*] rc_data[*] rc_dw_en[*]}]

set_input_delay  {*}$core_outside -max 450 $request_inputs
set_input_delay  {*}$core_outside -min 30  $request_inputs
set_input_delay  {*}$core_outside -max 450 $completion
set_input_delay  {*}$core_outside -min 30  $completion
set_output_delay {*}$core_outside -max 400 $request_outputs
set_output_delay {*}$core_outside -min -20 $request_outputs

# ---------------------------------------------------------------------------
# cfg_clk: AXI4-Lite slave
# ---------------------------------------------------------------------------

set cfg_outside [at_mean_arrival cfg_clk]

set axil_inputs  [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_awprot[*] s_axil_wvalid s_axil_wdata[*]
                             s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_arprot[*]
                             s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]

set_input_delay  {*}$cfg_outside -max 1000 $axil_inputs
set_input_delay  {*}$cfg_outside -min 0    $axil_inputs
set_output_delay {*}$cfg_outside -max 1000 $axil_outputs
set_output_delay {*}$cfg_outside -min 0    $axil_outputs

# ---------------------------------------------------------------------------
# trc_clk: event stream
# ---------------------------------------------------------------------------

set trc_outside [at_mean_arrival trc_clk]

set event_inputs  [get_ports ev_ready]
set event_outputs [get_ports {ev_valid ev_data[*]}]

set_input_delay  {*}$trc_outside -max 560 $event_inputs
set_input_delay  {*}$trc_outside -min 0   $event_inputs
set_output_delay {*}$trc_outside -max 560 $event_outputs
set_output_delay {*}$trc_outside -min 0   $event_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

set reset_inputs [get_ports {core_rst_n cfg_rst_n trc_rst_n}]
set reset_sets   [get_pins {u_reset_sync_*.u_stage*/SETN}]

# The reset inputs are asserted asynchronously and reach only the set pins of
# the reset synchronizers. A bound replaces recovery, and removal is not
# checked because the second stage releases the reset on the domain's clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs -to $reset_sets
set_false_path -hold -from $reset_inputs -to $reset_sets

# ---------------------------------------------------------------------------
# Crossings between trc_clk and core_clk
# ---------------------------------------------------------------------------

set fifo u_cpl_path.u_event_fifo

set write_gray_sync  [get_pins $fifo.g_sync_write_gray*.u_sync.stage1*/D]
set read_gray_sync   [get_pins $fifo.g_sync_read_gray*.u_sync.stage1*/D]
set core_reset_sync  [get_pins $fifo.u_sync_core_reset.stage1*/D]
set trace_reset_sync [get_pins $fifo.u_sync_trace_reset.stage1*/D]

# Gray pointers of the event FIFO enter two-stage synchronizers. The bound
# keeps the bits of one pointer within a fraction of the faster period of
# each other, so no more than one bit changes within a sampling window.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $write_gray_sync
set_false_path -hold -from [get_clocks core_clk] -to $write_gray_sync
set_max_delay 800 -ignore_clock_latency -from [get_clocks trc_clk] -to $read_gray_sync
set_false_path -hold -from [get_clocks trc_clk] -to $read_gray_sync

# Each side of the event FIFO learns the other domain's reset through a
# two-stage synchronizer, for assertion and release. One bit crosses, so the
# same bound serves to keep its delay short and known.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to $core_reset_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_reset_sync
set_max_delay 800 -ignore_clock_latency -from [get_clocks trc_clk] -to $trace_reset_sync
set_false_path -hold -from [get_clocks trc_clk] -to $trace_reset_sync

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Scan ports are timed in shift mode. Here each is timed on its chain's clock
# (chains 0 to 13 in core_clk, 14 in cfg_clk, 15 in trc_clk). The chain
# outputs follow each chain's last flop and get half a core period outside.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                               scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

set_input_delay  {*}$core_outside 0 $core_scan_in
set_input_delay  {*}$cfg_outside  0 [get_ports {scan_in[14]}]
set_input_delay  {*}$trc_outside  0 [get_ports {scan_in[15]}]
set scan_out_budget [expr {$core_period / 2.0}]
set_output_delay {*}$core_outside -max $scan_out_budget $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out
set_output_delay {*}$cfg_outside  -max $scan_out_budget [get_ports {scan_out[14]}]
set_output_delay {*}$cfg_outside  -min 0   [get_ports {scan_out[14]}]
set_output_delay {*}$trc_outside  -max $scan_out_budget [get_ports {scan_out[15]}]
set_output_delay {*}$trc_outside  -min 0   [get_ports {scan_out[15]}]

# With scan_en held low no scan flop samples its scan input, so the paths from
# the scan inputs carry no data in this mode. The equivalence proof of the
# placed netlist, with scan_en held low, shows that they reach nothing.
set_false_path -from [get_ports {scan_in[*]}]
