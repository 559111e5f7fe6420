.. ===========================================================================
.. eco3_spare_cells.rst  ECO 3 on release 1.2: spare cells
.. ===========================================================================

=======================================
e3: ECO 3 on release 1.2, spare cells
=======================================

1. Run
======

ECO 3 adds spare cells to release 1.2's final database (layout e2), so that
a later fix can be made in metal alone on release 1.2's base layers
(specification, section 17). It changes no logic: the sign-off
configuration ``signoff/requester_eco3.toml`` takes release 1.2's design
and resynthesized netlist, and only the layout is new. The layout e3 comes
from these stages, each with its own output in ``build/eco3/pnr``:

============== ============================== ===================================================
Stage          Script                         Work
============== ============================== ===================================================
grid           ``scripts/spare_grid.py``      46 cluster places over the standard-cell area of
                                              e2 (``clusters.csv``)
``5_spares``   ``flow/eco3_spares.tcl``       fill removed, 690 spares placed into free sites
                                              clear of e2's M2 with every start cell left in
                                              place, one tie net a cluster (database, DEF and
                                              the list of nets to route)
hold DEF       ``scripts/def_hold.py hold``   every net but the 46 tie nets made special, its
                                              wiring written as special shapes of the same size
``6_route``    ``flow/hold_route.tcl``        scratch session read from the hold DEF, tie nets
                                              routed on M2 and M3
splice         ``scripts/def_hold.py splice`` the tie nets' wiring put into the DEF of
                                              ``5_spares``, every other net as it was
``7_final``    ``flow/eco3_finish.tcl``       the spliced DEF read into the final database, the
                                              release's fill put back, outputs and extraction
============== ============================== ===================================================

The figures below come from ``make eco3-layout`` at commit 92d5551, which
took 81 s to the GDS on 8 threads (the router's sessions 5, 8 and 3 s, the
GDS merge 40 s), from ``make eco3-checks``, and from the sign-off command's
``logic``, ``timing`` and ``layout`` groups on that layout, each run alone
with ``--only`` into ``build/signoff_eco3_*``. The layout was built again
at commit 659ed80 with the same DEF, netlist and SPEF (MD5 ``24e1168e``
and ``05b18820`` for the DEF and netlist). The whole sign-off run was not
made here.

2. Grid and clusters
====================

The specification derives 46 clusters from the standard-cell area of about
18,380 um2 at one cluster for every 400 um2. ``scripts/spare_grid.py``
places them on a staggered grid: four rows of 18.9 um, every other row
shifted by half the 21 um pitch, with the points on a macro or within 1 um
of one dropped, which leaves exactly 46. Each point is then moved five
times to the centroid of the free area nearest to it, sampled every 0.5 um
and kept 2.5 um inside the core, and lastly onto that area's nearest
sample. The relaxation evens out the shares that the macro row cuts
unevenly and brings 14 clusters into the six pin channels (three in
channels 0, 1 and 2, two in channels 3 and 4 and one in channel 5). The
settings are in ``flow/spares.tcl``.

The grid's figures, from ``build/eco3/pnr/grid.log``, are these.

================================================ ================
Figure                                           e3
================================================ ================
Clusters                                         46
Free area sampled (inset, halo)                  16,420 um2
Area for each cluster, mean                      357 um2
Area for each cluster, least and most            240 to 451 um2
Registers                                        12,292
Farthest register from its nearest cluster       16.6 um
Registers within 14.4 um of a cluster            99 %
Registers farther than 14 um                     217
================================================ ================

The specification's 14 um holds for a register inside a 20 um square of
the grid. It does not hold at the core's edges and beside the macros,
where a register's nearest cluster may stand across a macro corner: 217
registers (1.8 %) are between 14 and 16.6 um from one. In a trial of grid
shapes on e2's DEF, not committed, a square grid of about 20 um with the
points on macros dropped left the farthest register 20.8 um away, and the
staggered grid without the relaxation 21.4 um.

Each cluster holds the specification's mix of ``INVx2`` (2), ``BUFx2``,
``NAND2xp5`` (3), ``NOR2xp33`` (3), ``AOI22xp5``, ``OAI22xp5``,
``XOR2xp5``, ``HB1xp67``, ``DFFHQNx1`` and ``TIELOx1``, all of the R
flavour. These are 15 cells, not the 16 that the specification's table
totals: its count column adds up to 15, and its area column (1.239 um2)
is that of the 15. The 46 clusters hold 690 cells and 57.0 um2. The
netlist's histogram was read and the mix kept: inverters and buffers are
35 % of e2's instances, and most of the rest are AND-OR and OR-AND gates,
which a metal fix can build from the NAND, NOR, AOI and OAI cells.

Every spare input is on its cluster's tie net, ``spare_NN_tie_low``, driven
by ``spare_NN_tie``; the flop's CLK and D are tied too. Outputs stay open.
Instances are named ``spare_NN_inv_0``, ``spare_NN_buf``,
``spare_NN_nand_2``, ``spare_NN_delay`` (the ``HB1xp67``), ``spare_NN_flop``
and so on, all under the pattern ``spare_*`` that ``flow/spares.tcl`` holds
and that the checks read.

3. Placement and route
======================

The spares are not placed by the legalizer. A first build (e3a, section 7)
put them where ``detailed_placement`` chose, and the scratch route then
left 22 markers, nearly all of them shorts between e2's M2 wires and the
spare flops: ``DFFHQNx1`` has M2 in its own layout, on two tracks across
the cell, and the start wires over the free sites stay where they are. The
stage therefore places each cell itself. It collects e2's M2 shapes and
M2 vias (660,916), then tries the sites near the grid point, nearest first,
within 4.4 um, and takes the first where no cell stands, whose fence is the
cluster's own or none, and where no start M2 comes within 54 nm of the
cell's M2 in x and 18 nm in y. The flop goes first. A site whose middle is
also clear of start M2 is taken where one exists, so that the router can
reach the pins from M2; 16 cells had to stand under start M2. The cells of
a cluster stand 0.70 to 4.42 um from its grid point, centre to centre.
``check_placement`` passes, and no start cell moved.

The scratch session reads ``6_hold.def``, in which the 57,130 start nets
are special with 1,124,707 shapes, and routes the 46 tie nets on M2 and M3:
247 um of M2, 173 um of M3 and 2,066 vias, with no marker after the
router's rounds (``6_route_drc.rpt`` is empty). With M1 allowed as well it
also closed; with M2 and M3 after the legalizer's placement, three spare
inputs had no access point. The splice then reports 46 nets rewired and
57,130 kept. ``make eco3-held-check`` compares e3's final DEF with e2's:
every one of the 57,130 start nets has the same pins and wiring, and the
only new nets are the 46 listed ones.

The picture shows pin channel 0, between the descriptor RAMs, with its
three clusters, and the rows below it with two more, the spares in green
(``runs/eco3_spares.png``, drawn by ``make runs/eco3_spares.png`` from
e3's DEF; registers in red, macros in blue).

.. image:: eco3_spares.png

4. Spare map
============

The table gives each cluster's grid point, its cell count, the box that its
cells fill and its pin channel. It is written by ``scripts/spare_map.py``
(``make eco3-spare-map``) from ``clusters.csv`` and e3's final DEF.

============ =========== =========== ===== ================= ================= ===========
Cluster      Grid x (um) Grid y (um) Cells Cells' box x (um) Cells' box y (um) Pin channel
============ =========== =========== ===== ================= ================= ===========
``spare_00`` 64.53       11.08       15    61.51 to 67.88    9.72 to 13.50     none
``spare_01`` 10.03       11.58       15    8.75 to 11.83     9.72 to 12.96     none
``spare_02`` 43.53       11.58       15    41.80 to 45.31    9.72 to 13.23     none
``spare_03`` 85.53       11.58       15    82.78 to 88.56    8.91 to 14.31     none
``spare_04`` 106.03      11.58       15    104.22 to 109.08  9.72 to 12.96     none
``spare_05`` 26.03       12.08       15    23.87 to 28.51    10.80 to 13.50    none
``spare_06`` 128.03      12.08       15    127.33 to 130.52  10.53 to 14.85    none
``spare_07`` 274.03      12.08       15    271.73 to 276.80  9.72 to 14.58     none
``spare_08`` 296.53      12.08       15    295.43 to 298.30  10.80 to 13.23    none
``spare_09`` 169.53      12.58       15    167.56 to 172.75  9.99 to 15.12     none
``spare_10`` 211.53      12.58       15    210.22 to 213.41  9.99 to 15.66     none
``spare_11`` 253.03      12.58       15    250.78 to 254.88  10.80 to 14.04    none
``spare_12`` 148.53      13.08       15    146.50 to 150.71  10.26 to 15.66    none
``spare_13`` 190.53      13.08       15    189.38 to 192.13  11.88 to 14.31    none
``spare_14`` 232.53      13.08       15    230.20 to 234.58  9.99 to 15.66     none
``spare_15`` 54.03       26.08       15    51.57 to 58.27    23.76 to 28.89    none
``spare_16`` 116.53      26.08       15    114.91 to 118.10  23.76 to 28.89    none
``spare_17`` 75.03       26.58       15    70.69 to 78.52    23.22 to 27.81    none
``spare_18`` 13.53       27.08       15    12.80 to 14.96    26.73 to 28.08    none
``spare_19`` 282.53      29.08       15    279.99 to 285.17  28.89 to 30.24    none
``spare_20`` 96.03       29.58       15    95.80 to 97.85    25.11 to 29.97    none
``spare_21`` 33.53       30.08       15    30.62 to 36.02    27.00 to 32.40    none
``spare_22`` 300.03      30.08       15    298.40 to 302.08  28.89 to 31.32    none
``spare_23`` 136.53      31.58       15    135.32 to 138.73  30.51 to 32.67    none
``spare_24`` 159.53      31.58       15    158.06 to 161.24  30.24 to 33.48    none
``spare_25`` 179.53      31.58       15    178.58 to 181.28  30.51 to 32.40    none
``spare_26`` 222.03      31.58       15    221.18 to 224.53  30.24 to 33.48    none
``spare_27`` 243.53      31.58       15    241.65 to 247.81  28.89 to 33.48    none
``spare_28`` 263.03      31.58       15    260.71 to 264.76  30.24 to 32.67    none
``spare_29`` 201.53      32.08       15    200.56 to 204.01  29.70 to 34.29    none
``spare_30`` 148.03      47.08       15    147.58 to 149.09  46.44 to 47.79    2
``spare_31`` 275.53      47.08       15    273.62 to 278.48  44.55 to 48.60    none
``spare_32`` 294.03      47.08       15    290.14 to 296.14  43.20 to 48.60    none
``spare_33`` 87.03       47.58       15    86.62 to 88.13    46.98 to 48.06    1
``spare_34`` 25.03       48.08       15    24.57 to 26.08    47.52 to 48.60    0
``spare_35`` 39.03       48.58       15    38.61 to 40.12    48.06 to 49.14    0
``spare_36`` 101.03      48.58       15    100.60 to 102.11  48.06 to 49.14    1
``spare_37`` 193.03      49.08       15    192.62 to 194.13  48.60 to 49.68    3
``spare_38`` 238.53      49.08       15    238.09 to 239.60  48.60 to 49.68    4
``spare_39`` 141.03      64.58       15    140.62 to 142.13  63.99 to 65.07    2
``spare_40`` 155.03      64.58       15    154.60 to 156.11  63.99 to 65.07    2
``spare_41`` 239.53      65.58       15    239.11 to 240.62  65.07 to 66.15    4
``spare_42`` 284.53      65.58       15    283.93 to 285.61  64.80 to 66.15    5
``spare_43`` 193.53      66.08       15    193.10 to 194.62  65.61 to 66.69    3
``spare_44`` 32.03       66.58       15    31.59 to 33.10    65.88 to 67.23    0
``spare_45`` 94.03       66.58       15    93.58 to 95.09    65.88 to 67.23    1
============ =========== =========== ===== ================= ================= ===========

5. Frozen layout and goals
==========================

``[frozen]`` starts from e2's final DEF and keeps the ports, pins, pin
order, outline, placement and clock tree. The spares are excepted by their
pattern, since the sign-off command counts every flop with a clock pin as a
sink of the tree: without the exception the 46 tied flops appear as added
sinks. The check passed with 46 excepted changes. The goals follow from the
ECO: exactly the 690 spares are added, no start cell moves, at most the 46
tie nets are routed, and release 1.2's margins hold. The table gives the
sign-off command's figures.

=============== ========= ========= ================== ===============================
Figure          e2        e3        Goal               Run
=============== ========= ========= ================== ===============================
cells_added               690       exactly 690        ``--only logic``
cells_moved               0         0                  ``--only logic``
cells_removed             0                            ``--only logic``
cells_resized             0                            ``--only logic``
nets_rerouted             46        at most 46         ``--only logic``
power_mw        60.23     60.23     at most 70         ``--only layout``
setup SS        +116.3    +116.3    at least +100 ps   ``--only timing``
hold func FF    +5.58     +5.58     at least +5 ps     ``--only timing``
hold shift FF   +5.24     +5.24     at least +5 ps     ``--only timing``
=============== ========= ========= ================== ===============================

The e2 column is taken from release 1.2's sign-off run. The other
figures:

======================== ============== ==============
Figure                   e2             e3
======================== ============== ==============
Placed instances         54,459         55,149
Cell area                8,532.4 um2    8,589.4 um2
Wire length              455,036 um     455,456 um
Router markers, DRC      0, 0           0, not run
Leakage at TT            1.59 mW        1.59 mW
Static IR drop, VDD      0.79 %         0.79 %
======================== ============== ==============

6. Timing
=========

The sign-off command's worst paths before and after are the same paths with
the same slack, since the spares touch no timed net: their inputs are
constant and their outputs open, and no start wire changed.

========== ================ ================================================ ===========
Layout     Check            Worst path                                       Slack
========== ================ ================================================ ===========
e2         setup func SS    ``u_expected_pattern.mix_q[7][21]`` to           +116.3 ps
                            ``sum_q[7][31]``
e3         setup func SS    the same path                                    +116.3 ps
e2         hold func FF     ``s_axil_wdata[6]`` to                           +5.58 ps
                            ``u_cfg_axil.access_wdata[6]``
e3         hold func FF     the same path                                    +5.58 ps
e2         hold shift FF    ``rc_data[10]`` to                               +5.24 ps
                            ``u_payload_compare.data0[10]``
e3         hold shift FF    the same path                                    +5.24 ps
========== ================ ================================================ ===========

The power at TT with the workload is 60.23 mW in both, and the spares'
leakage does not show in the second decimal of the 1.59 mW. A tied flop's
clock pin never toggles, so the spare flops add no clock power.

7. Attempts
===========

======= ============================================= =====================================
Attempt Change                                        Result
======= ============================================= =====================================
e3a     Spares placed by the legalizer around the     On M2 and M3, three inputs had no
        grid points                                   access point. On M1 to M3, 22 markers
                                                      were left, nearly all shorts and
                                                      end-of-line faults of start M2 at
                                                      the spare flops' own M2, two of them
                                                      shorts of a tie net. Dropped
e3b     Own search of free sites clear of start M2,   No marker; the scan check's new spare
        flop first                                    rule found every spare flop's CLK
                                                      open, since the stage tied only
                                                      signal pins
e3      e3b with the clock pins tied as well          No marker; every check passed
======= ============================================= =====================================

8. Checks
=========

Every own check of ECO 2 passed on e3 in ``make eco3-checks``: scan shift
through all 16 chains, four-state simulation of the RTL and of the
synthesized and final netlists, clock and schedule, hold buffers, Vt mix,
distances, Gray pointers, views and slew, and ECO 2's gated clock check and
FF offsets on e3's database, each with its failing run. The checks find the
spares by the pattern of ``flow/spares.tcl``:

* The scan check lists the 46 spare flops as on no chain and tied low. It
  fails on a plain flop off the chains that is no spare, and on a spare flop
  whose clock or data is not on a tie-low net (``make eco3-scan-check-bad``,
  one copy of e3's netlist for each).
* The hold buffer area leaves the spares out: 690 spare cells, 57.0 um2,
  none in use, against 5,315 hold buffers of 429.0 um2 (4.99 % of 8 %).
* The Vt mix counts the spares among the 55,149 instances (RVT 91.7 %,
  SLVT 3.2 %).
* The pin channel rule admits spares by their pattern and leaves the cells
  that e2 already had in the channels as they stand (``make
  eco3-channel-check``). It fails when one spare of pin channel 0 is
  renamed out of the pattern (``make eco3-channel-check-bad``).
* ``make eco3-held-check`` fails on a copy of e3's DEF with one point of a
  start net's wiring moved by 36 nm (``make eco3-held-check-bad``).

The sign-off groups gave: ``logic``, six checks passed (size, structure,
equiv, crossings, frozen, rtl); ``layout``, six passed (placement, macros,
grid, routing, power, ir) and antenna not applicable; ``timing``, eight
passed (parasitics, electrical, slack, corners, clocks, exceptions,
constrained, sdc). The goals check was not run alone; the table of section
5 holds its figures against the bounds.

9. Not checked
==============

The whole sign-off run, with the bench, coverage, mutants, gate-level
simulation and the DRC and LVS decks, is not part of this record; it ran in
the two ``make signoff`` runs of the table of sign-off runs (sections 12
and 13), each with SIGNOFF PASS under ECO 3's configuration. No spare was used
in a test fix, so the claim that the mix serves a metal-only fix rests on
ECO 4. The own checks' clock and hold figures moved by up to 5 ps from
e2's, with no change to a clock wire: e3's database is read from the
spliced DEF, and the extraction splits a database read from DEF into more
pieces than one read from the .odb (e2's own DEF gives 737,918 pieces and
410,440 couplings, its .odb 732,147 and 400,994, in a scratch session), so
e3's SPEF and hand-off views carry that extraction. The core_clk registers
span 250.6 to 291.4 ps at SS (mean 269.5 ps), against 246.6 to 286.9 ps
in e2's record. Which extraction is the closer to the sign-off command's
was not measured. The grid leaves 217 registers farther than 14 um from a
cluster (section 2).
