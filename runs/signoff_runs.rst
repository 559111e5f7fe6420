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

3. Third run, layout r19
========================

The third run is part of ``make signoff``, run once from a clean clone of
commit dc2b7ec with ``SIGNOFF_FLAGS='--record -j 8'``. The whole target,
layout included, took 26 minutes. The command passed 25 checks, and power
and ir are open as ``signoff/pending`` lists them:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 696 s
   PASS  coverage     3 of 3 items passed, 813 s
   PASS  gatesim      24 of 24 items passed, 1073 s
   PASS  mutants      2 of 2 items passed, 1245 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN requester (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Coverage reached 99.05% of lines and 97.45% of branches. The mutant check
caught 27 of 30 drawn mutants and 17 of 20 in control logic. The lock
check had no copy of the locked limits beside the clone, so it compared
nothing, and the figures it recorded are those in ``runs/signoff.csv``.
The side configuration gave 110.67 mW at TT and 1.63% and 1.41% of IR
drop on the same layout.

======================= =========== =========== ===========
Figure                  r15         r18         r19
======================= =========== =========== ===========
setup slack, ns         0.037       0.062       0.088
hold slack, ns          0.005       0.005       0.006
cell area, um2          8449.7      8514.6      8546.2
wire length, um         467,960     464,100     460,790
checks passed           20          26          25
======================= =========== =========== ===========

r19 passes one check fewer than r18 because the clone had no lock to
compare, not because a check failed.

4. Fourth run, layout r19, final bench
======================================

The fourth run took 15 minutes on the same r19 layout, with the bench of
commit 807e833, from a clone that had the locked limits beside it, with
``--record -j 12``. The lock check compared the limits and passed, and
the command passed 26 checks in all:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 514 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  mutants      2 of 2 items passed, 893 s
   OPEN  power        0 of 1 items passed, 702 s
   OPEN  ir           0 of 1 items passed, 702 s
   SIGNOFF OPEN requester (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check caught 29 of 30 drawn mutants and 19 of 20 in control
logic, and coverage stayed at 99.05% of lines and 97.45% of branches. The
gate-level runs include the new throughput and credit parts of
``two_threads`` and ``credits``. ``runs/signoff.csv`` holds this run's
figures, two of them new (the two-thread read and two-group throughput,
256 Gb/s each). The layout figures are those of the third run.

