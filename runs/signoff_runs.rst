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


5. Power and IR drop with the amended limits, layout r19
========================================================

The specification's limits now give 3 mW to each ``fakeram_256x64``, half
of the 6 mW of a 256x128, in place of the entry for ``fakeram_256x128``
that matched no macro of the layout. The configuration's own line for the
same power was dropped, since the included limits now hold it. A run of
``--only power,ir`` on the r19 layout then passed both checks, and failed
only on the two pending rows that no longer had anything to cover:

.. code-block:: text

   FAIL  power        5 of 6 items passed, 329 s
           fail pending/*: nothing fails under the pending row requester:power: remove the row
   FAIL  ir           2 of 3 items passed, 448 s
           fail pending/*: nothing fails under the pending row requester:ir: remove the row
   figures: power_mw=110.67

The pending list and the side configuration ``requester_power.toml`` were
removed (commit 5b57474). The drop was 1.63 % on VDD and 1.41 % on VSS.

6. Sixth run, make signoff from a clean clone, layout r20
=========================================================

6.1 Verdict
-----------

``make signoff SIGNOFF_FLAGS='--record -j 12'`` ran once from a clean clone
of commit bf2f906, placed beside the locked limits so that the lock check
compared them. It rebuilt synthesis, the equivalence proofs, every layout
stage to the GDS (layout r20), the hand-off views, the sign-off command and
every own check in 26 minutes 47 seconds, with no step failing. The
command passed every check that had anything to judge:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 265 s
   PASS  power        5 of 5 items passed, 763 s
   PASS  ir           2 of 2 items passed, 847 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks printed the following.

.. code-block:: text

   scan: 16 chains, 12280 flops, lengths 95 to 850
   xcheck rtl: PASS
   xcheck netlist: PASS
   check_floorplan: PASS
   check_clock: PASS
   hold buffers: 5310 cells, 428.6 um2 of 8518.8 um2, 5.03% against 8%; worst hold slack at FF 5.3 ps
   check_vt_mix: PASS
   check_distances: PASS
   check_gray: PASS
   LEF pins against the final DEF: 1070 pins compared, 0 faults
   VIEWS CHECK: PASS

6.2 Checks with nothing to judge
--------------------------------

Six checks reported that they had nothing to judge, each with the reason
quoted below.

=========== ================================================================
Check       Stated reason
=========== ================================================================
frozen      the configuration freezes nothing
antenna     the kit has no antenna rules
rebuilt     no [[rebuilt]] view is listed
levels      no macro is a hardened block with a gds and no netlist
faults      no [[fault]] is listed for this run
record      24 figures were written to runs/signoff.csv, not compared
=========== ================================================================

The configuration freezes nothing, because no ECO follows the routed
database. No view is committed, so none is compared with a rebuilt one.
The block holds no hardened block of its own. No fault special to this
project is planted. The record check compares nothing in a run with
``--record``, which writes ``runs/signoff.csv``.

6.3 Worst paths
---------------

The table below gives the worst setup path at SS and the worst hold path
at FF of each mode, from the command's reports.

====== ============ ================================================ ================================================ ==========
Mode   Check        Start                                            End                                              Slack
====== ============ ================================================ ================================================ ==========
func   setup, SS    ``u_cpl_path.u_expected_pattern.mix_q[7][21]``   ``u_cpl_path.u_expected_pattern.sum_q[7][31]``   +116.3 ps
func   hold, FF     ``u_cpl_path.u_cpl_check.s0_byte_count[2]``      ``u_req_build.g_header[3].header[76]``, SI       +5.4 ps
shift  setup, SS    ``cfg_rst_n``                                    ``s_axil_wready``                                +1,218.1 ps
shift  hold, FF     ``u_cpl_path.u_cpl_check.s0_byte_count[2]``      ``u_req_build.g_header[3].header[76]``, SI       +5.4 ps
====== ============ ================================================ ================================================ ==========

The functional setup path is the pattern generator's adder, from a mixed
word to its 32-bit sum. The shift setup path runs from the configuration
reset, which bypasses its synchronizer in shift mode, to an AXI4-Lite
ready output, against the 10 ns scan_clk period.

Both hold figures come from the same scan hop. The launching flop's clock
arrives at 141.6 ps at FF, and the capturing register sits behind the
clock gate of ``g_header[3]``, whose branch arrives at 180.0 ps, 38 ps
later. The ECO's hold repair stops at its margin of 2 ps, and extraction
adds the rest. The timer checks the hop in the functional mode too,
where the scan enable is held low by case analysis. In r19
the worst hold was +5.8 ps in shift mode, set by the input ``rc_hdr[47]``
at its minimum delay of 0 ps to ``u_cpl_path.u_cpl_check.s0_req_id[11]``,
whose clock arrived 35 ps after the mean arrival that the budget counts
from.

6.4 Figures
-----------

The table below compares the record of this run with that of r19. Every
figure rests on the typical-only SRAM views and is an estimate.

=========================== ============ ============
Figure                      r19          r20
=========================== ============ ============
setup slack, ns             0.0877       0.1163
hold slack, ns              0.0058       0.0054
cell area, um2              8546.2       8518.8
wire length, um             460,789      452,091
power at TT, mW             110.67       110.43
IR drop, VDD, VSS, %        1.63, 1.41   1.63, 1.41
synthesized cells           44,022       44,009
coverage, lines, branches % 99.05, 97.45 99.05, 97.69
mutants caught of 30, 20    29, 19       29, 19
checks passed               26           28
=========================== ============ ============

The two mutant survivors are those of r19 (specification, section 13).
``runs/signoff.csv`` holds this run's figures.

7. Release run, layout r20
==========================

The release run of the sign-off command, ``signoff run
signoff/requester.toml --release -j 12``, ran in the same clean clone as
the sixth run, beside the locked limits, after it was brought to commit
eb7c575. Between bf2f906 and eb7c575 only documents, run records,
``runs/signoff.csv`` and ``tools/README.rst`` changed, so the build of the
sixth run stood for this commit. The run took 19 minutes and applied the
release bars, under which an open item fails. Nothing was open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 502 s
   PASS  power        5 of 5 items passed, 741 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 880 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... power_mw=110.43 period_ns=1 setup_slack_ns=0.1163 hold_slack_ns=0.005359 ...
   SIGNOFF PASS requester: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 26 main figures with those that the
sixth run wrote to ``runs/signoff.csv`` and found each within its bound.
The five checks with nothing to judge gave the reasons quoted in section
6.2. Commit eb7c575 is release 1.0.

8. Seventh run, make signoff with ECO 1, layouts r20 and e1
===========================================================

8.1 Verdicts
------------

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of
commit 0f36fc0, placed beside the locked limits. It rebuilt release 1.0
from its RTL to layout r20 and its views, then ECO 1: the patched copy of
the sources, its synthesis and equivalence proof, the patch on r20's final
database, layout e1 to its GDS, the proof of e1's netlist against the
patched RTL, and e1's views. It then ran the sign-off command on both
configurations and every own check on both layouts, in 51 minutes 5
seconds, with no step failing. r20 and e1 came out byte for byte the same
DEF as in the working builds before it.

.. code-block:: text

   equiv eco1_synth: PASS
   eco_patch: 156 changed points, 6 new registers, 381 cells added, 365 removed, 281 nets reused
   equiv eco1_final: PASS
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 278 s
   PASS  goals        11 of 11 items passed, 0 s
   SIGNOFF PASS requester_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 1.0's configuration gave the figures of the sixth run, and its own
checks printed the lines of section 6.1. The own checks on e1
(``make eco1-checks``) printed the following.

.. code-block:: text

   scan: 16 chains, 12286 flops, lengths 95 to 853
   xcheck rtl: PASS
   xcheck netlist: PASS
   check_clock: PASS
   hold buffers: 5315 cells, 429.0 um2 of 8524.4 um2, 5.03% against 8%; worst hold slack at FF 5.4 ps
   instances 54460: RVT 49880 (91.6%), LVT 2769 (5.1%), SLVT 1811 (3.3%) against 25%
   check_distances: PASS
   check_gray: PASS
   LEF pins against the final DEF: 1070 pins compared, 0 faults
   VIEWS CHECK: PASS

8.2 Checks with nothing to judge
--------------------------------

The configurations' N/A reasons are those of section 6.2, except that
``frozen`` has something to judge under ECO 1's configuration and passes:
ports, pins, pin order, outline, placement and clock tree are those of
r20, with the 365 removed cells and the six new clock sinks excepted by
name. ``record`` wrote the figures of both configurations to
``runs/signoff.csv``.

8.3 Figures
-----------

The worst paths of e1 are those of r20 (``runs/eco1_poisoned.rst``,
section 4). The table below compares the two records.

=========================== ============ ============
Figure                      r20          e1
=========================== ============ ============
setup slack, ns             0.1163       0.1163
hold slack, ns              0.0054       0.0055
cell area, um2              8518.8       8524.4
wire length, um             452,091      455,001
power at TT, mW             110.43       110.45
synthesized cells           44,009       43,863
cells added, removed        .            388, 365
nets rerouted               .            1,137
coverage, lines, branches % 99.05, 97.69 99.06, 97.69
mutants caught of 30, 20    29, 19       29, 19
checks passed               28           29
=========================== ============ ============

9. Release run of ECO 1, layout e1
==================================

The release run of the sign-off command on ECO 1's configuration,
``signoff run signoff/requester_eco1.toml --release``, ran in the same
clean clone as the seventh run, beside the locked limits, after it was
brought to commit 04d4fb3. Between 0f36fc0 and 04d4fb3 only documents,
run records and ``runs/signoff.csv`` changed, so the build of the seventh
run stood for this commit. The run took 18 minutes and applied the release
bars, under which an open item fails. Nothing was open:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  frozen       7 of 7 items passed, 276 s
   PASS  power        5 of 5 items passed, 952 s
   PASS  mutants      2 of 2 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... power_mw=110.45 period_ns=1 setup_slack_ns=0.1163 hold_slack_ns=0.005471 ...
   SIGNOFF PASS requester_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 26 main figures with those that the
seventh run wrote and found each within its bound, and every goal of the
ECO held. Commit 04d4fb3 is release 1.1.

10. Eighth run, make signoff with ECO 2, layouts r20, e1 and e2
===============================================================

10.1 Verdicts
-------------

``make signoff`` ran once from a clean clone of commit cd9e24a, placed
beside the locked limits. It rebuilt release 1.0 from its RTL to layout
r20 and its views, ECO 1 to layout e1 and its views, and then ECO 2: the
copy of the sources with both ECOs' patches, its synthesis and
equivalence proof, the gate table, the three stages on e1's final
database, layout e2 to its GDS, the proof of e2's netlist against the
patched RTL, and e2's views. It then ran the sign-off command on all three
configurations with their recorded figures, every own check on all three
layouts, and ECO 2's proofs and gate test, in 62 minutes 57 seconds, with
no step failing and no warning of make about overridden recipes. e1 and e2
came out byte for byte the same DEF as in the working builds before it.

.. code-block:: text

   equiv eco2_synth: PASS
   eco2_gates: 20 gates in build/eco2/pnr/gates.csv
   FLOW: final: all 20 macro clock pins gated and on their clocks' trees
   equiv eco2_final: PASS
   SIGNOFF PASS requester: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS requester_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 192 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS requester_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0's and ECO 1's configurations gave the figures of the seventh
run, and their own checks printed its lines. The own checks on e2
(``make eco2-checks``) and ECO 2's proofs and gate test printed the
following.

.. code-block:: text

   scan: 16 chains, 12286 flops, lengths 95 to 853
   SCAN PASS
   XCHECK PASS
   check_clock: PASS
   hold buffers: 5315 cells, 429.0 um2 of 8532.4 um2, 5.03% against 8%; worst hold slack at FF 6.8 ps
   instances 54459: RVT 49900 (91.6%), LVT 2769 (5.1%), SLVT 1790 (3.3%) against 25%
   check_distances: PASS
   check_gray: PASS
   LEF pins against the final DEF: 1070 pins compared, 0 faults
   VIEWS CHECK: PASS
   check_slew: PASS
   gated clock check: PASS
   eco2-clock-check-bad: PASS, the check failed with u_tag_table_ram_0.u_macro/rclk off its gate
   derive_ff_offsets: PASS
   eco2-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation
   eco2-proofs: PASS
   eco2-proofs-bad: PASS, every variant failed
   eco2-gate-test: PASS
   eco2-gate-test-bad: PASS, every variant failed

10.2 Figures
------------

``frozen`` passed under ECO 2's configuration with e1 as its start: ports,
pins, pin order and outline unchanged, the 21 removed chain buffers
excepted from placement, and the 67 clock tree changes (chain buffers
removed, resized or retapped, the 20 gates and the 12 macros' clock pins)
excepted by name. ``record`` compared 26 figures of each configuration
with ``runs/signoff.csv``, ECO 2's written by the run on the same layout
at cd9e24a before it. The table below compares the records of e1 and e2.

=========================== ============ ============
Figure                      e1           e2
=========================== ============ ============
setup slack, ns             0.1163       0.1163
hold slack, ns              0.0055       0.0052
cell area, um2              8524.4       8532.4
wire length, um             455,001      455,036
power at TT, mW             110.45       60.23
static IR drop, VDD %       1.63         0.79
synthesized cells           43,863       44,355
cells added, removed        388, 365     20, 21
nets rerouted               1,137        121
coverage, lines, branches % 99.06, 97.69 99.06, 97.69
mutants caught of 30, 20    29, 19       28, 19
checks passed               30           30
=========================== ============ ============

11. Release run of ECO 2, layout e2
===================================

The release run of the sign-off command on ECO 2's configuration,
``signoff run signoff/requester_eco2.toml --release``, ran in the same
clean clone as the eighth run, beside the locked limits, after it was
brought to commit 34a56ce. Between cd9e24a and 34a56ce only documents, run
records and CI changed, so the build of the eighth run stood for this
commit. The run took 12 minutes 17 seconds and applied the release bars,
under which an open item fails. Nothing was open:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  power        5 of 5 items passed, 640 s
   PASS  mutants      2 of 2 items passed, 700 s
   PASS  ir           2 of 2 items passed, 713 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... power_mw=60.233 ... setup_slack_ns=0.11629 hold_slack_ns=0.005235 ...
   SIGNOFF PASS requester_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 26 main figures with those recorded
for ECO 2 and found each within its bound, and every goal of the ECO held.
Commit 34a56ce is release 1.2.

12. Ninth run, make signoff with ECOs 3 and 4, layouts r20 and e1 to e4
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of
commit ee4564b, placed beside the locked limits. It rebuilt release 1.0,
ECO 1 and ECO 2 as in the eighth run, then ECO 3 (spares, held route of the
46 tie nets, splice, e3 to its GDS and views) and ECO 4 (patched copy, its
synthesis and proof, the cone, mapping and assignment, the metal-only
layout e4, its proof against the patched RTL and its views), and ran the
sign-off command on all five configurations. The sign-off runs took from
17:21 to 18:44.

.. code-block:: text

   splice: 46 nets take their new wiring, 57130 keep theirs
   equiv eco4_synth: PASS
   judge: 78 violations at anchors, which the splice clears; 7 others
   judge: FAIL, 2 anchors to move
   judge: 82 violations at anchors, which the splice clears; 0 others
   splice: 69 new nets and 21 branches wired
   equiv eco4_final: PASS
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed, 719 s
           fail rules/Lef58CutSpacingTable/V3: 1 in .../requester_eco4/routing/violations.txt: _030786_ and net12572 at 52.551 30.228 um
   PASS  frozen       13 of 13 items passed, 305 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL requester_eco4 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable with ``--record``, which wrote every
configuration's figures into ``runs/signoff.csv`` of the clone, copied into
the repository. The table below gives ECO 3's and ECO 4's figures.

=========================== ============ ============
Figure                      e3           e4
=========================== ============ ============
setup slack func SS, ns     0.1163       0.1101
hold slack func FF, ns      0.0056       0.0062
hold slack shift FF, ns     0.0052       0.0060
cells added                 690          0
cells removed, resized      0, 0         0, 0
cells moved                 0            0
nets rerouted               46           90
power at TT, mW             60.23        60.23
static IR drop, %           0.79         0.79
router violations           0            1
=========================== ============ ============

The one fault of e4 is a V3 cut of ``net12572``'s branch beside a via of
``_030786_``. The scratch route had reported it as ``Cut Spacing`` between
``eco4_branch_12`` and ``_030786_``, and the judge of
``scripts/eco4_wiring.py``, whose pattern took the violation type as one
word, read no such line and passed the route. The judge now reads every
type and fails when it reads fewer violations than the report holds. Run
on that report it fails (``judge: FAIL, 1 anchors to move``), and e4 built
with it at the next commit routes clean on its fourth try. The own checks
of all five layouts ran after the sign-off runs in the same ``make
signoff`` and all passed, among them every ``-bad`` target of ECOs 3 and 4
and ``make eco4-bench-bad`` (eleven variants caught). The whole run took
132 minutes 59 seconds, and e3 and e4 came out byte for byte the same DEF
as in the working tree (MD5 ``24e1168e`` and ``9eaed9b3``). The release
run of ECO 4 was not made.

The e4 rebuilt with the mended judge at commit 005c9ac was given the
sign-off command's routing, frozen, equivalence, slack and electrical
groups alone (``build/signoff_eco4_fix``): all five passed, with setup
+110.2 ps at SS and hold +5.73 ps, and no router fault. It has not had a
whole run.

13. Tenth run, make signoff with ECOs 3 and 4, layouts r20 and e1 to e4
=======================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of
commit 48e42a0, which holds the mended judge of commit 005c9ac, placed
beside the locked limits. It rebuilt all five layouts as in the ninth run
and ran the sign-off command on all five configurations, from 20:03 to
21:24. ECO 4's scratch route took four tries, as in the working tree, and
e4 came out byte for byte the DEF of the working tree's rebuild at 005c9ac
(MD5 ``825ee0e9``), the one that had passed the routing group alone.

.. code-block:: text

   splice: 46 nets take their new wiring, 57130 keep theirs
   equiv eco4_synth: PASS
   judge: 82 violations at anchors, which the splice clears; 10 others
   judge: FAIL, 3 anchors to move
   judge: 79 violations at anchors, which the splice clears; 1 others
   judge: FAIL, 1 anchors to move
   judge: 73 violations at anchors, which the splice clears; 1 others
   judge: FAIL, 1 anchors to move
   judge: 72 violations at anchors, which the splice clears; 0 others
   splice: 70 new nets and 20 branches wired
   equiv eco4_final: PASS
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       13 of 13 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 283 s
   FAIL  routing      6 of 7 items passed, 436 s
           fail pending/*: nothing fails under the pending row requester_eco4:routing: remove the row
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF FAIL requester_eco4 (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Under ECO 4's configuration every check passed, the routing check's six
items of the layout included, with no router fault (``router_violations``
0). The one failed item is the sign-off command's rule that a pending row
under which nothing fails must be removed: ``signoff/pending`` still
listed the V3 fault of the ninth run. The row was removed at the next
commit, and the release run (section 14) judged ECO 4 without it. The
figures of r20, e1, e2 and e3 in ``runs/signoff.csv`` came out the same as
in the ninth run; those of e4 changed with its new anchors:

=========================== ============ ============ ============
Figure                      e3           e4, ninth    e4, tenth
=========================== ============ ============ ============
setup slack func SS, ns     0.1163       0.1101       0.1102
hold slack func FF, ns      0.0056       0.0062       0.0062
hold slack shift FF, ns     0.0052       0.0060       0.0057
cells added                 690          0            0
cells removed, resized      0, 0         0, 0         0, 0
cells moved                 0            0            0
nets rerouted               46           90           90
power at TT, mW             60.23        60.23        60.23
static IR drop, %           0.79         0.79         0.79
router violations           0            1            0
=========================== ============ ============ ============

The own checks of all five layouts ran after the sign-off runs in the same
``make signoff`` and all passed, among them every ``-bad`` target of ECOs
2, 3 and 4, ``make eco4-proof`` with the register map and ``make
eco4-bench-bad`` (eleven variants caught). The only part of the run that
failed was ``eco4-signoff-run``, on the pending row above. The whole run
took 133 minutes 34 seconds, and its logs stay in the clone's build
folder.

14. Release run of ECO 4, layout e4
===================================

The release run of the sign-off command on ECO 4's configuration,
``signoff run signoff/requester_eco4.toml --release``, ran in the same
clean clone as the tenth run, beside the locked limits, after it was
brought to commit 8d25424. Between 48e42a0 and 8d25424 only documents, run
records and ``signoff/pending`` changed, the last of them removed, so the
build of the tenth run stood for this commit. The run took 19 minutes 43
seconds and applied the release bars, under which an open item fails.
Nothing was open:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       13 of 13 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  routing      6 of 6 items passed, 728 s
   PASS  power        5 of 5 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  ir           2 of 2 items passed, 1157 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... power_mw=60.23 ... setup_slack_ns=0.11021 hold_slack_ns=0.005728 ...
   SIGNOFF PASS requester_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the run's 26 main figures with those recorded
for ECO 4 in the tenth run and found each within its bound, and every goal
of the ECO held. Commit 8d25424 is release 1.3.

15. Runs of the 1.2 GHz grade, layouts g01 and g02
===================================================

The grade's configuration, ``signoff/requester_1200.toml``, ran in the
working tree on the grade's first two layouts (grade run record, section
1). On g01 the groups ``logic``, ``layout``, ``timing`` and ``decks`` ran
(16 min 33 s), the function group having passed alone on the grade's
sources before; on g02 the whole configuration ran with ``--record`` (18
min 26 s).

.. code-block:: text

   g01:
   FAIL  electrical   11 of 13 items passed, 241 s
           fail slew/func/SS: 4 pins over; worst u_clock_mux_cfg.u_select_inv/A 0.3599 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 248 s
   SIGNOFF FAIL requester_1200 (not signed off): 20 passed; failed: electrical
   g02:
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_request_gbps=307.32 bench_completion_gbps=307.32 ... power_mw=72.35
            period_ns=0.833 setup_slack_ns=0.022257 hold_slack_ns=0.006486 ...
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

g01's one failure was the slew of ``test_mode``'s tree, which the repairs
had left unsized because both modes hold the port constant; g02 sizes it.
The record check had nothing to compare on g02's run, whose figures are
the grade's first in ``runs/signoff.csv``.

16. Release run of the 1.2 GHz grade, layout g02
================================================

``signoff run signoff/requester_1200.toml --release`` ran in the working
tree at commit 7f97f50 on layout g02, as its build stood (the grade's
stages of commits b6ec4e3 and 08fd8d9, which give the same layout byte for
byte), in 21 minutes 33 seconds, beside the start of the ``make signoff``
run below. It applied the release bars, under which an open item fails.
Nothing was open:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        45 of 45 items passed, 284 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  mutants      2 of 2 items passed, 1144 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   figures: ... power_mw=72.35 ... setup_slack_ns=0.022257 hold_slack_ns=0.006486 ...
   SIGNOFF PASS requester_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's 26 main figures with those recorded
for the grade in the run of section 15 and found each within its bound,
and the five goals of the grade held. Commit 7f97f50 is release 2.0.

17. Eleventh run, make signoff with the 1.2 GHz grade, layouts r20, e1 to e4 and g02
====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of
commit 08fd8d9, placed beside the locked limits, and rebuilt all six
layouts from the RTL, ran the sign-off command on all six configurations
and the project's own checks on all six layouts, in 184 minutes 57
seconds. Its first half went beside the grade's release run (section 16)
and a CI run. Every layout came out byte for byte as before: the DEFs of
r20, e1, e2, e3 and e4 as released (MD5 ``0d2f1065``, ``618c5f6b``,
``916ca881``, ``24e1168e`` and ``825ee0e9``, e4's netlist ``447a3bf4``),
with the functional SDC's period variable and the grade's steps in the
release's scripts, and the grade's DEF and netlist as g02's (``e631cf51``
and ``086728a3``).

.. code-block:: text

   equiv g1200_synth: PASS
   equiv g1200_place: PASS
   equiv g1200_final: PASS
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco4-bench-bad: PASS, every variant failed
   grade-clock-check-bad: PASS, the check failed with u_tag_table_ram_0.u_macro/rclk off its gate
   grade-ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation

The figures that the run wrote to ``runs/signoff.csv`` are those already
committed, for all six configurations. Every own check passed on all six
layouts, every failing copy (``-bad``) failed as it must, and the grade's
reset runs on the synchronizer jitter model passed at its periods.

18. Runs of releases 1.4 and 2.1, layouts r22 and g03
=====================================================

``signoff/requester.toml`` ran on r22 and ``signoff/requester_1200.toml``
on g03 in the working tree, each twice (run record of r22 and g03,
section 6). The first runs found nothing in the layouts. r22's lock check
failed on the locked limits of a 2:1 derivative, which the project did not
hold yet, and the record checks failed on the figures that were not yet
recorded:

.. code-block:: text

   r22, first run (13 min 13 s):
   FAIL  lock         1 of 2 items passed, 0 s
   FAIL  record       23 of 26 items passed, 0 s
   SIGNOFF FAIL requester (not signed off): 27 passed; failed: lock, record
   g03, first run (12 min 20 s):
   FAIL  record       25 of 26 items passed, 0 s
   SIGNOFF FAIL requester_1200 (not signed off): 28 passed; failed: record

With the limits copied (commit 3a8a02f), the second runs, with
``--record``, r22's at commit 81f7016 and g03's at f08273c, passed:

.. code-block:: text

   r22 (12 min 29 s):
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=60.6 period_ns=1 setup_slack_ns=0.076883 hold_slack_ns=0.007427 ...
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   g03 (12 min 56 s):
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=72.388 period_ns=0.833 setup_slack_ns=0.006214 hold_slack_ns=0.006254 ...
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their figures replace r20's and g02's in ``runs/signoff.csv``; those of
ECOs 1 to 4 stay as recorded.

19. Twelfth run, make signoff of releases 1.4 and 2.1, layouts r22 and g03
==========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once from a clean clone of
commit 6c7fcd6, placed beside the locked limits, and rebuilt both layouts
from the RTL, ran the sign-off command on both configurations and the
project's own checks on both layouts, in 39 minutes 59 seconds. Both
layouts came out byte for byte as r22 and g03 (final DEF MD5 ``fa84ef38``
and ``5b432eaa``, netlists ``75c36a55`` and ``273a69f0``), and the
figures that the run wrote to ``runs/signoff.csv`` are those already
committed.

.. code-block:: text

   equiv synth: PASS
   equiv place: PASS
   equiv final: PASS
   equiv g1200_synth: PASS
   equiv g1200_place: PASS
   equiv g1200_final: PASS
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   gray-check-bad: PASS, the check failed on the spread and asynchronous lead copies
   gated-clock-check-bad: PASS, the check failed with u_tag_table_ram_0.u_macro/rclk off its gate and with
     u_tag_table_ram_1.u_read_gate.u_icg on the inverted scan enable
   ff-offsets-bad: PASS, the check failed on a schedule 5 ps off its derivation

Every own check passed on both layouts, every failing copy (``-bad``)
failed as it must, and the reset runs on the synchronizer jitter model
passed at both grades' periods.

20. Release runs of releases 1.4 and 2.1
========================================

``signoff run signoff/requester.toml --release`` and ``signoff run
signoff/requester_1200.toml --release`` then ran in the same clone on the
same build, one after the other, in 11 minutes 45 seconds and 10 minutes
40 seconds. They applied the release bars, under which an open item
fails. Nothing was open:

.. code-block:: text

   requester:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 673 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS requester: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   requester_1200:
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS requester_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record checks compared each run's 27 main figures with those recorded
in section 18 and found each within its bound, and the goals held. Commit
6c7fcd6 is release 1.4 and release 2.1.
