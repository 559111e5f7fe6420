.. ===========================================================================
.. r13_committed_design.rst  The committed design from netlist to GDS
.. ===========================================================================

=========================================
r11 to r16: the committed design
=========================================

1. Runs
=======

From r11 on the committed RTL builds each descriptor wrapper from two
upright ``fakeram_256x64``, as record r03 proposed, and the flow runs from
the synthesized netlist to the final database, DEF, netlist, parasitics,
GDS and views without a router marker.

r11 left the AXI4-Lite handshake pins in name order across 112 um, so one
register that two valid inputs reach through a gate stood 118 um from one
of them, and hold buffers took 6.4% of the cell area. r12 places each
interface's handshake and control pins together ahead of its buses, which
brought the buffers to 4.9% and every port register within its limit.
r13 delays the trc_clk tree at its root to the core_clk insertion delay,
as cfg_clk already was: trc_clk is asynchronous in the functional mode, but
in scan shift all three trees run on scan_clk.

2. Figures
==========

The table below gives r13's figures: slacks from the router's extraction
with both corners, and the own checks on the final database.

========================================= ======================= ============
Figure                                    r13                     Limit
========================================= ======================= ============
setup WNS, functional, SS                 +70.9 ps                0
hold WNS, functional, FF                  +7.6 ps                 0
hold WNS, shift, SS and FF                +34.6, +8.0 ps          0
core_clk insertion delay at SS            248.3 to 286.2 ps       350 ps
core_clk skew at SS                       38.0 ps                 80 ps
skew schedule, worst group error          SS 2.8 ps, FF 11.0 ps   15 ps
hold buffers, share of cell area          5.16%                   8%
SLVT share of instances                   3.1%                    25%
global route overflow                     0 edges                 0
router markers                            0                       0
starting utilization                      53.4%                   53 +/- 1%
========================================= ======================= ============

r14 repeats r13 on the RTL as it stood later, with the schedule's FF values
taken from r13: setup +44.9 ps at SS, hold +7.0 ps at FF in the functional
mode and +6.6 ps in shift, hold buffers at 4.88% of the cell area, every
group within 5.6 ps of its offset at both corners, and the router's static
drop at 0.78% on VDD and 0.87% on VSS. Every own check passes.

r15 builds the same flow from an empty folder, on the RTL of its day:
setup +91.4 ps at SS, hold +9.0 ps at FF in the functional mode and +6.5
ps in shift, hold buffers at 4.39%, core_clk registers at 252.4 to 293.7
ps with 41.3 ps of skew, SLVT at 3.2%, no overflow and no router marker.
Its incremental global route had first left one gcell edge over capacity,
which the stage now clears by routing all nets again.

3. Sign-off
===========

r16 runs the same flow on the RTL of its day. The sign-off command, with
``--only slack,electrical`` and then ``--only
placement,macros,grid,routing,clocks``, passed every item it ran:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=1 setup_slack_ns=0.037074 hold_slack_ns=0.005299
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed

Its slack of 37.1 ps for setup and 5.3 ps for hold is the worst over both
modes and corners; the router's own extraction gave 28.7 ps and 8.3 ps.
The own checks passed on r16 with hold buffers at 4.95%, SLVT at 2.7% and
the core_clk registers at 247.3 to 289.8 ps with 42.4 ps of skew.

4. Not checked
==============

Sign-off's ir, power, antenna, drc and lvs checks were not run here, since
they are the central run's, and r13 to r15 were not run through sign-off.
The SRAM views are typical only, so every timing figure is an estimate.
