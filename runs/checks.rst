.. ===========================================================================
.. checks.rst  The layout's own checks seen to fail
.. ===========================================================================

=========================================
Own checks: failures on bad input
=========================================

1. Checks
=========

Each own check of the layout was run once on an input that must fail, and
failed with exit status 1. The table below lists the input and the line
that each printed; the reports were those of r13 with one value changed.

===================== ================================================ ===================================================================
Check                 Bad input                                        Output
===================== ================================================ ===================================================================
check_clock.py        schedule with tag_table_read at -90 ps           FAIL: tag_table_read at SS: -59.1 ps, +30.9 ps from -90.0
check_clock.py        core_clk registers up to 365 ps at SS            FAIL: insertion delay 365.0 ps over 350 ps
check_clock.py        report without its registers rows                FAIL: garbage.csv has no registers core_clk
check_clock.py        r07's layout against the first FF values         FAIL: tag_state_write at FF: +15.5 ps, +15.5 ps from +0.0
check_hold_buffers.py hold buffer area set to 900 um2                  FAIL: hold buffers over budget
check_hold_buffers.py report without the hold slack row                FAIL: nohold.csv has no slack hold
check_vt_mix.py       netlist of two SLVT and one RVT cell             FAIL: SLVT share over the limit
check_vt_mix.py       a netlist that does not exist                    FAIL: missing build/pnr/nothing.v
check_distances.py    one register moved 99 um from its pin            FAIL: ... wdata_in[33]: register ... 99.0 um away
check_floorplan.py    placement before the pin channels were fenced    FAIL: pin channel at x 177.8 holds 130 cells of other logic
check_floorplan.py    chains read without following repair buffers     FAIL: chain 15 does not reach scan_out[15]
check_gray.py         write_gray bit 4 at 820 ps at SS                 FAIL: write_gray at SS: worst delay 820.0 ps over 800 ps
check_gray.py         read_gray bit 5 at 760 ps at SS                  FAIL: read_gray at SS: spread 537.4 ps over 500 ps
check_gray.py         core reset indication arriving at 1400 ps at SS  FAIL: write_gray at SS: lead -79.4 ps, not above 0 ps
check_gray.py         report without read_gray bit 6                   FAIL: ...: read_gray has bits [0, 1, 2, 3, 4, 5], not 0 to 6
check_gray.py         a period written as a word                       FAIL: ...: unreadable line ...,core_clk,one thousand,...
check_gray.py         trace reset indication 600 ps later at SS        FAIL: read_gray at SS: lead at an asynchronous assertion -853.5 ps, not above -750 ps
gray_report.tcl       SDC without the write_gray max delay             a late path to ...write_gray[0]... is not bounded by a max delay
gray_report.tcl       floorplan database with the final SPEF           _077108_/Y drives a net without parasitics
check_macro_clocks    r16's final database                             1 of 20 macro clock pins off their clock: ...wclk from ...u_icg
merge_gds.py          r16's DEF without the SRAM allowance             merge_gds: 3 cells have no layout, such as ['fakeram_256x64', ...
check_floorplan.py    r20's placement, one inverter of a pair on a     FAIL: chain 2: u_desc_fetch.ram_write[1]$_SDFF_PP0_/SI is not on
                      scan net made a buffer                           the chain's previous output
check_views.py        Liberty at SS with rc_valid's setup arc 50 ps    FAULT model func_ss rc in setup: flat 120.314, model 70.419
                      slower                                           (at rc_sop), allowed 2.45 ps
check_views.py        LEF with the pin rq_valid moved by 48 nm         FAULT pins rq_valid: LEF [('M5', (60144, 0, 60168, 400))] against
                                                                       DEF [('M5', (60096, 0, 60120, 400))]
check_views.py        a session log that is missing                    FAIL: CheckError: missing ..._func_ss.log
check_views.py        Liberty at SS with every rc_* setup arc 50 ps    FAULT model func_ss rc in setup: model 170.419 above the flat
                      faster, on r20                                   OpenSTA slack 120.351 by more than 2.45 ps
views_timing.tcl      the kit's sequential libraries unchanged, so     VIEWS error: no rise clock edge passes clock gate
                      that OpenSTA drops the clock gates' rising       ...u_entry_gate.u_icg
                      edge in shift mode
equiv.sh (ECO 1)      e1a's final netlist, whose patch missed points   equiv eco1_final: FAIL (exit 1); Found difference for PO:
                      that change only when no payload byte differs    u_cpl_path.u_event_fifo_ram_1.u_macro.wdata_in[47]
equiv.sh (ECO 1)      e1c's final netlist, with one output of a        Verdict: REJECTED (exit 3): candidate-undriven-net ...
                      carried full adder left undriven                 eco1_net_342 has no source and is compared
eco_patch.py          e1g's final netlist given as the routed one      eco_patch: FAIL, no changed point: the new netlist equals
                                                                       the routed one
check_slew.py         e1's final database, which has no ICGx8DC gate   FAIL: func at SS: 0 gate pins, not 20
check_slew.py         the scratch database, with a copy of the limits  FAIL: func at TT: scratch_gate_0/GCLK slew 40.6 ps over 5.0 ps
                      that sets clock_slew_ps = 5
check_slew.py         a report of the scratch database with one gate's FAIL: shift at TT: scratch_gate_0/GCLK has no rise slew
                      rising slew written as none
slew_report.tcl       the scratch database read with e1's SPEF         scratch_gate_0/GCLK is on net scratch_gated_0, which has no
                                                                       driver or no parasitics
gated_clock_check.tcl e1's final database                              check: 20 of 20 macro clock pins fail the gated clock check
gated_clock_check.tcl the scratch database with the gates' own names,  FLOW: check: u_tag_table_ram_0.u_macro/rclk driven by
                      and BREAK_PIN u_tag_table_ram_0.u_macro/rclk     u_clock_mux_core.u_mux, not by
                                                                       u_tag_table_ram_0.u_read_gate.u_icg
eco2_gates.py         ECO 1's resynthesized netlist, which has no      eco2_gates: 0 SRAM clock gates found, 20 expected
                      SRAM clock gate
derive_ff_offsets.py  ECO 2's schedule with tag_table_write's FF       derive_ff_offsets: tag_table_write: scheduled FF offset +0 ps,
                      offset 5 ps later, on e2                         derived -4.9 ps
                      (``make eco2-ff-offsets-bad``)
gated_clock_check.tcl e2's final database with BREAK_PIN               FLOW: check: u_tag_table_ram_0.u_macro/rclk driven by
                      u_tag_table_ram_0.u_macro/rclk                   u_clock_mux_core.u_mux, not by
                      (``make eco2-clock-check-bad``)                  u_tag_table_ram_0.u_read_gate.u_icg
===================== ================================================ ===================================================================

The last two rows above the r20 rows come from r17. The check_floorplan.py
row from r20 shows the chain walk through inverter pairs, which counts
the inversions and fails on an odd count. The check_views.py rows come
from ``make views-check-bad`` on the r20 layout, which plants both faults
in copies of the views and passes only if the check fails on them. The
last row was run by hand on a copy of r20's views, to show the
comparison with flat OpenSTA failing on optimistic models. check_macro_clocks runs in the clock
and finish stages and stops the stage; merge_gds.py ended with status 1.
The check_gray.py and gray_report.tcl rows come from r18 and are
described in section 2. The views_timing.tcl row comes from r21, and the
rows of ECO 1 from the attempts that ``runs/eco1_poisoned.rst`` lists.

The ECO 2 rows were run before the ECO 2 layout existed, on e1's final
database and on a scratch copy of it. In the copy, each of the 20 macro
clock pins is driven by an ICGx8DC gate that stands on the site of the
buffer which drove the pin, wired to that buffer's net, the port's enable
net and scan_en. Its nets are not routed, and their parasitics are
estimated from the placement. The first two slew rows come from ``make
pnr-check-slew`` with ``PNR_DIR`` set to e1's folder and from ``make
pnr-check-slew-bad`` with ``PNR_DIR`` set to the copy's, each with ``-o``
on the database. The other two were run by hand with the same arguments.
The gated clock rows come from ``make eco2-clock-check`` and ``make
eco2-clock-check-bad`` with ``ECO2_FINAL_ODB`` set to e1's database and to
a second copy whose gates carry the gate table's names. On the ECO 2 layout ``make eco2-checks`` runs the same targets,
and ``eco2-clock-check-bad`` passes only if the check fails and names the
pin that it wired past its gate. The last three rows of the table come from ECO 2's gate table, from
``make eco2-ff-offsets-bad`` and from ``make eco2-clock-check-bad`` on the
ECO 2 layout e2 (commit cd9e24a).

A missing file, an unreadable line or a missing row ends each check with
FAIL and status 1, never with a pass. The check_distances.py line comes
from its first limit of 40 um from every pin, since replaced by 30 um from
the nearest pin that a register drives.

2. Event FIFO pointer buses
===========================

``make gray-check`` measures the two Gray pointer buses of the event FIFO
and the two reset indications beside them on the final layout. The router
times each corner in a session of its own, with that corner's SPEF and the
functional SDC, and writes ``build/checks/gray/gray_slow.csv`` and
``gray_fast.csv`` (``scripts/gray_report.tcl``). ``scripts/check_gray.py``
then prints one line per bus and corner to ``summary.txt``. ``make signoff``
runs it with the other own checks.

A bit's delay is its late delay from the launching flop's clock pin to the
D pin of its synchronizer's first stage, without clock latency, as the
SDC's max delay counts it. The spread of a bus is its largest bit delay
less its smallest. The reset indication of the launching side leaves one
clock edge ahead of the cleared pointer, so the lead of a bus is the
launching clock's period plus the earliest bit arrival less the latest
indication arrival, both with clock latency and from the same edge. The
SDC's hold false paths on these crossings are lifted in the session so
that the early search reaches them.

The limits are the following.

============= ========== ==============================================================
Figure        Limit      Reason
============= ========== ==============================================================
Worst delay   800 ps     The functional SDC's bound on the pointer bits
Spread        500 ps     Half the core_clk period, so that two successive pointer
                         values arrive in windows that stay apart
Lead          above 0    The far side is in reset before any bit of the cleared
                         pointer reaches it, and the registered read enable adds
                         one trc_clk cycle on top
Asynchronous  above the  The cleared pointer can leave at the first edge after the
lead          receiving  reset is asserted, so it may arrive first, but it is then
              period     captured at most one edge ahead of the indication, which
              less       the registered read enable covers
              250 ps,
              negated
============= ========== ==============================================================

The check passes on the layout of r18 with the figures below, from
``make gray-check``, which took 6 s for both corners. The limit of the
asynchronous lead is -1000 ps for write_gray, received on trc_clk, and
-750 ps for read_gray, received on core_clk.

========== ====== =========== ===== ======== ========= ============
Bus        Corner Worst delay Bit   Spread   Lead      Asynchronous
========== ====== =========== ===== ======== ========= ============
write_gray SS     160.6 ps    1     41.2 ps  631.1 ps  -368.9 ps
read_gray  SS     239.5 ps    2     25.1 ps  996.5 ps  -253.5 ps
write_gray FF     72.5 ps     1     16.3 ps  788.3 ps  -211.7 ps
read_gray  FF     109.5 ps    2     8.5 ps   1132.8 ps -117.2 ps
========== ====== =========== ===== ======== ========= ============

Both SPEF files hold the one extraction that the kit's rules give, so the
corners differ in their cell libraries only. The launching flops of each
bus see clock arrivals within 0.6 ps of each other at either corner, and
the spread leaves that skew out, as the SDC does.

The lead takes the reset indication as launched by a clock edge. On
assertion the reset synchronizer's output flop is set through its set pin
at any time before the edge that clears the pointer, so the asynchronous
lead is the lead less one launching period, taken with the set pin's delay
equal to the clock pin's. The set-to-output arc is not timed separately.

3. Slew at the SRAM clock pins
==============================

``make pnr-check-slew`` measures the slew at the output (GCLK) of every
ICGx8DC gate and at every macro clock pin of the layout in ``PNR_DIR``. The
router times each mode at SS, TT and FF in a session of its own, with that
mode's SDC and the layout's slow SPEF, since the kit has one set of
extraction rules (``scripts/slew_report.tcl``). ``scripts/check_slew.py``
then writes one line for each mode, corner and kind of pin to
``checks/slew/summary.txt`` in the layout's folder. ECO 2's checks run it,
and a layout without the 20 gates fails it.

The limits are the following. The check reads both from their sources.

================== ============= =============================================================
Limit              Corners       Source
================== ============= =============================================================
227 ps             SS, TT, FF    The macro views' transition limit on their clock pins
                                 (``default_max_transition``), which hold at every corner since
                                 the views are typical only
60 ps              TT            Sign-off's clock slew bar for asap7 (``clock_slew_ps``), which
                                 the limits file does not tighten
================== ============= =============================================================

The session reads the sequential libraries from a copy whose GCLK arcs
carry no condition, as the views check's OpenSTA sessions do, because a
timer that drops a gate's rising arc while scan_en is held at 1 leaves the
gate output without a rising slew in shift mode. A pin that no clock edge
reaches is written without a figure and fails the check, and so does a pin
on a net without parasitics. On the scratch database of section 1 the
router gave the same figures at TT with and without the conditions, in
both modes.

On e1, which has no gates, the check failed on the missing gates and on
three macro clock pins over the TT bar. The table below gives its worst
macro pin in each corner, the same in both modes.

====== ======== ================================ ======
Corner Worst    Pin                              Limit
====== ======== ================================ ======
SS     117.7 ps u_desc_ram_0.u_macro_high/clk    227 ps
TT     93.9 ps  u_desc_ram_0.u_macro_high/clk    60 ps
FF     82.5 ps  u_desc_ram_0.u_macro_high/clk    227 ps
====== ======== ================================ ======

The other two pins over 60 ps at TT were ``u_tag_table_ram_2.u_macro/rclk``
(83.5 ps) and ``u_cpl_path.u_tag_state_ram_0.u_macro/rclk`` (65.8 ps).
The six sessions took 15 s in all.

4. Spares and the metal-only fix
================================

The checks that ECOs 3 and 4 added or changed were run once each on an
input that must fail, and failed. The table below gives the input and the
line printed. The ECO 3 rows come from ``make eco3-checks`` on e3, whose
``-bad`` targets plant the faults in copies; the ECO 4 rows from ``make
eco4-checks`` on the final e4 of commit ee4564b and, for the patch and
route scripts, from the attempts of the ECO 4 run record.

======================== ================================================ ===================================================================
Check                    Bad input                                        Output
======================== ================================================ ===================================================================
def_hold.py compare      e3's DEF with one start wire point moved         compare: FAIL: _000001_ differs from the start
                         (``make eco3-held-check-bad``)
scan_shift.py            e3's netlist with a spare flop renamed out of    scan: stray_00_flop (DFFHQNx1_ASAP7_75t_R) is a plain flop on no
                         the pattern (``make eco3-scan-check-bad``)       chain and no spare
scan_shift.py            e3's netlist with a spare flop's D off its tie   scan: spare flop spare_00_flop has D on no tie-low net
                         net (``make eco3-scan-check-bad``)
check_floorplan.py       e3's DEF with a channel spare renamed out of     check_floorplan: FAIL: pin channel at x 17.8 holds 1 cells of other
                         the pattern (``make eco3-channel-check-bad``)    logic, such as stray_channel_cell
scan_shift.py            e4's netlist without the register map            scan: spare flop spare_15_flop has CLK and D on no tie-low net
                         (``make eco4-scan-check-bad``)
eco4_proof.py            e4's final netlist with the decode registers'    proof: u_cfg_axil.unlisted_q$_DFF_P_: next state differs
                         spares swapped in the map
                         (``make eco4-proof-bad``)
eco4_patch.py assign     a register map naming spare_00_flop, not the     eco4_patch: FAIL, the register map names spare_00_flop, but the
                         nearest free spare flop                          nearest free spare flop is spare_17_flop
eco4_wiring.py judge     a scratch route with a branch against another    judge: FAIL, 2 anchors to move
                         net at two anchors (final e4, first try)
eco4_wiring.py prepare   a 2-pin net cut at its only sink, first form     eco4_wiring prepare: FAIL: _030688_: the cut splits the wiring of
                         of the connectivity test                         its kept pins
eco4_finish.tcl          a splice whose branch shorted another net        [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.
======================== ================================================ ===================================================================

The eco4_wiring.py prepare row is the check's first form, which took each
shape of a pin for a pin of its own; it was corrected to join a pin's
shapes, and no failing input of the corrected form was kept. ECO 4's bench
variants, eleven broken copies of the patched RTL, each fail a run of
``make eco4-bench-bad``.
