.. ===========================================================================
.. eco4_metal_fix.rst  ECO 4 on ECO 3: metal-only fix on the spares
.. ===========================================================================

================================================
e4: ECO 4 on ECO 3, a metal-only fix on spares
================================================

1. Run
======

ECO 4 answers an AXI4-Lite access to an unlisted word address with SLVERR
and adds ``ERROR_STATUS`` (interface specification, section 15), in metal
alone on the spare cells of layout e3 (specification, section 17). The
patched RTL is ``eco/eco4/rtl.patch`` after ECO 2's patch. Its sign-off
configuration ``signoff/requester_eco4.toml`` takes the patched design and
its resynthesized netlist, and e4's final DEF. The layout comes from these
stages, each with its own output in ``build/eco4``:

=============== =============================== ==================================================
Stage           Script                          Work
=============== =============================== ==================================================
cone            ``scripts/eco4_patch.py cone``  binds each input of the patch logic
                                                (``eco/eco4/patch.v``) to a routed net of e3 by
                                                ``eco/eco4/terms.csv``, each proved equal by the
                                                SMT solver and taken by its slack at SS on e3
map             synthesis (``tools/tools.mk``)  the cone onto the spare kinds alone, each kind
                                                costed by its scarcity in a cluster
assign          ``scripts/eco4_patch.py         each mapped cell onto a free spare of its kind;
                assign``                        delay cells, isolation buffers, repeaters, the
                                                three spare flops of ``eco/eco4/register_map.csv``
                                                and their clock leaves; the router's edit list
``5_patch``     ``flow/eco4_patch.tcl``         the pins moved in e3's database; nothing added
``6_route``     ``scripts/eco4_wiring.py``,     wires cut back at moved pins, new nets and
                ``flow/hold_route.tcl``         branches routed on M2 to M4 with every other
                                                wire held, up to four tries
splice          ``scripts/eco4_wiring.py        branches added to their nets, new nets wired
                splice``
``7_final``     ``flow/eco4_finish.tcl``        final database from the spliced DEF, outputs and
                                                extraction
=============== =============================== ==================================================

The figures below come from the layout of commit 48e42a0 (final DEF MD5
``825ee0e9``, netlist ``447a3bf4``), from the whole sign-off run of all five
layouts on it (table of sign-off runs, section 13) and from the own proofs
run in it, unless a line names another layout. The layout of commit
ee4564b (DEF ``9eaed9b3``, the same netlist) differs only in the anchors of
the branches, which the mended judge moved (section 4).

2. Logic of the patch
=====================

The first layouts kept the decode combinational, as the plan has it. The
next state of ``ERROR_STATUS`` was then 8 to 10 weak spare gates from
``access_word`` on a path of one core cycle, and missed setup at SS by up
to 0.47 ns, with slew over the limit on the long wires between clusters.
The RTL patch was changed to register the decode in the bus half:
``unlisted_q`` and ``error_word_q`` load every cfg cycle from
``access_word``, a cfg cycle after the address is taken, with
``access_request``, so they are ready at the core half's start and hold to
the answer. ``ERROR_STATUS`` is read as zero in the core half and its bit is
merged into the answer (``rdata_q[0]``), so the core half's read
multiplexer is unchanged. The bench passes on both forms.

The inputs of the patch are bound as follows (``build/eco4/map/cone.log``):

=================== =====================================================
Input               Routed net
=================== =====================================================
``high_zero``,      the release's zero tests of ``access_word`` bits
``middle_zero``,    13:8, 7:4 and 3:0 (reused)
``low_zero``
``op_start``,       reused nets of the core half
``write_now``
answer load term    two copies, each the one nearest its answer register
resets              the nearest proven copies of the core and cfg resets
``access_word``,    copies of the registers with the most headroom;
``access_wdata[0]`` ``access_wdata[0]`` behind the release's hold buffers
=================== =====================================================

The plan's ``hit_memory``, ``hit_stage`` and ``hit_thread_first`` are not
nets of the release netlist, since synthesis merged them into write enables,
so they are built from spares. Signatures alone once proposed a reset copy
that the solver then refuted, so every reused net is now proved.

3. Spares used
==============

ECO 4 uses 53 spare cells and 3 spare flops from 9 clusters, and leaves 634
spares, 43 of them flops. The logic is 37 cells. The other 16 are five
isolation buffers in front of reused nets with less than 150 ps of setup
slack at SS, two buffers and two inverter pairs as repeaters in front of
wires over 24 um, and five delay cells.

========== ================================================ ============
Cluster    Used                                             Flop
========== ================================================ ============
spare_02   1                                                no
spare_15   6                                                ``error_word_q``
spare_17   4                                                no
spare_18   4                                                no
spare_20   4                                                no
spare_21   9                                                ``unmapped_q``
spare_34   11                                               no
spare_35   12                                               ``unlisted_q``
spare_44   5                                                no
========== ================================================ ============

``build/eco4/map/patch.txt`` lists each used spare with the distance from
its place to the mean of the logic that it joins: median 22.3 um, the
farthest 48.8 um, against the plan's 30 um. The far ones serve the decode
registers, whose paths have two cfg cycles.

The flops and their clock leaves are below. A leaf is taken only where the
test clock multiplexer reaches it through buffers alone, its sinks are
registers with no scheduled pin, and they keep 10 ps of hold at FF in both
modes on e3. The cfg_clk tree has six leaves, so its flops' clock branches
are long.

================== ============== ================================ ============ ==============
Register           Spare          Leaf                             Registers    Branch
================== ============== ================================ ============ ==============
``unmapped_q``     spare_21_flop  ``clknet_leaf_146__013049_``     37           1.1 um
``unlisted_q``     spare_35_flop  ``clknet_leaf_1__013052_``       17           16.6 um
``error_word_q``   spare_15_flop  ``clknet_leaf_1__013052_``       17           16.5 um
================== ============== ================================ ============ ==============

The decode registers, on the cfg_clk tree, reach ``ERROR_STATUS`` on
another branch of the scan clock in shift mode, and missed hold at FF by 57
and 7 ps: three and two delay cells (``eco/eco4/hold.csv``) mend that.

4. Wiring
=========

The 90 nets of the scratch route are the goal's bound on rerouted nets:

========================================================= =====
Nets                                                      Count
========================================================= =====
new nets of the patch                                     56
reused nets that gain a branch and keep their e3 wires    20
tie nets of used clusters, routed again in their cluster  9
old next states of ``resp_q[1]`` and ``rdata_q[0]``       2
reused nets with no stretch of wire to end a branch on    3
========================================================= =====

A branch ends on a stretch of its own net's M2 to M4 wire, clear of vias
and joins, which the scratch DEF gives as a pin. A tie net's trunk runs
over the pins that it ties, so a used pin is reached only once the tie net
is routed again within its cluster, as 9 are. The old next-state nets of
the two answer registers were cut back from the moved D pin, which left
nothing of them to branch from, and ``net12594`` (a copy of ``op_start``),
``net856`` (a copy of an ``access_word`` bit) and ``net11506`` (the output
of a hold buffer) had no stretch long enough once the judge had moved
their anchors. Those 14 lose their e3 wiring below M5 and had none on M5 or
above (read from e3's final DEF). On the final layout the
first try left 10 violations against other nets at 3 anchors, the second
and third one each at one further anchor, and the fourth, the last that
the stage allows, routed clean (``build/eco4/pnr/judge_*.log``). The
remaining router markers of the scratch route, 72 on the final layout,
are a branch against its own net's held wire, which the splice makes one
net. On the layout of ee4564b the judge had passed the second try with a
``Cut Spacing`` against another net that it did not read; that layout had
69 new nets and 21 branches.

5. Frozen layout and goals
==========================

The sign-off frozen check of the whole run on the final e4 passed its 13
items: ports, pins, pin order, outline, base layers and clock tree with
the used flops excepted, and the layers M5, M6, M7 and V4 to V6 unchanged.
The goals check passed its 13 items, with ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and
``nets_rerouted`` 90, the bound of section 4.

6. Figures
==========

Timing on the final e4, from the whole sign-off run's ``slack`` and
``electrical`` groups, against e3:

============ ================= ========================================== =========== ==========
Check        Corner            Worst path on e4                           e4          e3
============ ================= ========================================== =========== ==========
setup func   SS                ``access_word[8]`` to ``op_word[13]``      +110.2 ps   +116.3 ps
hold func    FF                ``s_axil_wdata[6]`` to ``access_wdata[6]`` +6.2 ps     +5.58 ps
hold shift   FF                ``rc_data[10]`` to ``data0[10]``           +5.7 ps     +5.24 ps
slew         SS                every pin within the limit                 pass        pass
============ ================= ========================================== =========== ==========

The patched registers keep more than 100 ps of setup at SS (the router's
timer on the e4 of ee4564b at SS, not read again on the final e4: ``resp_q[1]`` +335.9 ps, ``rdata_q[0]``
+204.2 ps, ``ERROR_STATUS`` +125.8 ps, the decode registers over +1.2 ns). The setup paths that lost most are those that share a
reused register's output, where the new branch loads it (``access_word[3]``
to ``requester_id_q[5]`` went from about +118 ps to +102 ps).

Power at TT with the workload is 60.23 mW in the whole run, as on e3. The
worst slack of each interface in functional mode, from e4's hand-off
Liberty models in the views check of ``make eco4-checks`` in the whole run
(``build/eco4/checks/views/views.txt``; every row within its allowance of
flat timing), in ps:

========== ============ ============= =========== ============
Interface  Setup in, SS Setup out, SS Hold in, FF Hold out, FF
========== ============ ============= =========== ============
``ev``     207.6        386.5         36.5        62.7
``rc``     134.3        none          41.8        none
``rq``     130.3        228.6         56.4        39.5
``s_axil`` 446.4        336.2         6.1         138.2
``scan``   none         159.1         none        61.3
========== ============ ============= =========== ============

``rc`` has no output and ``scan_in`` no timed path in functional mode,
where scan is held off.

7. Proofs and tests
===================

* ``make eco4-proof``: the next states of the five registers that the
  patch drives, e4's final netlist against the resynthesized one, with the
  spare flops named by the register map: all five proved on the final e4
  in the whole run.
  ``make eco4-proof-bad`` swaps the two decode registers' spares and fails.
* ``make eco4-equiv``: equivalence of e4's final netlist against the
  patched RTL, with the spare flops renamed by the register map: passed on
  the final e4 in the whole run (``equiv eco4_final: PASS``).
* The sign-off command's function group under ECO 4's configuration, in the
  whole run: bench 12/12, gate simulation 24/24 on the synthesized and final netlists,
  lines 99.06 %, branches 97.72 %, mutants 28/30 and 19/20. No drawn mutant
  fell in ECO 4's logic, so its seen-to-fail evidence is the eleven RTL
  variants of ``make eco4-bench-bad``, each caught.
* ``make eco4-scan-check-bad``: the scan check on e4 without the register
  map must fail on the used spare flops.

8. Attempts
===========

================================= ============================================================
Attempt                           Outcome
================================= ============================================================
area mapping, combinational       ``ERROR_STATUS`` D down to -0.47 ns at SS, 5 slew misses;
decode, spares by nearness        a branch ending on a pin found no access (DRT-0073)
branch on the net's own wire      routes; a cut held wire once shorted a branch (RCX-0572),
                                  so the judge moves anchors and routes again
timing-estimated assignment       resp -74 ps, the answer's load term loaded far away
registered decode                 one-cycle cones 3 to 5 gates; hold misses in shift mode from
                                  the cfg_clk flops, settings paths down to +15 ps from
                                  loaded register outputs
solver-proved, slack-chosen nets  a signature-matched reset copy refuted; loads moved to copies
                                  with headroom, isolation buffers, delay cells
cones from the registers back     all setup over +100 ps, 1 to 6 slew misses on long wires
repeaters and flop buffers        setup +110.1 ps, hold +6.0 ps, slew within the limit
judge reads every violation type  four tries; final: setup +110.2 ps, hold +5.7 ps, no fault
================================= ============================================================

9. Not checked
==============

* The whole sign-off run of ee4564b failed ECO 4's routing check on one V3
  cut spacing fault that the scratch route's judge had missed (table of
  sign-off runs, section 12). The judge was mended at the next commit, and
  the whole run of 48e42a0 found no router fault on e4 (section 13 of that
  table).
* The scratch route used all four of the tries that the stage allows
  (``ECO4_ROUTE_TRIES`` in ``eco/eco4.mk``). The route repeats exactly at its
  pinned thread count, but a later change to e3 or to the patch may need
  more tries or anchors chosen another way.

* The assignment's timing estimate is coarse; its settings
  (``scripts/eco4_patch.py``) were set from e4's extractions, and only the
  sign-off timing judges the result.
* Power of the patch alone was not separated from e3's.
* The gates behind the three unscanned flops are not counted in a scan
  coverage figure.
