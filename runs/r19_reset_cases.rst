.. ===========================================================================
.. r19_reset_cases.rst  Layout of the reset and credit handshake RTL
.. ===========================================================================

==============================================
r19: layout of the reset and credit handshake
==============================================

1. Run
======

r19 is the first layout built by ``make signoff`` from a clean clone, at
commit dc2b7ec. The target ran synthesis, the equivalence proofs, every
layout stage to the GDS and the views, the sign-off command with
``--record -j 8``, and the project's own checks, in 26 minutes with no
step failing. The RTL is that of commit 7e5f441.

2. Cause
========

Two review cases held on the RTL of r18 (``doc/design_review.rst``,
R2-4 and R2-5). A core reset alone freed every tag while completions to
earlier requests could still arrive, and it restarted the credit counters
at zero while the controller still counted its credits as given. The RTL
now quarantines every tag on a core reset, with every age of the timeout
scan cleared, and runs a four-phase handshake on two new ports,
``rq_credit_init`` and ``rq_credit_init_ack``, before it counts credit
returns (interface, sections 2.4 and 6.5). The same commit decodes the
timeout ring's read and the thread start read, which could index past
their arrays' ends, so the equivalence proofs now run with every x of the
reference matched for each value.

The change adds two registers and the resets of 768 age bits. The new
ports join the request-side groups of the functional SDC and sit among
the ``rq_credit_*`` pins on the south edge.

3. Figures
==========

The slacks are the sign-off command's, setup at SS and hold at FF, over
the worse of the two modes. The own checks are ``make pnr-checks`` and
``make gray-check``. Every figure rests on the typical-only SRAM views and
is an estimate.

========================================= ================= =================
Figure                                    r18               r19
========================================= ================= =================
synthesized cells                         44,185            44,022
placed instances, without taps and fill   55,034            54,930
starting utilization                      53.76%            53.92%
setup WNS, functional, SS                 +61.6 ps          +87.7 ps
hold WNS, shift, FF                       +5.3 ps           +5.8 ps
hold WNS, functional, FF                  +7.9 ps           +10.2 ps
core_clk insertion at SS                  253 to 285 ps     250 to 279 ps
core_clk skew, unscheduled flops          31.3 ps           29.4 ps
largest schedule error, SS and FF         5.5 ps            6.5 ps
hold buffers at FF, share of cell area    4.88%             5.08%
SLVT share of instances                   3.4%              3.4%
router markers, overflow                  0, 0              0, 0
Gray pointer worst delay, SS              239.5 ps          232.0 ps
Gray pointer spread, SS                   41.2 ps           65.8 ps
write pointer lead at a reset assertion   -368.9 ps         -425.5 ps
power at TT, side configuration           111.05 mW         110.67 mW
IR drop, VDD and VSS                      1.63%, 1.41%      1.63%, 1.41%
========================================= ================= =================

The sign-off command passed 25 checks and left power and ir open, as
``signoff/pending`` lists them:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 217 s
   PASS  gatesim      24 of 24 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1074 s
   PASS  mutants      2 of 2 items passed, 1245 s
   SIGNOFF OPEN requester (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not run in this clone, because the clone had no copy
of the locked limits beside it. ``signoff/requester.limits.toml`` is
unchanged since r18. The power and IR-drop figures come from
``signoff/requester_power.toml`` on the same layout. The Gray pointer
spread grew because the write pointer's bit 3 now arrives latest, and it
stays under a seventh of its 500 ps limit.
