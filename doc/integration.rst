.. ===========================================================================
.. integration.rst  Integration notes for the chip team
.. ===========================================================================

==========================================
Cranbrook-REQ requester: integration notes
==========================================

1. Block
========

The requester is a hard block of 310.8 x 77.7 um in ASAP7, one for each of
the chip's two link ports. It stands in the strip between the PCIe
controller to the south and the trace memory controller to the north, and
uses metal up to M7. It holds twelve SRAM macros of the kit: four
``fakeram_256x64`` for the descriptor memory, six ``fakeregfile_128x64``
and two ``fakeregfile_64x64``. Its function, ports, registers and formats
are given in the interface specification, and its design in the design
specification.

2. Instantiation
================

The top module is ``requester``. Its one parameter, ``THREADS``, is 4 in the
hardened block and must not be overridden. Both link ports use the same
views, and the block is placed in R0 or MY, which keep the controller
interfaces on the south edge.

For RTL simulation of the chip, the block's sources are ``rtl/*.sv`` with the
behavioural macro models ``model/*.sv``, one for each of the three macro
types. The descriptor wrapper ``ram_256x128`` keeps the ports of a 256x128
RAM and holds two ``fakeram_256x64``, so a chip-level memory list or test
plan must name the 256x64 macro, not the 256x128 of the statement of work
(design specification, section 6). The reset synchronizers instantiate
ASAP7 cells, so the kit's cell models must be compiled as well.

The ports are connected as listed below.

======================================= =============================================
Ports                                   Connect to
======================================= =============================================
``core_clk``, ``core_rst_n``            controller user clock and its reset
``rq_*``, ``rq_credit_*``               controller request interface, credit
                                        returns and the credit initialization
                                        handshake (interface, section 2.4)
``rc_*``                                controller completion interface
``s_axil_*``, ``cfg_clk``,              configuration bus, on the clock of section 3
``cfg_rst_n``
``ev_*``, ``trc_clk``, ``trc_rst_n``    trace memory controller
``scan_clk``, ``test_mode``,            chip test controller; ``test_mode`` and
``scan_en``, ``scan_in[15:0]``,         ``scan_en`` low in functional operation
``scan_out[15:0]``
``VDD``, ``VSS``                        the block's M7 straps (section 7)
======================================= =============================================

3. Clocks
=========

The block needs the clocks listed below at its pins.

=========== ========= ===========================================================
Clock       Frequency Requirement at the block's pins
=========== ========= ===========================================================
core_clk    1.0 GHz   controller user clock
cfg_clk     500 MHz   core_clk divided by two from the same PLL, rising edges
                      aligned with core_clk at the block's pins
trc_clk     800 MHz   trace memory controller clock, asynchronous to both
scan_clk    100 MHz   shift only
=========== ========= ===========================================================

Paths between core_clk and cfg_clk are timed inside the block, and its
cfg_clk tree is delayed at its root to the insertion delay of core_clk.
The chip must therefore bring both clocks to the block's pins with their
rising edges aligned, and count any skew between the two pins against the
block's timing. ``test_mode`` is static. When it is high, every register in
the block runs on ``scan_clk`` through all three trees, so the trc_clk tree
is balanced to core_clk in the same way, although trc_clk is asynchronous
in the functional mode.

4. Resets
=========

Each reset is active low and may be asserted at any time without regard to
its clock. The block releases it through its own two-stage synchronizer, so
the chip needs no synchronizer of its own. Each reset must be held low for
at least 40 ns, and the three resets need no order. A reset of one domain
alone leaves the others running, as given in the interface specification
(section 11). Each port accepts transfers again at most 8 cycles of its own
clock after its reset input rises.

After a core reset the block sends no request until the controller has
answered the credit initialization handshake (interface, section 2.4). All
tags then stay quarantined for one timeout period, so reads wait while
posted writes go on. At power-up, software can end that quarantine early
as section 6.5 of the interface describes.

5. Pins
=======

The pins are placed by interface on three edges, as listed below. The pins
are 24 nm wide and 0.4 um deep, on the routing tracks. Each interface
places its handshake and control pins first, together, and then its buses.
The flow writes the full pin order, with each pin's edge, layer and centre,
to ``requester.pins.csv``, which is handed off with the views (section 8).

========================================= ====== ======= ======================
Ports                                     Edge   Layer   Span from west (um)
========================================= ====== ======= ======================
``core_clk``, ``core_rst_n``              south  M5      155.4, 156.4
``rq_*``                                  south  M5      60 to 170, clear of
                                                         the clock pins
``rc_*``                                  south  M5      180 to 280
``s_axil_*``                              north  M5      8 to 120
``cfg_clk``, ``cfg_rst_n``                north  M5      122, 123
``trc_clk``, ``trc_rst_n``                north  M5      269, 270
``ev_*``                                  north  M5      272 to 308
``scan_clk``, ``test_mode``, ``scan_en``, west   M4      4 to 54 from the
``scan_in``, ``scan_out``                                south edge
========================================= ====== ======= ======================

The east edge has no pins. The abstract view blocks M1 to M7 over the whole
block, so the chip routes over it on M8 and M9 only.

6. Timing at the boundary
=========================

6.1 Budgets
-----------

The port budgets are given below. Each is measured from the block's mean
clock arrival at its registers, so the chip must clock the controller and
the trace memory controller in step with that arrival, which the Liberty
views include. An input budget is the time after the clock edge in which
the chip's side may deliver the input, and its minimum is the earliest
that the input may change. An output budget is the time that the chip's
side needs before the next edge, and its minimum is the hold that the
chip's receiving register may require beyond its own wire.

=================================== ========= ============ =========== =======
Interface                           Clock     Max          Min         Mode
=================================== ========= ============ =========== =======
``rc_*`` in                         core_clk  450 ps       30 ps       func
``rq_ready``, ``rq_credit_*`` in    core_clk  450 ps       30 ps       func
``rq_*`` out                        core_clk  400 ps       -20 ps      func
``s_axil_*`` in and out             cfg_clk   1.0 ns       0 ps        func
``ev_ready`` in, ``ev_*`` out       trc_clk   560 ps       0 ps        func
``scan_out[*]`` out                 its chain 0 ps         0 ps        func
                                    clock
every port                          scan_clk  4.0 ns       0 ps        shift
=================================== ========= ============ =========== =======

Every input is taken to be driven by a BUFx4_ASAP7_75t_R, and every output
to drive 4 fF. A stronger load or a weaker driver must be checked against
the Liberty views. ``rq_ready`` and ``ev_ready`` drive their output stage's
advance directly, to some 400 register enables in an estimated 500 ps, so
they use most of what their 450 ps and 560 ps budgets leave and have no
margin for a later arrival.

In func mode ``scan_in`` is not timed, because ``scan_en`` is low and no
flop samples it. Each ``scan_out`` follows the last flop of its chain in
every mode, so it keeps a nominal output delay on that chain's clock:
core_clk for chains 0 to 13, cfg_clk for chain 14 and trc_clk for chain 15.

6.2 Clock uncertainty
---------------------

The block is closed with the setup uncertainties of 30 ps on core_clk,
60 ps on cfg_clk, 35 ps on trc_clk and 100 ps on scan_clk, 8 ps of hold
uncertainty on each, and 5 % OCV. Jitter and skew beyond these must be
budgeted by the chip.

7. Power
========

7.1 Supply pins
---------------

The block's supply pins are its vertical M7 straps, 0.544 um wide, which
run across the whole block. The straps of each net repeat every 10.8 um, and
VDD and VSS alternate. The chip grid must connect to every strap, from M8.

7.2 IR-drop share
-----------------

The block holds its static IR drop within 3 % of the supply on each rail,
measured from its M7 pins. The analysis counts 3 mW for each of the four
256x64 macros, half of the 6 mW given for the planned 256x128, 3 mW for
each 128x64 and 2 mW for each 64x64, 34 mW in all, with the standard cells
at the activity of the sustained workload run. The drop of
the chip's grid from its bumps to these pins adds to the block's, so the
chip's own IR-drop limit must leave the block its 3 % and keep the rest for
the grid above it.

8. Views
========

The views listed below are handed off, built by ``make`` from a clean
checkout.

=============================== ====================================================
View                            Contents
=============================== ====================================================
GDS                             routed block with the cells' layouts
LEF                             abstract with pins, supply straps and obstructions
Liberty, SS and FF              timing models of the routed block at both corners
Netlist                         routed Verilog netlist with scan chains
SPEF, SS and FF                 extracted parasitics at both corners
SDC                             ``constraints/func.sdc`` and ``constraints/shift.sdc``,
                                with the skew schedule ``constraints/skew_schedule.csv``
Pin order                       ``requester.pins.csv``, written by the floorplan
=============================== ====================================================

9. Estimates and open items
===========================

The following figures are estimates, and the chip's margins should allow
for them.

* The macros' Liberty views are typical only. Timing through them carries a
  10 % derate at both corners, so the block's internal closure and its
  Liberty views rest on that derate. The port arcs do not pass through a
  macro, because every port has a register behind it.
* The macro power figures of section 7.2 are given, not measured, and the
  IR drop rests on them. The sign-off IR-drop check has not been run on a
  layout of the committed design. The router's own analysis of run r14,
  without the macros' power, gave 0.78 % on VDD and 0.87 % on VSS.
* The skew offsets at FF were measured on the extracted layouts of runs
  r13 and r14 and are applied as expected values.

The latest layout of the committed design, run r16, holds 54,297 standard
cells without taps and fillers, and with the macros they take 57 % of the
core. It passed the sign-off slack check with 37.1 ps of setup and 5.3 ps
of hold slack over both modes and both corners, with hold repaired in the
shift mode as well, and the electrical, placement, macros, grid, routing
and clocks checks. Its power, antenna, DRC and LVS checks have not been
run.

Until the block is signed off, its open items stand in
``signoff/pending``, and views built before then serve floorplanning only.
Every testbench run passes. The one open item is the mutant run, which
catches 25 of 30 mutants against the 26 it must catch.
