.. ===========================================================================
.. r20_port_register_placement.rst  Placement around the moved port registers
.. ===========================================================================

=================================================
r20: placement around the moved port registers
=================================================

1. Run
======

r20 is the layout of commit 3e7ca73, which gates ``rq_credit_init`` with
the core reset. The change adds one AND gate, but every stage after
synthesis comes out different, and with the flow of r19 global routing
stopped with one gcell edge over the adjusted capacity. The attempts
below were each run through the flow from synthesis, in a scratch clone
with eight threads, and judged at global route before the next.

2. Cause
========

The congestion report named horizontal edges at x = 114.57 to 115.14 um,
2 to 11 um above the south edge, in the ``rq_*`` pin span. Its nets were
two-pin nets from inverters and muxes at x = 116 to 131 um to the output
stage registers ``u_req_build.out_q`` at x = 68 to 105 um, and one from
x = 178.7 um. The flow moves each port register in front of its pin
after global placement, and the logic in front of it stayed where the
first placement had put it, up to 85 um away. Every such wire then runs
along the bottom rows, where the pins and the port registers also are.

========================================= ================================
Line of the congestion report             Value
========================================= ================================
``bbox``                                  (114.57, 10.83) - (115.14, 11.40)
``comment``                               capacity:19 usage:20
example net ``_014251_``                  ``_047324_`` at (178.7, 3.8) to
                                          ``out_q[81]`` at (93.7, 2.2)
========================================= ================================

3. Attempts
===========

The table below gives each attempt with its result. Slacks are the
flow's own at the end of the ECO stage, except for r20h, whose figures
are the sign-off command's (``--only slack,electrical,routing,placement``).

======= ============================================= ============ ======================================
Attempt Change                                        Overflow     Result
======= ============================================= ============ ======================================
r20a    flow of r19                                   1 edge       stopped at global route
r20b    global placement also routability driven      4 edges      the same column, so not the cause
r20c    the placement refined with the moved port     0 edges      wire length at placement 432,300 to
        and macro input registers held                             407,300 um; the chain check failed on
                                                                   inverter pairs that the refinement
                                                                   put on scan nets
r20e    r20c, chain check follows inverter pairs      0 edges      setup +111 ps, hold +5.6 ps; sign-off
                                                                   electrical failed: ``core_rst_n`` had
                                                                   no buffer
r20f    nets of every input and output port kept      0 edges      passes, but setup +15.1 ps at SS: hold
                                                                   buffers went ahead of output buffers
r20g    nets of every input port kept                 0 edges      hold -47 ps left by the ECO at
                                                                   ``u_cfg_axil.op_word[11]``
r20h    nets of the three reset inputs kept           0 edges      setup +116.3 ps, hold +5.4 ps, all
                                                                   own checks pass
======= ============================================= ============ ======================================

In r20e the ECO's hold repair on the reset removal paths of shift mode
took away ``core_rst_n``'s buffer and hung the synchronizer flops and
the bypass mux on the port's net, so the port met logic with no buffer.
Keeping every port's net in r20f and r20g moved hold buffers of other
ports ahead of their port buffers, where they slowed the functional
paths that share them. Only the reset inputs need it, because their
loads are the synchronizers alone.

4. Figures
==========

The table below compares r19 with r20h. Slacks are the sign-off
command's, setup at SS and hold at FF, over both modes. Every figure
rests on the typical-only SRAM views and is an estimate.

========================================= ================= =================
Figure                                    r19               r20h
========================================= ================= =================
setup WNS, functional, SS                 +87.7 ps          +116.3 ps
hold WNS, FF, both modes                  +5.8 ps           +5.4 ps
wire length                               460,789 um        452,091 um
cell area                                 8,546.2 um2       8,518.8 um2
placed instances                          54,930            54,437
hold buffers at FF, share of cell area    5.08%             5.03%
SLVT share of instances                   3.4%              3.3%
core_clk skew, unscheduled flops          29.4 ps           29.3 ps
router markers, overflow                  0, 0              0, 0
========================================= ================= =================

The hold slack of +5.4 ps is a scan hop, from
``u_cpl_path.u_cpl_check.s0_byte_count[2]`` to the scan input of
``u_req_build.g_header[3].header[76]``, whose clock passes a clock gate
and arrives 38 ps after the launching flop's. The ECO's hold repair
stops at its margin of 2 ps, and extraction adds the rest.

5. Not checked here
===================

The scratch runs ran the sign-off command's placement, routing, slack
and electrical checks only. The whole sign-off of this flow is the
``make signoff`` run recorded in ``signoff_runs.rst``.
