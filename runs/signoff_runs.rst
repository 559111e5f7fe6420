.. ===========================================================================
.. signoff_runs.rst  Whole sign-off runs of the requester
.. ===========================================================================

============================================
Cranbrook-REQ requester: whole sign-off runs
============================================

1. First run, layout r15
========================

The first whole run took 15 minutes on the layout of r15 and failed nine
checks. Its causes and fixes are listed below.

================== ========================================== =============================================
Check              Finding                                    Fix
================== ========================================== =============================================
structure          16 constant outputs, 48 unread inputs      listed under [[allow]], each by its format
gatesim, power, ir the bench did not build for netlists       an increment inside a loop condition moved
equiv, rtl         a tag-state RAM write clock behind a gate  SRAM clock pins on their own net's tree (r17)
rtl                6 arbiter registers undecided              gone once the layout matched the RTL
drc                128 M4 markers at the register files' pins SRAMs streamed as empty cells (r17)
mutants            25 of 30 caught, 26 needed                 two bench steps and the first-beat rule
record             no runs/signoff.csv                        recorded on the second run
================== ========================================== =============================================

2. Second run, layout r18
=========================

The second run took 13 minutes on r18, built from commit 6e972fa. It
passed 26 checks and stopped with an error on power and ir:

.. code-block:: text

   ERROR power  error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero
   PASS  slack  45 of 45 items passed
   SIGNOFF FAIL requester (not signed off): 26 passed; failed: power, ir

The locked limits give the descriptor memory's power to the 256x128 macro,
which the layout replaced with four 256x64. ``signoff/requester_power.toml``
runs power and ir alone on the same layout, with 3 mW for each 256x64:

.. code-block:: text

   PASS  power  5 of 5 items passed     power_mw=111.05 (TT, workload run)
   PASS  ir     2 of 2 items passed     VDD 1.6286 % (at most 3), VSS 1.4059 %

The table below compares the main figures of the two runs.

======================= =========== ===========
Figure                  r15         r18
======================= =========== ===========
setup slack, ns         0.037       0.062
hold slack, ns          0.005       0.005
cell area, um2          8449.7      8514.6
wire length, um         467,960     464,100
checks passed           20          26
======================= =========== ===========

Power and IR drop rest on the typical-only SRAM views and on the macro
power of the limits, so both are estimates. DRC was judged on 52 of the
die's 256 windows, as the command draws them.
