.. ===========================================================================
.. r21_views_pessimism.rst  Clock gates in the views check's OpenSTA timing
.. ===========================================================================

====================================================
r21: clock gates in the views check's OpenSTA timing
====================================================

1. Run
======

The views check of the release layout (r20, commit bf2f906) reported the
router's flat timing, and so the Liberty models, up to 49.5 ps more
pessimistic than OpenSTA's flat timing at the ``scan`` outputs' hold in
shift mode at SS, and 10.7 ps at FF. r21 traces that difference on copies
of the release build's ``7_final.odb``, ``final.v``, ``final.def``, both
SPEF files, hand-off views and committed session logs, in a scratch folder
outside the repository (``/var/cache/cranbrook-req/views_probe``). The
layout was not changed.

2. Traced path
==============

The router timed the worst hold path of the ``scan`` outputs from a scan
flop behind a clock gate to ``scan_out[0]``. The sessions read the slow
libraries, ``final_slow.spef`` and the release plain SDC
``requester_shift_ss.sdc``, and were reported with ``report_checks
-path_delay min -to scan_out[0] -format full_clock_expanded -fields {slew
cap input_pins fanout} -digits 3``, and ``report_arrival`` at each pin of
the clock path where OpenSTA found no path. The table below gives the
early arrival at each stage in ps. The third column is OpenSTA with the
kit's libraries, the fourth with the sequential cells read as section 3
describes.

=============================================== ========== ============== ==============
Pin                                             Router     OpenSTA, kit   OpenSTA, copy
=============================================== ========== ============== ==============
``rebuffer6350/A`` (``scan_clk`` port buffer)   19.695     19.70          19.699
``rebuffer6350/Y``                              92.548     92.55          92.549
``u_clock_mux_core.u_mux/Y`` (AO22x2)           138.203    138.20         138.204
``clkbuf_0__013049_/Y``                         166.498    165.60         165.604
``clkbuf_leaf_0__013049_/Y``                    206.060    205.16         205.156
``...g_entry[0].u_entry_gate.u_icg/CLK``        207.457    206.55         206.553
``...u_icg/GCLK`` (ICGx1, rising edge)          240.045    none           239.145
``clkbuf_0__013061_/Y``                         267.407    none           266.514
``clkbuf_2_0__f__013061_/Y``                    287.928    none           287.034
``clkbuf_leaf_1__013061_/Y``                    316.767    none           315.865
``...g_entry[0].entry[104]$_DFF_P_/CLK``        318.679    none           317.777
``...entry[104]$_DFF_P_/QN`` (SDFHx1)           407.925    none           407.030
``output5619/Y`` (BUFx2)                        462.594    none           461.705
``scan_out[0]``                                 465.439    none           464.550
required time (8 uncertainty, 305.106 budget)   313.106    none           313.106
slack                                           152.333    no path        151.444
=============================================== ========== ============== ==============

Both timers read the same four slow libraries of each threshold voltage
and the typical SRAM views, the same SPEF in full, the early derate of
0.95 on cells and nets from the SDC and no POCV. Both left the same 693
drivers unannotated (``report_parasitic_annotation -report_unannotated``),
609 tie cells and 84 unused SRAM read outputs, none on this path. The path
has no clock reconvergence, and the port load is 4 fF of pin and 3.13 fF
of wire in both.

The first stage that differs is the clock gate's output. OpenSTA with the
kit's libraries carried only the falling edge of ``scan_clk`` through
``u_icg`` (arrival 5241 ps), so the flop had no active edge, started no
path and was never an endpoint. Its worst ``scan`` output hold was
therefore ``scan_out[12]`` at 201.855 ps, from a register outside the
gates. The same session timed 17,408 hold endpoints in shift mode where
the router timed 25,991. The 0.9 ps that remain between the router and
OpenSTA enter at the clock mux, whose output slew is 29.95 ps in the
router and 25.66 ps in OpenSTA for the same delay. That was not traced
further.

3. Cause and fix
================

The kit's ICGx1 gives three arcs from CLK to GCLK: a falling arc under
``ENA+(!ENA*SE)``, a falling arc under ``!ENA*!SE`` and an unconditional
arc with both edges. ``report_edges`` in OpenSTA 3.1.0 showed the
unconditional arc "Disabled by constant" in shift mode:

.. code-block:: text

   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 34.31:39.10
     v -> v 31.61:35.79
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 31.21:35.32

OpenSTA drops an unconditional arc once another arc between the same
pins has a condition that holds. The shift SDC holds ``scan_en`` at 1,
which reaches every gate's SE pin, so the first condition holds and the
only arc with a rising edge is dropped at all 26 clock gates. The router's
timer keeps the unconditional arc (its ``report_edges`` shows it enabled),
as later OpenSTA sources also do where the conditional arc lacks one of
its edges. In the functional mode ``scan_en`` is 0, neither condition is
constant and both timers agree. The router's timing, and so the Liberty
models, is the right one, so the views are still written by the router.

``scripts/views_timing.tcl`` now reads the sequential libraries of its
OpenSTA sessions (the committed SDC that writes the plain SDC, and the
plain SDC in the views check) from a temporary copy in which the GCLK
timing arcs of the clock gates have no ``when`` or ``sdf_cond``. OpenSTA
then times every arc of the gate. For ICGx1, the only gate of the
netlist, this gives the router's delays, since the second conditional arc
has the same fall table as the unconditional one. The same sessions now
fail if any clock gate passes only one of the edges that reach its CLK
pin.

The mean clock arrival that the port budgets count from now includes the
registers behind the gates, so the shift mode's plain SDCs change. The
table below gives the budgets before and after. Each output's minimum is
the negative of the inputs' minimum. The functional plain SDCs are
unchanged.

=========================== ============ ============
Budget in shift mode, ps    Before       After
=========================== ============ ============
input, min, SS              305.1059     308.5720
input, max, SS              4358.4483    4364.3572
output, max, SS             3641.5517    3635.6428
input, min, FF              184.1221     183.8127
input, max, FF              4211.7279    4214.8487
output, max, FF             3788.2721    3785.1513
=========================== ============ ============

4. Figures
==========

The four Liberty files were written again with ``flow/views.tcl`` as the
hand-off views rule runs it, from the copied database and SPEF, and came
out byte for byte equal to the release files. The plain SDCs were written
again by the committed sessions, and the check ran on both sets, as
below for shift mode at SS (SCRATCH is the scratch folder, PNR the
router's command of the make files):

.. code-block:: text

   VIEW_ROLE=committed VIEW_MODE=shift VIEW_CORNER=slow VIEW_SDC=constraints/shift.sdc \
     VIEW_NETLIST=$SCRATCH/pnr/final.v VIEW_SPEF=$SCRATCH/pnr/final_slow.spef \
     VIEW_PLAIN=$SCRATCH/handoff_after/requester_shift_ss.sdc \
     sta -no_init -no_splash -exit -threads 4 scripts/views_timing.tcl
   python3 scripts/check_views.py --handoff $SCRATCH/handoff_after --def $SCRATCH/pnr/final.def \
     --db $SCRATCH/pnr/7_final.odb --netlist $SCRATCH/pnr/final.v \
     --spef-slow $SCRATCH/pnr/final_slow.spef --spef-fast $SCRATCH/pnr/final_fast.spef \
     --committed $SCRATCH/views_work_after --work $SCRATCH/check_after \
     --report $SCRATCH/reports/views_after.txt \
     --router "$PNR -no_init -no_splash -exit -threads 1" --jobs 4

The check before the fix ran the same way from a ``git archive`` of
commit 364a36e, whose check scripts are those of bf2f906, on the release
views and committed logs, and gave the
release report again row for row. Both passed. The table below compares
them. A negative difference means the router is more pessimistic than
OpenSTA.

=============================================== ==================== ====================
Figure                                          Before               After
=============================================== ==================== ====================
router less OpenSTA, worst, shift SS            -49.522 (scan hold)  -2.352 (ev in setup)
router less OpenSTA, worst, shift FF            -10.689 (scan hold)  -5.418 (rq in setup)
router less OpenSTA, worst, functional          -5.659 (rq in setup) -5.659 (rq in setup)
router less OpenSTA, most optimistic            +1.646               +1.646
model less OpenSTA, most optimistic             +2.453               +2.453
model less router, largest of any row           2.964                2.964
``scan`` out hold, shift SS, router             152.333              148.867
``scan`` out hold, shift SS, OpenSTA            201.855 (``[12]``)   147.978 (``[0]``)
``scan`` out hold, shift FF, router             64.739               65.049
``scan`` out hold, shift FF, OpenSTA            75.428 (``[14]``)    64.805 (``[0]``)
worst hold, shift SS, OpenSTA                   35.509               33.080
worst hold, shift FF, OpenSTA                   10.714               5.293
=============================================== ==================== ====================

The worst shift-mode hold in OpenSTA is now at the same scan input as in
the router, ``u_req_build.g_header[3].header[76]$_DFF_P_/SI``, where the
router gives 33.106 ps at SS and 5.318 ps at FF. The allowance of
``scripts/check_views.py`` was not changed.

``--bad-copy`` on the new views still failed as it should:

.. code-block:: text

   FAULT model func_ss rc in setup: flat 120.314, model 70.419 (at rc_sop), allowed 2.45 ps
   FAULT pins rq_valid: LEF [('M5', (60144, 0, 60168, 400))] against DEF [('M5', (60096, 0, 60120, 400))]
   VIEWS CHECK: FAIL
   bad copy: slower arc caught, moved pin caught

The clock gate test was seen to fail on the kit's libraries, in a copy of
the new script that reads them unchanged, on the shift plain SDC at SS:

.. code-block:: text

   VIEWS error: no rise clock edge passes clock gate g_thread[0].u_thread_engine.g_entry[0].u_entry_gate.u_icg

5. Not checked
==============

The functional mode's router pessimism of up to 5.7 ps (``rq`` inputs'
setup at FF, also 5.4 ps in shift mode) and the 0.9 ps at the clock mux
were not traced. Whether the sign-off command's own timing meets the same
arc was not checked; OpenROAD 26Q2, read with the same netlist, SPEF and
SDC in a probe session, also showed the arc disabled and no path to
``scan_out[0]``. No ``make views-check`` ran in the build folder, so
``build/handoff`` still holds the shift plain SDCs of the release until
the next make.
