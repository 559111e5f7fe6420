.. ===========================================================================
.. r07_clock_tree_and_schedule.rst  Clock tree and SRAM skew schedule
.. ===========================================================================

=========================================
r07, r08: clock tree and skew schedule
=========================================

1. Insertion delay
==================

With the tree in LVT buffers from BUFx4 to BUFx12, the core_clk registers
of the first netlist (8 threads) arrived at 316 to 348 ps at SS after the
tree stage, against the specification's 350 ps. The deepest path ran
through six levels of BUFx12 and BUFx6f at 40 to 57 ps each, behind the
test clock mux:

.. code-block:: text

   clknet_0__015392_        BUFx12_ASAP7_75t_L  fanout  5 arrival  93.6
   clknet_2_1_0__015392_    BUFx12_ASAP7_75t_L  fanout  6 arrival 138.2
   clknet_4_7_0__015392_    BUFx12_ASAP7_75t_L  fanout  6 arrival 239.6
   clknet_leaf_221__015392_ BUFx12_ASAP7_75t_L  fanout 47 arrival 326.7

The tree is now built of SLVT buffers from BUFx8 to BUFx24, a few hundred
cells against a share of 25% that the whole design may take.

======================================= =========== ===========
core_clk registers at SS, ps            LVT tree    SLVT tree
======================================= =========== ===========
mean insertion delay                    326.5       279.7
latest register                         347.5       299.0
skew among the registers                31.3        29.9
======================================= =========== ===========

2. Schedule after routing
=========================

Each scheduled SRAM clock pin hangs on a node of the register tree through
its own chain of repeaters, aimed at its offset with the placement's wire
estimates. Routed, the chains run on the upper layers and came early: after
global routing in r07 the descriptor and tag-state read clocks were 45 ps
earlier than their offsets. Global routing and the ECO now trim each pin
again, sizing its chain buffers or adding one, and the ECO does so in two
rounds around its incremental route. The first trim stopped at the first
buffer size that did not help, which left pins up to 20 ps early; it now
tries every size, since a BUFx12f on a long wire was faster than the
BUFx16f it replaced.

At FF the chains, mostly wire, keep their delay while the register tree's
falls to about 0.65 of its SS value, so early offsets shrink less than the
tree and nominal ones turn late. The schedule's FF values were set from
r07's estimates on that account. The table below gives r08's groups after
routing, from extracted parasitics, against the schedule.

================== ======= ======= ======= =======
Group              SS      plan    FF      plan
================== ======= ======= ======= =======
descriptor_read    -61.5   -60     -36.3   -45
tag_table_read     -60.7   -60     -35.6   -42
tag_table_write    +0.3    0       +2.4    +10
tag_state_read     -63.3   -60     -45.2   -40
tag_state_write    -1.4    0       +4.3    +12
event_fifo_write   +1.9    0       +1.6    +8
================== ======= ======= ======= =======

All lie within the 15 ps that the specification allows. The core_clk
registers arrive at 250.6 to 287.9 ps at SS (mean 266.3 ps, skew 37.3 ps),
and cfg_clk is delayed at its root by six buffers to the same mean. Hold
buffers take 276 um2, 3.4% of the standard-cell area, against 8%.

3. Not checked
==============

r07's figures rest on global-route estimates, since its layout could not
be extracted (record r03). The FF values of the schedule rest on r07 and
should be set again from the first extracted layout of the committed
design. Clock-pin slew is not measured by an own check, since the
functional SDC sets no set_max_transition on clock paths.
