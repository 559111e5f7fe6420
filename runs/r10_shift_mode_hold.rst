.. ===========================================================================
.. r10_shift_mode_hold.rst  Hold in the scan shift mode
.. ===========================================================================

=========================================
r10: hold in the scan shift mode
=========================================

1. Finding
==========

Until r09 the flow timed the functional mode alone. Timed with
``constraints/shift.sdc`` on r08's final layout, the scan shift mode missed
hold at both corners:

.. code-block:: text

   shift_slow  hold -86.8   u_reset_sync_trc.u_stage1/SETN  removal against scan_clk
   shift_fast  hold -68.1   s_axil_rdata[10] (output)

2. Cause and fix
================

In shift mode scan_clk drives all three trees through the test clock
muxes, and every port is timed against it with a minimum delay of 0. The
ports' paths and the reset inputs of the synchronizers had never been
repaired for that clock. The flow's stages now time scenes of both modes
at SS and FF, and the ECO repairs hold in all four; it does so after
routing, where the scan clock's wires from the west edge to the three
muxes are known. A first try that also repaired shift mode at the clock
tree stage ran out of hold buffers (9,763 inserted, -339 ps left), and one
in the ECO left -371 ps at the completion inputs: the scenes had been
defined after the SDCs, so the shift ports' budgets were not taken from
the mean clock arrival. The scenes now come before each mode's SDC, and
the ECO repairs hold in each of its two rounds.

========================================= =========== ===========
Worst slack, ps                           r09         r10
========================================= =========== ===========
setup, functional, SS                     +41.4       +34.9
hold, functional, FF                      +9.0        +11.0
hold, shift, SS                           -86.8       +31.6
hold, shift, FF                           -68.1       +9.5
hold buffers, share of cell area          3.4%        5.3%
core_clk skew among registers at SS       37.3        52.3
========================================= =========== ===========

3. Not checked
==============

These are the router's slacks on its own extraction, read once for both
corners; sign-off's slack check was not run on r10, whose netlist is a
patched copy of the RTL.
