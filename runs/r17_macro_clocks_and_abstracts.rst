.. ===========================================================================
.. r17_macro_clocks_and_abstracts.rst  Macro clock sources and SRAM abstracts
.. ===========================================================================

==============================================
r17: macro clock sources and SRAM abstracts
==============================================

1. Runs
=======

r17 builds the RTL of commit 13553bc (the RTL last changed in d68406b) from
synthesis to the final GDS with the flow of commit 1e2baef. It fixes two
faults that the sign-off command found on r16's layout and one that stopped
the first attempt of r17 itself.

2. Causes and fixes
===================

2.1 Gated write clock on the tag-state RAM
-------------------------------------------

The clock stage hangs each scheduled SRAM clock pin on a node of the tree
through a chain of buffers. The nodes were every net that the walk from
core_clk reached, and that walk passes clock gates. In r16 the tag-state
RAM 0 write clock was hung on the output of a payload-compare clock gate:

.. code-block:: text

   FLOW: clock: pass 3, tag_state_write u_cpl_path.u_tag_state_ram_0.u_macro/wclk on _013072_, -3.4 ps from its target
   fail macros: 1 of 1464 macro inputs differ from the synthesised netlist: u_cpl_path.u_tag_state_ram_0.u_macro/wclk

The nodes of a pin are now taken from the buffer tree of the net that the
pin had before the tree was built, which stops at any gate or mux. The
clock and finish stages also trace every macro clock pin back through
buffers and stop when it does not reach the test mux of its own clock.
In r17 all 20 macro clock pins pass: 18 on core_clk and the two event
FIFO read clocks on trc_clk.

2.2 M4 markers at the register-file pins
-----------------------------------------

The GDS took each LEF macro's pins and supply stripes as drawn metal. The
``fakeregfile_128x64`` abstract puts each 24 nm pin 24 nm from the end of
a supply stripe, and a pin that no wire covers is 24 nm wide, so every
pin in a stripe's track broke M4.S.2 and every unconnected pin M4.W.5.
Every 128x64 register file has them, not only the two that the sampled
windows held. The kit has no layout for the SRAMs, so they are now
streamed as empty cells, which the GDS merge already allowed for them.
Run on the same window of r16's layout (x 155.4 to 165.1, y 48.5 to 58.3),
the deck gave:

========================== ================ ==============
Rule                       Abstracts drawn  Empty cells
========================== ================ ==============
M4.S.2                     32               0
M4.W.5                     6                0
========================== ================ ==============

The deck also ran on 82 windows of r17's GDS, along the pin edges of all
twelve macros and along the block's pins. None holds an M4.S.2 or M4.W.5
marker.

2.3 Stale global route markers
-------------------------------

The first attempt of r17 stopped on one overflowing gcell edge left by the
incremental route of the repaired nets. Routing all nets again cleared it,
but the router writes every marker that the database holds into the
congestion report, so the old marker was counted again. The markers are
now removed before the full route, which then reported 0 edges.

3. Figures
==========

The table below compares r16 with r17. The slacks are those of the
sign-off command at SS and FF over both modes. Every figure rests on the
typical-only SRAM views and is an estimate.

========================================= ================= =================
Figure                                    r16               r17
========================================= ================= =================
macro clock pins off their clock          1 of 20           0 of 20
M4.S.2 and M4.W.5 markers, sampled        96 and 32         0 and 0
setup WNS, functional, SS                 +37.1 ps          +70.6 ps
hold WNS, functional, FF                  n/r               +9.8 ps
hold WNS, shift, FF                       n/r               +3.5 ps
TNS, setup and hold                       0                 0
global route overflow                     0 edges           0 edges
router markers                            0                 0
hold buffers, share of cell area          4.95%             4.64%
SLVT share of instances                   2.7%              3.3%
core_clk registers at SS                  247.3 to 289.8    251.7 to 277.7
========================================= ================= =================

Every own check passed on r17 (floorplan, clock, hold buffers, threshold
voltage mix, distances).

4. Sign-off
===========

The sign-off command ran on r17 with ``--only
slack,electrical,clocks,equiv,rtl,drc,lvs,routing``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   11 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   figures: wire_length_um=4.7337e+05 period_ns=1 setup_slack_ns=0.070612 hold_slack_ns=0.003511

Its DRC ran on 52 of the 256 windows, and LVS and DRC took the SRAMs as
black boxes with their LEF pins.

5. Not checked or failed
========================

The sign-off command's electrical group failed on r17: 28 pins in both
modes over the 0.32 ns slew limit, the worst 0.40 ns at the inputs of the
inverters that the scan enable drives from one INVx1. The stages before
the ECO time the functional mode only, where scan_en is held at 0, so
their design repair never sees that net, and the ECO, which also times
shift mode, repairs setup and hold but not slew. The next run will add
the design repair to the ECO rounds. Sign-off's ir, power and antenna
groups are the central run's and were not run here.
