.. ===========================================================================
.. eco1_poisoned.rst  ECO 1 on release 1.0: poisoned completions
.. ===========================================================================

=================================================
e1: ECO 1 on release 1.0, poisoned completions
=================================================

1. Run
======

ECO 1 makes ``rc_hdr[76]`` the poisoned bit of a completion and reports it
in bit 22 of a completion fault event (interface, section 13). It is built
on release 1.0's routed database (layout r20) and not by a new
implementation. Release 1.0's RTL and layout scripts are unchanged, and
``make signoff`` still rebuilds r20 from them. The RTL, testbench and
reference model changes are patches in ``eco/eco1``, which ``make
eco1-src`` applies to a copy of the sources in ``build/eco1/src``. The
layout e1 comes from these stages, each with its own database in
``build/eco1/pnr``:

======================== ================================== ===================================================
Stage                    Script                             Work
======================== ================================== ===================================================
synthesis                ``tools/synth.tcl``                the patched copy, with release 1.0's settings
patch                    ``scripts/eco_patch.py``           the changed points and their new logic, as a Tcl
                                                            edit list (``patch.tcl``) and a report
                                                            (``patch.txt``)
``5_route``              ``flow/eco1_patch.tcl``            fill removed, edit list applied, new cells
                                                            legalized with every start cell locked, touched
                                                            nets routed again incrementally
``6_eco``                ``flow/eco1_repair.tcl``           release 1.0's two repair rounds, with every start
                                                            cell and untouched start net held
``7_final``              ``flow/finish.tcl``                release 1.0's fill and outputs, unchanged
======================== ================================== ===================================================

2. Patch
========

The patch script simulates the resynthesized netlist and r20's final
netlist on the same random values of their ports, register outputs and
macro outputs, which pair by name. A changed point is a register input, a
macro input or an output port whose logic depends on a leaf that only the
new netlist has (the six new registers and ``rc_hdr[76]``), or whose
signature differs from r20's. Its new logic is copied gate by gate from the
new netlist, back from the point. At each net the copy stops where the SMT
solver (z3) proves the net equal to a net of r20 for every leaf value;
candidates come from equal signatures, and the same driver name first. The
gates of r20 that then drive nothing are removed. New registers become
scan flops (``SDFHx1``), each stitched into the chain after the nearest
``core_clk`` scan flop and clocked from the nearest leaf of the
``core_clk`` tree that holds no scheduled SRAM pin. A new load of a
buffered net takes a branch of that net that lost a load to the sweep,
else a leaf of its buffer tree near the load. A reused net that gains two
or more loads, or one load more than 10 um away, gets a ``BUFx2`` beside
its driver, so that a start path through it sees one buffer input and not
the wire to the new cells.

The table below groups the 156 changed points. The timeout scan and the
event park change too, because a timeout event that meets a checker event
waits a cycle (interface, section 7.2), and the checker's event valid now
includes the poisoned flag.

========================================== ======= ==============================================
Registers                                  Points  Why they change
========================================== ======= ==============================================
``u_cpl_check`` poisoned bit, S0 to D5     6       new registers
``u_event_log.push_data``, ``push_valid``  48      event valid and bit 22 of the record
``u_event_log.park_*``                     45      the park loads when a checker event meets a
                                                   timeout
``u_timeout_scan.ring_tag``, ``waiting``,  57      the waiting timeouts follow the same event
``token_count``, ``write_index``                   valid
========================================== ======= ==============================================

The new registers and their places in the scan chains are these.

================================= ==================================== ======================
Register                          Chain position, after                Clock leaf
================================= ==================================== ======================
``s0_poisoned``                   ``u_timeout_scan.lookup_tag_3[2]``   ``clknet_leaf_62``
``s1_poisoned``                   ``u_tag_alloc.start_mask[12]``       ``clknet_leaf_64``
``s2_poisoned``                   ``u_cpl_check.s1_tag[6]``            ``clknet_leaf_63``
``s3_flags[5]``                   ``u_cpl_check.s1_tag[1]``            ``clknet_leaf_63``
``d4_flags[5]``                   ``u_tag_alloc.start_mask[5]``        ``clknet_leaf_43``
``d5_flags[5]``                   ``u_timeout_scan.pointer[5]``        ``clknet_leaf_51``
================================= ==================================== ======================

3. Attempts
===========

Each attempt below ran the ECO's stages from the patch, with eight
threads, and was judged by the proof of the final netlist against the
patched RTL (``make eco1-equiv``) and by the router's slack at the end of
the repair stage.

======= ============================================= ============ =====================================
Attempt Change                                        Patch        Result
======= ============================================= ============ =====================================
e1a     changed points and reused nets by signature   30 points,   not equivalent at the event FIFO's
        alone, 3 biases of 1,024 patterns             55 cells     ``wdata_in[47]``: a point changes
                                                                   only when all 32 mismatch bits are
                                                                   zero, which no pattern gave
e1b     7 biases, down to one in 256                  48 points,   inconclusive after 264 s; 11 biases
                                                      95 cells     still showed 12 points wrong, from
                                                                   reused nets whose signatures matched
                                                                   but whose logic differs
e1c     points by dependence on the new leaves,       156 points,  rejected: a second output of a full
        every reused net proved by the solver         353 cells    adder was left undriven
e1d     e1c with both adder outputs                   156 points,  equivalent; setup +55.3 ps: start
                                                      353 cells    paths slowed by the new loads, such
                                                                   as 5 fF on the core reset
                                                                   synchronizer's output
e1e     isolation buffers on reused nets              +35 buffers  setup +99.7 ps
e1f     candidates with the same driver first, so     +30 buffers  setup +105.5 ps: one more load on
        the reset bypass is reused, not copied                     the reset tree's root
e1g     new loads of buffer trees on branches that    +29 buffers  setup +110.3 ps, hold +5.4 ps, as
        lost a load, else on leaves                                r20 (+110.4, +5.3)
e1h     e1g with the new registers under escaped      the same     sign-off's parasitics check passes;
        names                                                      with bare brackets the timer read
                                                                   their pins apart from the extracted
                                                                   nets (14 nets)
======= ============================================= ============ =====================================

Slacks in this table are the router's own, at SS for setup and FF for
hold. In e1a the signature compare found 30 points. The proof failed on a
point whose change shows only when no payload byte differs, an input
combination that random values rarely give. Signatures alone cannot decide
equality, so from e1c on they only propose candidates, the solver decides
(84 of 362 candidates were refuted in e1h), and a point is taken as
changed whenever its logic reaches a new leaf.

The repair stage holds every start cell and every start net that the
patch left alone (``held.txt``), so that no start cell is resized or moved
and no start path is buffered. A first run without the hold resized three
start cells and inserted 43 hold buffers for a single endpoint.
The new paths are repaired with a setup margin of 115 ps, release 1.0's
110.4 ps in the router's timing, so that the ECO gives away none of it.

4. Figures
==========

The table below gives the sign-off command's figures of the frozen check
for e1, with their goals. The bounds are derived from the patch report.
Cells: the patch's 381 cells, with an allowance of one repair buffer for
every four changed points (39), give 420. Nets: the patch touches 1,075
nets (new nets, and r20's nets that gain or lose a terminal); each
allowed repair buffer splits one net into two (78), and the router moves
some neighbours' wires, allowed as 5% of that sum, which gives 1,211.

=============== ======== ================== ==============================================
Figure          e1       Goal               Source
=============== ======== ================== ==============================================
cells_added     388      at most 420        381 from the patch, 7 from the repair
cells_removed   365      .                  gates of r20 that drive nothing after the patch
cells_resized   0        .                  start cells are held in the repair
cells_moved     0        0                  start cells locked at every legalization
nets_rerouted   1,137    at most 1,211      1,075 touched by the patch
=============== ======== ================== ==============================================

The worst paths of the sign-off command (``signoff run
signoff/requester_eco1.toml``, on layout e1 of commit 502536b) are those of
r20, and the table below compares the two.

========== ================ ================================================ ===========
Layout     Check            Worst path                                       Slack
========== ================ ================================================ ===========
r20        setup, SS, func  ``u_expected_pattern.mix_q[7][21]`` to           +116.3 ps
                            ``sum_q[7][31]``
e1         setup, SS, func  the same                                         +116.3 ps
r20        hold, FF, both   ``u_cpl_check.s0_byte_count[2]`` to              +5.4 ps
           modes            ``u_req_build.g_header[3].header[76]``, SI
e1         hold, FF, both   the same                                         +5.5 ps
           modes
========== ================ ================================================ ===========

Through the ECO's own cells the worst setup path runs from
``u_payload_compare.mismatch[30]`` through the isolation buffer of the
mismatch OR and the new event valid to ``u_timeout_scan.ring_tag[1][1]``,
with +120.6 ps at SS in the router's timing. The new registers have at
least +263 ps. The other figures of the sign-off command follow.

======================== ============== ==============
Figure                   r20            e1
======================== ============== ==============
Registers                12,286         12,292
Placed instances         54,437         54,460
Cell area                8,518.8 um2    8,524.4 um2
Wire length              452,091 um     455,001 um
Power at TT, workload    110.43 mW      110.45 mW
Static IR drop, VDD      1.63 %         1.63 %
Router markers, DRC      0, 0           0, 0
Coverage, lines          99.05 %        99.06 %
Mutants, all and control 29/30, 19/20   29/30, 19/20
======================== ============== ==============

That run passed every check but ``record``, which needs a recorded row of
the ECO's figures; ``make signoff`` records it.

5. Not checked
==============

The signatures and the solver decide only which nets are reused; the
final netlist's equality with the patched RTL rests on the proof that
``make eco1-equiv`` and the sign-off command's equiv check make. The
isolation rule (two loads, or one load past 10 um) and the repair
allowance are judgments from this one ECO, not from a study. The new
registers' scan hops were simulated by the chain check but not timed
apart from the sign-off command's shift mode. Every figure rests on the
typical-only SRAM views and is an estimate.
