.. ===========================================================================
.. r18_scan_enable_slew.rst  Slew of the scan enable tree
.. ===========================================================================

==================================
r18: slew of the scan enable tree
==================================

1. Run
======

r18 builds commit 6e972fa from synthesis to the final GDS and the views,
from a copy that ``git archive`` made in ``build/r18_src``. The commit holds
the completion check fix of f253250 (the RTL last changed there) and the
scan output budgets of 92467e4 in ``constraints/func.sdc``.

2. Cause and fix
================

The sign-off command's electrical group failed on r17 in both modes:

.. code-block:: text

   fail slew/func/SS: 28 pins over; worst rebuffer49/A 0.4018 ns (at most 0.32), rebuffer69/A 0.4018 ns (at most 0.32)
   fail slew/shift/SS: 28 pins over; worst rebuffer49/A 0.4018 ns (at most 0.32), rebuffer69/A 0.4018 ns (at most 0.32)

The pins are the inputs of the inverters that one INVx1, ``rebuffer12``,
drives in the scan enable tree. The placement's design repair built that
tree with ``scan_en`` held by a case analysis, 0 in the functional mode
and 1 in shift mode. The timer computes no slew behind a constant pin, so
every later repair, the ECO's shift-mode scenes included, saw the tree as
clean. Timed again on r17's ECO database with the case taken off, the
router's timer gave 0.407 ns at ``rebuffer49/A`` and 57 pins over the limit,
the scan inputs of some flops among them.

All design repairs of the flow (placement, clock tree, global route) now
take the case off ``scan_en`` in every mode while they run and read the
SDCs again after it, so the tree is sized for its real load. The ECO
rounds run the same repair with both modes loaded before setup and hold.
In r18 the repairs found 152 slew violations over the whole design at
placement, 9 after the clock tree and 2 in the first ECO round. On r18's
ECO database with the case taken off, no pin is over its slew or
capacitance limit in either mode.

3. Figures
==========

The slacks are the sign-off command's, at SS for setup and FF for hold,
over the worst of each mode. Every figure rests on the typical-only SRAM
views and is an estimate.

========================================= ================= =================
Figure                                    r17               r18
========================================= ================= =================
slew, pins over 0.32 ns, func and shift   28 and 28         0 and 0
worst slew, SS                            0.4018 ns         0.2288 ns
setup WNS, functional, SS                 +70.6 ps          +61.6 ps
setup WNS, shift, SS                      n/r               +1366.5 ps
hold WNS, functional, FF                  +9.8 ps           +7.9 ps
hold WNS, shift, FF                       +3.5 ps           +5.3 ps
TNS, setup and hold                       0                 0
global route overflow                     0 edges           0 edges
router markers                            0                 0
hold buffers, share of cell area          4.64%             4.88%
SLVT share of instances                   3.3%              3.4%
core_clk registers at SS                  251.7 to 277.7    253.2 to 284.5
cell and macro area, share of the core    13347 um2, 57%    13477 um2, 58%
========================================= ================= =================

The sign-off command also timed r18 at TT. Its slacks in ps by mode and
corner:

======== ========== ========== ========== ========== ========== ==========
Mode     setup SS   setup TT   setup FF   hold SS    hold TT    hold FF
======== ========== ========== ========== ========== ========== ==========
func     +61.6      +204.5     +268.3     +34.7      +16.9      +7.9
shift    +1366.5    +1538.6    +1632.3    +34.7      +19.2      +5.3
======== ========== ========== ========== ========== ========== ==========

The shift mode's setup figure is that of the outputs, the nearest of its
checks; the setup of its registers has 4.9 ns to spare at SS.

All five own checks passed on r18 (floorplan, clock, hold buffers,
threshold voltage mix, distances).

4. Sign-off
===========

The sign-off command ran twice on r18: with ``--only electrical,slack``
into ``build/pnr/signoff_eco_01`` and with ``--only
slack,electrical,clocks`` into ``build/pnr/signoff_final_quick``. The
first gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=1 setup_slack_ns=0.061579 hold_slack_ns=0.005343

The worst slew is now 0.2288 ns at ``rebuffer566/A`` at SS in both modes,
and the worst load 9.13 fF of 23.04.

The second gave the same slacks and electrical items, and:

.. code-block:: text

   PASS  clocks       16 of 16 items passed

5. Not checked
==============

Only the sign-off command's slack, electrical and clocks groups ran on
r18; its DRC, LVS, routing, equivalence and the central groups were left
to the full sign-off that follows.
