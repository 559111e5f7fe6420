.. ===========================================================================
.. g1200_speed_grade.rst  g01 and g02: the 1.2 GHz grade
.. ===========================================================================

==================================================
g01 and g02: the 1.2 GHz grade (release 2.0)
==================================================

1. Runs
=======

The 1.2 GHz grade is release 1.3's function synthesized and laid out
afresh at ``core_clk`` 833 ps in release 1.0's outline (specification,
section 18). It is built by ``grade/grade.mk`` in ``build/g1200``: the
source copy (``make grade-src``), synthesis, the release's layout stages
with the grade's settings and schedule, a spare stage between placement
and the tree, and the release's checks on the result. Two layouts were
run, each through every stage with eight threads.

===== ======== ================================================ =================================================
Run   Commit   Change                                           Result
===== ======== ================================================ =================================================
g01   514726d  first layout of the grade                        every sign-off group that ran passed but
                                                                ``electrical`` (``test_mode`` slew)
g02   b6ec4e3  ``test_mode``'s tree sized by the repairs; spare  SIGNOFF PASS, 28 checks passed
               tie nets held from them
===== ======== ================================================ =================================================

The figures below come from g02 and from ``signoff run
signoff/requester_1200.toml --record`` on it (18 min 26 s), unless a line
names g01. Commit 08fd8d9 changed only the FF column of the grade's skew
schedule, which no stage reads: the stages from the tree on, rebuilt with
it, gave the same databases, and the ``make signoff`` run of 08fd8d9 from
a clean clone gave the same DEF and netlist (MD5 ``e631cf51`` and
``086728a3``; table of sign-off runs, section 17). Each layout took about
five minutes from the netlist to the GDS.

.. image:: g1200_layout.png
   :width: 100%

The picture is drawn by ``make runs/g1200_layout.png`` from g02's DEF: the
twelve macros along the north edge, the pin channels between them with
their input registers, clock gates and spares, and the standard cells in
the strip below.

2. Synthesis and floorplan
==========================

Synthesis of the grade's copy at 833 ps with RVT, LVT and SLVT and the
highest mapping effort gives 43,100 cells, 12,295 of them registers, and
11,565.5 um2 with the macros; its own estimate misses the clock by 82 ps
on a reset path to ``rq_valid`` whose buffers it leaves to layout. With
the default effort the same copy gave 11,627.5 um2, which would start the
floorplan at about 54.09%, over the check's 54.0%. The floorplan starts at
53.82% (7,599.7 um2 of cells after the scan swap, 4,962.5 um2 of macros,
core 23,343.2 um2), and the floorplan check passes. The scan swap takes
12,289 flops, ``ERROR_STATUS`` and ECO 4's decode registers among them, in
16 chains (14 of 850 or 851 on ``core_clk``, 97 on ``cfg_clk``, 290 on
``trc_clk``).

3. Placement, gates and spares
==============================

Placement sets each of the 20 SRAM clock gates on the sites beside its
macro clock pin in the pin channel, 0.70 to 3.84 um from the pin, and
holds it there. Global placement gave a setup slack of +13.7 ps on ideal
clocks. The spare stage puts 690 spares in 46 clusters on the grid of the
spare settings, 14 of them in pin channels, every cell within 3.4 um of
its grid point, fixed, with its inputs on the cluster's tie net. The grid
leaves no register more than 16.7 um from a cluster.

In g01 the repairs after the tree gave each tied spare input a tie cell of
its own (986 tie cells added in the tree stage). g02 marks each cluster's
tie net dont_touch, and its final netlist holds 154 tie cells, 46 of them
the spares'.

4. Clock tree and schedule
==========================

The tree builder's ``core_clk`` registers arrive at SS 260.4 to 298.7 ps
after the clock port, mean 277.2 ps, with 38.3 ps of skew (limits 350 and
80 ps). cfg_clk and trc_clk are balanced to core_clk's mean with five and
four buffers at their roots. Each scheduled chain ends at its gate's clock
input and is aimed and trimmed at the macro pin behind the gate. The
routed offsets, from ``make pnr-check-clock`` with the grade's schedule,
are:

================ ====== ======== ======== ======
Group            Corner Offset   Intended Error
================ ====== ======== ======== ======
descriptor_read  SS     -59.6    -60.0    +0.4
descriptor_read  FF     -43.2    -43.0    -0.2
tag_table_read   SS     -51.0    -60.0    +9.0
tag_table_read   FF     -40.5    -48.0    +7.5
tag_table_write  SS     -3.1     +0.0     -3.1
tag_table_write  FF     -4.3     -2.0     -2.3
tag_state_read   SS     -58.2    -60.0    +1.8
tag_state_read   FF     -42.3    -43.0    +0.7
tag_state_write  SS     -0.5     +0.0     -0.5
tag_state_write  FF     -7.2     -6.0     -1.2
event_fifo_write SS     -0.5     +0.0     -0.5
event_fifo_write FF     -7.0     -6.0     -1.0
================ ====== ======== ======== ======

Every group lands within 9.0 ps of its intended offset, and no read group
is more than 60 ps early, within the 100 ps bound. The worst read path out
of a macro keeps +46.0 ps of setup at SS (``u_desc_ram_0``) and every path
into a macro +302 ps or more (``make grade-macro-report``), so the read
lead stays at release 1.0's -60 ps. The FF column was derived through the
gates by ``make grade-ff-offsets`` on g02 and written into the schedule.

5. Timing
=========

g01's sign-off run, with the groups ``logic``, ``layout``, ``timing`` and
``decks`` (16 min 33 s), failed one group:

::

   FAIL  electrical   11 of 13 items passed, 241 s
           fail slew/func/SS: 4 pins over; worst u_clock_mux_cfg.u_select_inv/A 0.3599 ns
           (at most 0.32), u_reset_sync_cfg.u_bypass/B2 0.3582 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 248 s
   SIGNOFF FAIL requester_1200 (not signed off): 20 passed; failed: electrical

``test_mode`` is held constant in both modes, so the flow's timer computed
no slew behind it and the repairs left its tree unsized; across the strip
it reached the ``cfg_clk`` mux select and the reset synchronizer's bypass
with 0.36 ns. The flow already lifts the case on ``scan_en`` while it
repairs; the grade's settings now name ``test_mode`` as well
(``flow(repair_case_ports)``), and g02's electrical group passes. g01 had
setup +17.4 ps and hold +5.4 ps.

g02's whole run:

::

   PASS  electrical   13 of 13 items passed, 256 s
   PASS  slack        45 of 45 items passed, 264 s
   PASS  clocks       16 of 16 items passed, 1072 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +22.3 ps in functional mode, and hold at FF +6.5 ps in
functional and +8.9 ps in shift mode. The worst slack of each interface in
functional mode, from the views check of g02's hand-off views (flat
timing on the final database and SPEF), is given below in ps.

========= ==== ============ ============ ============ ============
Interface Dir  Setup SS     Hold SS      Setup FF     Hold FF
========= ==== ============ ============ ============ ============
rc        in   +23.5        +98.3        +178.0       +59.4
rq        in   +26.8        +83.3        +169.5       +57.1
rq        out  +93.4        +113.7       +242.6       +39.6
s_axil    in   +120.0       +34.7        +359.2       +6.9
s_axil    out  +125.4       +302.5       +380.5       +143.7
ev        in   +73.3        +204.3       +346.6       +98.1
ev        out  +381.7       +142.4       +527.1       +64.4
scan      out  +78.2        +158.2       +222.3       +73.1
========= ==== ============ ============ ============ ============

The ports that failed on release 1.0's layout at 833 ps close in their
first stage. ``rq_ready``'s worst path runs through its port buffer, an
SLVT tree of buffers, an OR gate and an inverter that drives 37 loads,
then the skid register's select logic (+25.0 ps at
``u_req_build.skid_q[342]``), and ``rc_sop`` reaches the timeout scan's
``read_index`` through six cells (+28.4 ps). No RTL stage was needed.

6. Power and area
=================

Power at TT with the workload at 833 ps is 72.35 mW against the grade's
84 mW: 45.83 mW in the macros at their given 3.6, 3.6 and 2.4 mW, and
6.76 mW in the clock trees. Static IR drop is 0.89% on VDD and 0.76% on
VSS. The final layout holds 55,229 placed instances, 690 of them spares,
and 8,644.2 um2 of standard cells, 58.3% of the core with the macros. SLVT
is 3.7% of the instances, within the grade's own budget of 10%, and the
hold buffers at FF are 5.54% of the cell area (5,874 cells).

7. Checks
=========

On g02 the grade's RTL is proved equal to its synthesized, placed and
final netlists (``make grade-equiv-synth``, ``grade-equiv-place`` and
``grade-equiv``), and ``make grade-checks`` passes: floorplan and scan
targets, scan shift of all 16 chains, four-state reset simulation of the
RTL and of the synthesized and final netlists, the clock and schedule
check with the gates, hold buffers, the Vt mix against the grade's budget,
macro input and port register distances, the Gray pointer buses, clock
slew at the gates and SRAM clock pins, the views check (1,070 LEF pins,
every interface within its allowance), the gated clock check and its
failing copy, the FF column's derivation and its failing copy, and the
reset runs on the synchronizer jitter model at the grade's periods. The
first run of the checks failed the floorplan check on the gates in the pin
channels and the gated clock check on four gate enables that the repairs
had buffered or copied; commit 1bd6070 admits both, and the checks then
passed.

8. Not checked and weaknesses
=============================

* Two mutants that the bench catches at 1.0 GHz survive at 833 ps, in
  ``cpl_path`` and ``tag_alloc``: each slows the completion path so that a
  two-thread window gives 302.85 and 279.27 Gb/s, and the locked bench
  fails a throughput window only below 256 Gb/s. The bar of 26 of 30 is
  met with no room. The bench is locked for this grade and is not
  changed.
* The trace clock's start phase is still drawn within 1.25 core periods,
  1.04 ns at this grade, so the last 17% of the 1.25 ns trace period is
  never the start phase; and the trace reset pulse is 26.7 trace cycles
  where the 1.0 GHz runs give 32.
* The four-state runs of the project's own bench script read the cell
  models before the bench, whose time unit then comes from the models:
  those runs clock ``core_clk`` at 0.840 ns rather than 0.833 ns. The
  sign-off command's bench runs in its own simulator at the stated
  periods (0.834 ns, as it measures them).
* CI with the grade's steps took 23 min 12 s beside the ``make signoff``
  run, over its aim of about 20 minutes; release 1.0's coverage, mutants
  and early sign-off then left CI for ``make signoff``, and the eighteen
  steps that remain took 19 min 19 s alone on the machine (README,
  section 2).
