.. ===========================================================================
.. eco2_sram_clock_gating.rst  ECO 2 on release 1.1: SRAM clock gating
.. ===========================================================================

=================================================
e2: ECO 2 on release 1.1, SRAM clock gating
=================================================

1. Run
======

ECO 2 clocks each of the 20 SRAM clock pins only in the cycles in which its
port is enabled (specification, section 16, and interface, section 14). It
is built on release 1.1's routed database (layout e1). Release 1.0's and
ECO 1's RTL and layout scripts are unchanged, and ``make signoff`` still
rebuilds r20 and e1 from them. The RTL change is ``eco/eco2/rtl.patch``,
which ``make eco2-src`` applies after ECO 1's patches to a copy of the
sources in ``build/eco2/src``; the testbench, test vectors and models are
ECO 1's, unchanged. The layout e2 comes from these stages, each with its
own database in ``build/eco2/pnr``:

======================== ================================== ===================================================
Stage                    Script                             Work
======================== ================================== ===================================================
synthesis                ``tools/synth.tcl``                the patched copy, with release 1.0's settings
gate table               ``scripts/eco2_gates.py``          the 20 gates of the resynthesized netlist, each
                                                            with its macro clock pin, enable pin and clock
                                                            multiplexer (``gates.csv``)
``5_route``              ``flow/eco2_patch.tcl``            fill removed, start offsets of the macro clock
                                                            pins measured on e1's extraction, gates placed in
                                                            the pin channels with every start cell locked,
                                                            touched nets routed again incrementally
``6_eco``                ``flow/eco2_repair.tcl``           four rounds of repair and chain trims on the
                                                            extracted layout, with every start cell and
                                                            untouched start net held during the repair
``7_final``              ``flow/eco2_finish.tcl``           the release's fill and outputs, with ECO 2's own
                                                            check of the gated macro clocks
======================== ================================== ===================================================

The figures below come from ``make eco2-layout`` at commit cd9e24a and from
``signoff run signoff/requester_eco2.toml --record`` on that layout, unless
a row names another run. The layout was built twice from the same inputs,
with the same DEF and netlist (MD5 ``916ca881`` and ``a0f87329``).

2. Gates and chains
===================

Each gate is an ``ICGx8DC`` in the pin channel beside its macro clock pin,
0.7 to 3.7 um from it. Its ENA takes the net of the macro's own enable pin
(``ren_in``, ``wen_in`` or ``ce_in``), its SE the scan enable net of the
nearest scan flop, and its CLK the net that drove the pin in e1. The
picture shows the four gates of pin channel 2, between tag table RAMs 0
and 1, at the top of the channel next to the macros' clock pins
(``runs/eco2_channel.png``, drawn by ``make runs/eco2_channel.png`` from
e2's DEF; gates in purple, macros in blue).

.. image:: eco2_channel.png

In e1 every scheduled pin is fed by a chain of one to four buffers of its
own from a node of the ``core_clk`` tree. A gate adds about 45 ps at SS to
its pin's path, less what the chain's last buffer gains from driving the
gate in place of the 25 fF pin, so all pins but one first landed 21 to 42
ps late (round 1 of ``6_eco.log``). The repair stage trims each chain on the
extracted layout, while the tree's own nets keep their loads:

* A pin late by more than 5 ps loses the slowest buffer of its chain after
  the first, one a round, so that the gate's clock input moves to an
  earlier node of the chain (21 buffers, 18 of them in round 1).
* A chain of one buffer moves its tap one node up the tree where that
  brings the pin nearer its target (four chains, whose taps left leaf or
  branch nets for the next node up).
* Each chain buffer is then sized in place, to sizes that fit its site, as
  the release's trim sizes buffers (13 resized).
* A pin still early would get a delay buffer in front of its gate. None
  did.

The structural moves run in rounds 1 to 3 and the sizing in every round,
each round routing its changed nets before the next extraction. The table
gives each gate's clock offsets and enable slack from ``make
eco2-enable-report``: the offsets of the gate's CLK and of its macro pin
from the mean arrival of the unscheduled ``core_clk`` registers, and the
worst setup and hold slack at its ENA, in ps.

================================================ ============ =========== =========== ======= ====== ======= ======
Gate                                             Chain change CLK SS      Pin SS      Pin FF  Setup  Setup   Hold
                                                                                              SS     FF      FF
================================================ ============ =========== =========== ======= ====== ======= ======
``u_tag_table_ram_0.u_read_gate``                1 removed    -94.3       -44.5       -33.5   493.1  736.4   157.1
``u_tag_table_ram_1.u_read_gate``                1 removed,   -113.7      -59.2       -41.7   479.4  727.4   164.5
                                                 tap up
``u_tag_table_ram_2.u_read_gate``                1 removed    -115.2      -57.1       -48.3   468.7  713.7   176.3
``u_tag_table_ram_3.u_read_gate``                1 removed    -106.8      -59.5       -41.4   477.0  726.3   168.5
``u_tag_table_ram_0.u_write_gate``               1 removed,   -51.0       +3.2        -8.6    545.9  767.0   135.7
                                                 tap up
``u_tag_table_ram_1.u_write_gate``               1 removed,   -54.3       -1.8        -1.8    417.8  709.8   173.1
                                                 tap up
``u_tag_table_ram_2.u_write_gate``               2 removed    -48.5       +9.8        +6.8    437.5  712.0   162.2
``u_tag_table_ram_3.u_write_gate``               2 removed    -52.6       +5.4        +1.0    438.9  711.8   164.1
``u_cpl_path.u_tag_state_ram_0.u_read_gate``     1 removed    -111.5      -59.3       -41.6   496.5  733.6   160.6
``u_cpl_path.u_tag_state_ram_1.u_read_gate``     1 removed    -92.4       -44.6       -32.4   548.4  760.1   144.0
``u_cpl_path.u_tag_state_ram_0.u_write_gate``    1 removed    -47.6       +4.2        +4.1    491.9  743.8   158.2
``u_cpl_path.u_tag_state_ram_1.u_write_gate``    2 removed    -55.0       +1.6        +1.4    474.4  734.8   141.1
``u_desc_ram_0.u_gate_high``                     sized        -106.7      -56.1       -42.2   562.2  761.3   130.9
``u_desc_ram_0.u_gate_low``                      1 removed    -95.1       -45.2       -32.0   576.7  771.4   131.4
``u_desc_ram_1.u_gate_high``                     1 removed    -95.2       -46.1       -32.1   530.1  752.9   150.5
``u_desc_ram_1.u_gate_low``                      1 removed    -97.1       -49.5       -37.3   518.9  742.8   153.7
``u_cpl_path.u_event_fifo_ram_0.u_write_gate``   1 removed    -45.9       +5.4        +0.9    520.8  758.0   138.9
``u_cpl_path.u_event_fifo_ram_1.u_write_gate``   tap up       -49.3       -0.3        -4.7    526.8  763.9   142.3
``u_cpl_path.u_event_fifo_ram_0.u_read_gate``    1 removed    -36.7       +9.2        -1.6    764.7  1007.4  143.3
``u_cpl_path.u_event_fifo_ram_1.u_read_gate``    1 removed    -38.2       +7.0        -3.0    766.1  1009.7  141.5
================================================ ============ =========== =========== ======= ====== ======= ======

The event FIFO read pins are on ``trc_clk`` and unscheduled, and their
offsets are from the ``core_clk`` registers' mean like the others. They
were to keep their e1 offsets, -9.2 and -9.6 ps at SS; their chains are the
trc_clk tree's last two buffers, of which one came out, and the remaining
one sits on the tree's root net, so no further move was open, and they
landed 18 and 17 ps later than in e1. Their read data goes to trc_clk
registers with 1,250 ps of period. The read gates' enables have at least
468.7 ps of setup slack at SS against an edge about 100 ps early, the write
gates' at least 417.8 ps. The enable hold slack is large because each gate
clocks earlier than the register that launches its enable.

3. Schedule
===========

The routed offsets of each scheduled group, from ``make pnr-check-clock``
on e2 with ``eco/eco2/skew_schedule.csv``, are given below in ps. The FF
column of that schedule is derived from the gated paths and not from where
the pins landed. ``scripts/clock_paths.tcl`` splits each path at SS into
the delays of the tree's cells, of the gate and of the wires, and
``scripts/derive_ff_offsets.py`` scales them by their FF to SS ratios
(0.60 for the tree's buffers and multiplexers, 0.47 for the x8 gate on its
pin, 1.0 for wires) and carries each group's shift to its scheduled SS
offset. ``make eco2-ff-offsets`` checks the schedule against the
derivation. The measured ratios on e2's paths were 0.60 for the cells,
0.47 to 0.49 for the gates and 0.92 to 0.95 for the wires, whose delay
still follows the driver's slew a little.

================== ======== ======== ======== ======== ======== ========
Group              SS       SS       Error    FF       FF       Error
                   schedule routed            schedule routed
================== ======== ======== ======== ======== ======== ========
descriptor_read    -60      -49.2    +10.8    -48      -35.9    +12.1
tag_table_read     -60      -55.1    +4.9     -46      -41.2    +4.8
tag_table_write    0        +4.2     +4.2     -5       -0.6     +4.4
tag_state_read     -60      -51.9    +8.1     -46      -37.0    +9.0
tag_state_write    0        +2.9     +2.9     -2       +2.8     +4.8
event_fifo_write   0        +2.6     +2.6     -4       -1.9     +2.1
================== ======== ======== ======== ======== ======== ========

Every group is within the 15 ps tolerance at both corners. The descriptor
group is the furthest off: two of its pins stayed 14 and 15 ps late, since
after one buffer came out the next move, a tap one node up, would have put
them 10 ps early with a 73 um wire onto the tree's root net. The unscheduled
``core_clk`` registers span 246.6 to 286.9 ps at SS (mean 264.5 ps, skew
40.3 ps), against 243.9 to 293.0 ps in e1.

4. Power
========

The kit's SRAM views charge 1.345 pJ on each edge of a clock pin, whatever
its enable, so each clock pin costs 2.69 mW at 1 GHz, and a 64x64 read pin
on trc_clk 2.15 mW. With a gate, a pin takes only the edges of its enabled
cycles, and the saving of a pin is its e1 clock power times the share of
cycles in which its port is idle. The duties are the static probabilities
of the enables in the sign-off command's activity of e1 (release 1.1's
``make signoff``): tag table read 15.9% and write 2.6%, tag state read
8.3% and 7.6% and write 5.7% and 5.0%, descriptor 1.6%, and event FIFO 0%,
since the workload raises no event.

===================== ====== ============= ============ ==========
Macros                Pins   e1 clock      Idle share   Saving
                             power (mW)                 (mW)
===================== ====== ============= ============ ==========
Tag table (4)         8      21.52         84.1%, 97.4% 19.53
Tag state (2)         4      10.76         91.7 to      10.04
                                           95.0%
Descriptor (4)        4      10.76         98.4%        10.59
Event FIFO (2)        4      9.69          100%         9.69
Total                 20     52.74                      49.85
===================== ====== ============= ============ ==========

The estimate for e2 is then 110.45 less 49.85, 60.60 mW, and the gates'
own clock power is small: 0.03 mW for all 20 in e2's power report. The
sign-off command measured 60.23 mW. The table gives its figures, in mW at
TT with the workload.

===================== ======== ======== ========
Figure                e1       e2       Change
===================== ======== ======== ========
Total                 110.45   60.23    -50.21
Macros                88.31    38.46    -49.85
of which given        34.00    34.00    0
Clock network         5.86     5.50     -0.37
Sequential            13.44    13.44    0
Combinational         2.84     2.84     0
Leakage               1.59     1.59     0
Workload energy       723.0 nJ 394.3 nJ -328.7 nJ
Static IR drop, VDD   1.63 %   0.79 %
===================== ======== ======== ========

The clock network's saving beyond the estimate comes from the 21 chain
buffers that came out and the lighter load at the chains' ends. The saving
rests on the kit's SRAM views, which charge every clock edge alike, so it
is an estimate of what the change saves. A compiled SRAM's idle clock
energy is lower than these views' energy, since its internal clock and
precharge stop when it is not selected, and its saving from this gating
will be smaller.

5. Timing
=========

The sign-off command's worst paths before and after are these.

========== ================ ================================================ ===========
Layout     Check            Worst path                                       Slack
========== ================ ================================================ ===========
e1         setup func SS    ``u_expected_pattern.mix_q[7][21]`` to           +116.3 ps
                            ``sum_q[7][31]``
e2         setup func SS    the same path                                    +116.3 ps
e1         hold func FF     ``u_cpl_check.s0_byte_count[2]`` to              +5.47 ps
                            ``g_header[3].header[76]`` SI
e2         hold func FF     ``s_axil_wdata[6]`` to                           +5.58 ps
                            ``u_cfg_axil.access_wdata[6]``
e1         hold shift FF    ``u_cpl_check.s0_byte_count[2]`` to              +5.47 ps
                            ``g_header[3].header[76]`` SI
e2         hold shift FF    ``rc_data[10]`` to                               +5.24 ps
                            ``u_payload_compare.data0[10]``
========== ================ ================================================ ===========

Hold at the macros' data pins grew, because every write pin now lands
earlier at FF than in e1: the gate scales less than the chain buffers that
came out. The table gives each macro's worst data-pin hold at FF in the
functional mode from ``make eco2-macro-hold-report`` (the router's timer,
extracted layouts; the shift mode gives the same figures).

================================= ================= ========= =========
Macro                             Worst pin         e1 (ps)   e2 (ps)
================================= ================= ========= =========
``u_tag_table_ram_3``             ``wdata_in[58]``  9.5       22.4
``u_tag_table_ram_2``             ``wdata_in[26]``  15.3      23.1
``u_event_fifo_ram_0``            ``wdata_in[51]``  18.4      22.2
``u_tag_state_ram_0``             ``wdata_in[20]``  19.0      22.1
``u_event_fifo_ram_1``            ``wdata_in[58]``  19.0      29.8
``u_tag_state_ram_1``             ``waddr_in[3]``   22.7      35.0
``u_tag_table_ram_0``             ``wdata_in[11]``  25.1      33.3
================================= ================= ========= =========

Slews at every gate output and macro clock pin, from ``make
pnr-check-slew``, are at most 53.4 ps at a gate output and 40.2 ps at a
macro pin at SS, and 33.9 and 25.8 ps at TT, in both modes, against the
macro views' 227 ps and the sign-off clock slew of 60 ps at TT. In e1 three
macro clock pins were above 60 ps at TT (93.9 ps at
``u_desc_ram_0.u_macro_high/clk``), behind ``BUFx3`` and ``BUFx4`` chain
buffers.

6. Frozen layout and goals
==========================

The bounds of the goals come from the patch. Cells: the 20 gates, one
possible delay buffer in front of each, and one repair buffer for each
gate, 60. Nets: each gate touches four nets (its clock output, its clock
input, the enable and the scan enable net), 80; every net of the 20 chains
in e1 may change, 66 (46 chain buffers and the 20 pin nets); and a tap
moved up the tree touches one tree net, 20 more, 166; with 10% for the
repair, 180. The table gives the sign-off command's figures.

=============== ======== ================== =========================================
Figure          e2       Goal               Source
=============== ======== ================== =========================================
power_mw        60.23    at most 70         power at TT, workload
cells_moved     0        0                  frozen placement
cells_added     20       at most 60         the 20 gates
cells_removed   21       (except list)      chain buffers
cells_resized   13       (except list)      chain buffers sized in place
nets_rerouted   121      at most 180        by the stages' counts, 64 in the patch
                                            stage and 52 in the rounds
setup SS        +116.3   at least +100 ps
hold func FF    +5.58    at least +5 ps
hold shift FF   +5.24    at least +5 ps
=============== ======== ================== =========================================

``[frozen]`` of ``signoff/requester_eco2.toml`` lists the 21 removed and 14
changed chain buffers (resized, or moved to another tap), the 20 gates and
the 12 macros whose clock pins now take a gate's output, 67 clock tree
changes in all, each group with its reason. No timing exception was added.
The other figures:

======================== ============== ==============
Figure                   e1             e2
======================== ============== ==============
Placed instances         54,460         54,459
Cell area                8,524.4 um2    8,532.4 um2
Wire length              455,001 um     455,036 um
Router markers, DRC      0, 0           0, 0
Resynthesized cells      43,863         44,355
Coverage, lines          99.06 %        99.06 %
Mutants, all and control 29/30, 19/20   28/30, 19/20
======================== ============== ==============

The resynthesized netlist of the patched copy has 492 more cells than
ECO 1's: 20 are the gates, and the rest come from the synthesis choosing
other mappings for unchanged logic once the wrappers have a new port. The
layout takes only the gates from it, and the final netlist is proved equal
to the patched RTL (``make eco2-equiv``, and the sign-off command's
``equiv`` and ``rtl``).

7. Attempts
===========

The first two attempts ran on scratch copies of the stage scripts, which
were not committed; the third is the committed flow.

======= ============================================= =====================================
Attempt Change                                        Result
======= ============================================= =====================================
e2a     Taps moved up the tree in the patch stage,    Placement estimates put the
        timed on placement estimates                  registers' mean at 393 ps against
                                                      266 ps extracted; taps climbed onto
                                                      the clock multiplexer's output and
                                                      the whole tree slowed. Dropped
e2b     Trims in the repair stage on the extracted    Pins within 12 ps, but hold -10.0 ps
        layout, a tap moved up first and a chain      in the router's timer (scan paths
        buffer out only at the tree's root            and ``rq_data`` outputs, 113
                                                      endpoints): leaf nets that lost or
                                                      gained a chain's load moved their
                                                      registers' clocks
e2      Chain buffers out first, the tree's nets      Groups within 11 ps at SS and 13 ps
        left alone, a tap moved only for a chain of   at FF; hold +6.6 ps in the router's
        one buffer                                    timer, +5.58 and +5.24 ps in
                                                      sign-off
======= ============================================= =====================================

8. Checks
=========

Every own check passed on e2 in ``make eco2-checks`` (scan shift through
all 16 chains, four-state simulation of RTL and netlists, clock and
schedule, hold buffers, Vt mix, distances, Gray pointers, views, slew,
gated clock check and its failing run, FF offsets and their failing run).
The proofs and the gate test (``make eco2-proofs``, ``make
eco2-gate-test`` and their failing runs) passed; their results are in the
specification, section 16.6. The sign-off run gave SIGNOFF PASS with 29
checks passed.

Mutant 17 of the sign-off command's draw survives: ``scan_en`` inverted at
the SE pin of ``u_event_fifo_ram_0.u_read_gate``. It keeps that pin's clock
running in the functional mode, which changes no read data and no output,
and the command's own proof of that did not finish. The gate test catches
it by its count of clock edges (variant
``regfile_64x64_read_gate_scan_inverted``), but that test is not a bench of
the block's top, which is what the command runs, so the survivor stays
listed. Release 1.0's two survivors remain.

9. Not checked
==============

The saving is measured only with the kit's SRAM views and the workload's
activity. The gates' enables are timed against ideal macro behaviour; no
gate-level simulation with delays was run. The unscheduled event FIFO read
pins keep their place on the trc_clk tree but not their e1 offsets (section
2). The scan enable nets at the 20 new SE pins were taken from the nearest
scan flop and are not timed, as ``scan_en`` is a constant in both timed
modes. The trim rules (which buffer comes out, when a tap moves, the 5 ps
tolerance) are judgments from this one ECO.

10. The rc_* figure of the views check
======================================

The hand-off views check showed the ``rc_*`` inputs' setup slack at SS in
functional mode 20.9 ps higher on e2 (135.2 ps) than on e1 (114.3 ps), with
no change to their logic. It was traced on e2, e3 and e4 after ECO 4, with
the router's timer on each final database and the views check's plain SDC
(scratch sessions; no project file changed). 17.5 ps of it is not ECO 2's:
e1's views check ran at commit 24a9755 on an e1 build that was replaced
when the patch script changed at commit 502536b, and the rebuild, which is
the signed-off e1 and the start of ECO 2, gave four of ECO 1's timeout-scan
cells faster flavours. The old worst path, ``rc_sop`` to
``u_cpl_path.u_timeout_scan.waiting[2]``, then gained 27.2 ps, and the
worst became ``rc_hdr[56]`` to ``u_cpl_path.offer_held`` at 131.7 ps.
ECO 2 adds 3.4 ps on that path, whose data delay is unchanged.

======================= ======================== ======================== ============
Item (ps)               e1 as checked            e1 signed off            e2
======================= ======================== ======================== ============
Worst path              ``rc_sop`` to            ``rc_hdr[56]`` to        the same
                        ``waiting[2]``           ``offer_held``
Input budget            717.6                    717.6                    716.2
Data path               314.5                    298.6                    298.6
Capture clock           1209.7                   1208.9                   1211.0
Slack                   114.3                    131.7                    135.2
======================= ======================== ======================== ============

Of ECO 2's 3.4 ps, 1.4 ps is the input budget, which follows the block's
mean clock arrival, and 2.1 ps the later capture clock at ``offer_held``:
the one-buffer chain of tag table RAM 1's read gate was tapped up onto
the root net, so the root buffer drives seven loads for six, and two chain
buffers on the trunk were sized. e3 (134.3 ps) and e4 (134.6 ps) have the
same worst path. e1's checked views and its views report were not made
again after the rebuild, so release 1.1's ``rc_*`` row in the integration
notes is that of the replaced build.
