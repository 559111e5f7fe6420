# ===========================================================================
# settings.tcl  Layout settings of the requester, by stage
# ===========================================================================

# Each value stands on one line: make hashes the lines of a stage's array
# (flow, floorplan, place, cts, route, eco, finish) to decide what to redo.

# ---------------------------------------------------------------------------
# Every stage
# ---------------------------------------------------------------------------

set flow(design)            requester
set flow(vts)               {R L SL}
set flow(cell_libraries)    {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set flow(macros)            {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set flow(site)              asap7sc7p5t
set flow(signal_layers)     M2-M7
set flow(dont_use)          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* DFFASRHQN*}
set flow(scan_flop)         SDFHx1
set flow(scan_enable_port)  scan_en
set flow(slew_margin)       20
set flow(cap_margin)        20
set flow(chain_delay_buffer) BUFx2_ASAP7_75t_SL
set flow(chain_buffers)     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# test_mode, which both modes hold low, reaches the clock mux selects and
# the reset synchronizers' bypass across the strip: the repairs size its
# tree as they do scan_en's (run g01 had 0.36 ns of slew at the cfg_clk mux).
set flow(repair_case_ports)  {scan_en test_mode}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

set floorplan(die_width)            310.8
set floorplan(die_height)           77.7
set floorplan(core_margin)          1.0
set floorplan(target_utilization)   53.0
set floorplan(utilization_window)   1.0
set floorplan(min_channel)          14.0
set floorplan(macro_row)            {descriptor fakeram_256x64 *desc_ram* pairs tag_table fakeregfile_128x64 *tag_table_ram* pairs tag_state fakeregfile_128x64 *tag_state_ram* pairs event_fifo fakeregfile_64x64 *event_fifo_ram* pairs}
set floorplan(tap_cell)             TAPCELL_ASAP7_75t_R
set floorplan(tap_distance)         25.0
set floorplan(tap_reach)            28.0
set floorplan(macro_halo)           0.5
set floorplan(macro_gap)            0.2
set floorplan(pin_depth)            0.4
set floorplan(pin_layer_vertical)   M5
set floorplan(pin_layer_horizontal) M4
set floorplan(rq_span)              {60.0 170.0}
set floorplan(rc_span)              {180.0 280.0}
set floorplan(clock_pin_window)     4.0
set floorplan(axil_span)            {8.0 120.0}
set floorplan(event_span)           {272.0 308.0}
set floorplan(scan_span)            {4.0 54.0}

# power grid: width, pitch and offset in microns
set floorplan(pdn_m5)               {0.120 5.40 2.00}
set floorplan(pdn_m6)               {0.288 5.40 2.70}
set floorplan(pdn_m7)               {0.544 10.80 4.00}
set floorplan(pdn_upright_m5)       {0.120 2.40 1.20}
set floorplan(pdn_turned_m6)        {0.288 2.88 1.44}
set floorplan(pdn_m6_m7_cut_pitch)  {0.34 0.08}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set place(density)                  0.62
set place(port_buffer)              BUFx4_ASAP7_75t_R
set place(port_register_inset)      1.5
set place(port_register_fanout)     4
set place(port_register_exceptions) {scan_* test_mode *_clk *_rst_n rq_ready ev_ready}
set place(scan_chains_core)         14
set place(sync_first_stage)         {*sync*stage1* *sync*_meta*}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

set cts(buffers)                    {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts(root_buffer)                BUFx24_ASAP7_75t_SL
set cts(wire_layer)                 M5
set cts(max_skew)                   40
set cts(balance_buffer)             BUFx4_ASAP7_75t_SL
set cts(balance_tolerance)          5
set cts(macro_buffer)               BUFx16f_ASAP7_75t_SL
set cts(macro_buffer_delay)         22
set cts(hang_repeater_distance)     60
set cts(wire_delay_per_um)          0.10
set cts(hang_trials)                8
set cts(hang_passes)                3
set cts(trim_buffers)               {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
set cts(offset_tolerance)           4
set cts(setup_margin)               10
set cts(hold_margin)                10
set cts(hold_buffer_percent)        20

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

set route(layer_adjustment)         {M2 0.30 M3 0.20 M4 0.15 M5 0.10 M6 0.10 M7 0.10}
set route(setup_margin)             5
set route(hold_margin)              5
set route(hold_buffer_percent)      20
set route(offset_tolerance)         4
set route(detail_iterations)        64
set route(max_overflow)             0

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

set eco(offset_tolerance)           5
set eco(rounds)                     2
set eco(setup_margin)               0
set eco(hold_margin)                2
set eco(hold_buffer_percent)        10

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

set finish(fill_cells)              {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set finish(physical_cells)          {TAPCELL_* FILLER* DECAP*}
