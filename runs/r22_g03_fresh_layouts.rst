.. ===========================================================================
.. r22_g03_fresh_layouts.rst  Run record of layouts r22 and g03
.. ===========================================================================

==================================================
Cranbrook-REQ requester: run record of r22 and g03
==================================================

1. Runs
=======

Layout r22 is release 1.4: release 1.3's function with the timeout scan
repaired, synthesized and laid out afresh by the main flow at 1.0 GHz in
release 1.0's outline, pins and pin order. Layout g03 is release 2.1: the
same sources at 1.2 GHz by the grade's flow. Both replace ECO layouts or
the layout of an older source (e4 and g02), so that each released
configuration is laid out once from the sources in ``rtl/``.

The two repairs that the layouts carry are described below, then the
source and flow changes, the layouts and their sign-off. The picture of
r22 is ``doc/layout.png`` and that of g03 ``runs/g1200_layout.png``, each
drawn by its make rule from the final DEF.

2. Timeout scan
===============

The scan dropped the visit of a quarantined tag whose age reached the
limit while any timeout event was outstanding, counted as ``token_count``
or the quarantine flag. The hazard that the rule guards against is only
the visited tag's own event, whose lookup would read the static entry of
the tag's next request. A run of timeouts at ``TIMEOUT.divider = 1`` that
met a quarantine end lost two cycles each time the visit was refused with
one or two events of other tags waiting, so every tag drifted off its
512-cycle place in the scan. Nothing was lost, but timeouts and quarantine
ends came late, and under completion traffic a lookup kept off the table
port held every quarantine end for as long.

The repair (commit 04e7fff) compares the visited tag with the quarantine
register, the six ring entries, each with a valid flag set at its write
and cleared at its grant, and the three lookup stages, and refuses the
quarantine end only on a match. Two assertions tie the ring's valid flags
to its waiting count and ``lookup_done`` to a grant three cycles earlier.

The bench's ``timeout_phase`` case, chained in the ``+test=timeout`` run
(the bench holds twelve runs at most), writes ``TIMEOUT`` as
``0x00010001``, lets four threads issue 256 unanswered 4-byte MRd, waits
for ``TAGS_BUSY`` to read zero, issues them again and compares each tag's
two timeout cycles modulo 512, within 2 cycles. It also checks one timeout
event per tag and pass and no drop. Its figure is the worst phase
difference:

============================ ================= ================= ===========
RTL                          1.0 GHz           833 ps, grade     Verilator
============================ ================= ================= ===========
Timeout scan of 0b80685      44 cycles, FAIL   44 cycles, FAIL   44, FAIL
Repaired scan                0 cycles, PASS    0 cycles, PASS    0, PASS
============================ ================= ================= ===========

On the old scan every one of the 256 tags moved, by 4 to 44 cycles. The
old scan passes the twelve runs of the bench as it was before this case.

3. Gray pointer check
=====================

``scripts/check_gray.py`` fixed its spread limit at 500 ps and the
receiving period of ``read_gray`` at 1,000 ps, so the 1.2 GHz grade was
checked against 500 ps and -750 ps where its own rules give 416.5 ps and
-583 ps. Both limits follow ``CORE_CLK_PERIOD_PS`` (commit 8d44b53), and the
check fails when the report's core_clk period disagrees. ``make
gray-check-bad`` writes two copies of the SS report, one 20 ps past each
rule, and passes only if the check fails each on that rule:

====== ================================== ============================ ==================
Layout Copy                               Corrected check              Check of 0b80685
====== ================================== ============================ ==================
r22    ``write_gray`` spread 520.0 ps     FAIL, over 500.0 ps          FAIL
r22    asynchronous lead -770.0 ps        FAIL, not above -750.0 ps    FAIL
g03    ``write_gray`` spread 436.5 ps     FAIL, over 416.5 ps          PASS
g03    asynchronous lead -603.0 ps        FAIL, not above -583.0 ps    PASS
====== ================================== ============================ ==================

On the grade the fastest ``write_gray`` bit takes 428.7 ps at SS, so the
spread copy sets the slowest bit 10 ps under the SDC's 800 ps bound and
brings the fastest down to keep the spread (commit fd7b14e). The layouts
themselves pass: spread 73.3 ps and 7.2 ps, asynchronous lead -326.0 ps and
-235.6 ps at SS on r22 and g03.

Release 2.0's layout g02 was built again at commit 0b80685 in a clone of
its own, byte for byte (DEF MD5 ``e631cf51``, netlist ``086728a3``), and
the corrected check read its reports with ``CORE_CLK_PERIOD_PS`` at 833. It
passes: ``write_gray`` spreads 37.5 ps against 416.5 ps, and the worst
asynchronous lead, ``read_gray``'s, is -164.0 ps against -583.0 ps, both
at SS. Release 2.0 was checked against the wrong limits, but its layout
meets the right ones.

4. Sources, synthesis and flow
==============================

The sources are ECO 4's patched copy, byte for byte, with the scan repair
on top, and the reference model's vectors did not change. The main flow
took over the grade's stages: the clock gates placed and held beside
their pins at placement, the spare stage before the tree, the chains ended
at the gates, and ``test_mode``'s tree sized by the repairs. ECO 2's gated
schedule became the release's. The slew, gated clock and FF offset checks
with their bad copies run on both layouts.

Synthesis gave the areas below, with the macros. The starting utilization
must stay within 53% plus or minus 1%.

======================== ============ ============ =========== ===============
Netlist                  Period       Effort       Area um2    Start
======================== ============ ============ =========== ===============
release, RVT and LVT     1,000 ps     default      11,625.0    about 54.1%
release, RVT and LVT     1,000 ps     highest      11,589.6    53.92% (r22)
grade, RVT, LVT, SLVT    833 ps       highest      11,594.6    53.94% (g03)
======================== ============ ============ =========== ===============

The timeout scan's compare adds about 29 um2 against g02's netlist
(11,565.5 um2). The release now synthesizes at the highest effort, as the
grade does.

5. Layouts
==========

Both layouts ran from the netlist to GDS in one pass with eight threads,
r22 in about 3 minutes. The scan swap took 12,297 flops into 16 chains
(14 of 850 or 851 on core_clk, 97 on cfg_clk, 290 on trc_clk), the gates
landed 0.70 to 3.84 um from their pins, and the spare stage put 690 cells
in 46 clusters, 14 of them in pin channels, within 3.33 um (r22) and
2.97 um (g03) of their grid points. Global routing left no edge over
capacity, and detailed routing no marker after the repair stage.

The own checks then failed on two points, and both were mended without a
new layout.

* FF offsets. The schedules' FF columns had been derived on e2 and g02.
  On the new layouts the derivation differed by up to 3.1 ps (r22,
  ``tag_state_write``) and 2.6 ps (g03, ``tag_table_write``), over the
  check's tolerance. The columns now hold the derivation on r22 and g03,
  rounded to ps. The layout reads only the SS column, and the stages run
  again from the tree gave the same databases byte for byte (final DEF MD5
  ``fa84ef38`` and ``5b432eaa``).

  ================== ====== ========== ========== ========== ==========
  Group              SS     FF on e2   FF, r22    FF on g02  FF, g03
  ================== ====== ========== ========== ========== ==========
  descriptor_read    -60    -48        -46        -43        -44
  tag_table_read     -60    -46        -47        -48        -47
  tag_table_write    0      -5         -6         -2         -5
  tag_state_read     -60    -46        -44        -43        -45
  tag_state_write    0      -2         -5         -6         -4
  event_fifo_write   0      -4         -6         -6         -4
  ================== ====== ========== ========== ========== ==========

* Gated clock check on g03. The repairs gave the two gates of
  ``u_tag_table_ram_2`` a branch of the scan enable tree of their own
  (``scan_en`` through six inverters and a buffer) that feeds no scan flop,
  and the check took only nets on a scan flop's or an ``ICGx1``'s SE as
  scan enable nets. A net that carries ``scan_en`` through buffers or pairs
  of inverters counts as well (commit f08273c), and the bad-input run also
  moves one gate's test enable to the inverted scan enable, which the
  check names.

6. Sign-off
===========

The first runs of each configuration, in the working tree, found nothing
in the layouts. On r22 the lock check failed, because the locked limits of
a 2:1 derivative were not in the project yet, and on both the record check
failed, because the new bench figure and the new layouts' figures were not
yet recorded:

.. code-block:: text

   r22, first run (13 min 13 s):
   FAIL  lock         1 of 2 items passed, 0 s
           fail files: 1 of 3 locked files are missing or changed: signoff/requester_2to1.limits.toml
   FAIL  record       23 of 26 items passed, 0 s
           fail power_mw: 60.6, recorded as 110.43 (within 2.21)
           fail setup_slack_ns: 0.076883, recorded as 0.1163 (within 0.02)
   g03, first run (12 min 20 s):
   FAIL  record       25 of 26 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_timeout_phase_cycles

With the limits copied, each configuration ran again with ``--record``:

.. code-block:: text

   r22 (12 min 29 s):
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed, 727 s
   figures: ... synth_cells=43308 ... cell_area_um2=8595.7 wire_length_um=4.491e+05 power_mw=60.6
            period_ns=1 setup_slack_ns=0.076883 hold_slack_ns=0.007427 ...
   SIGNOFF PASS requester: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   g03 (12 min 56 s):
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... synth_cells=43319 ... cell_area_um2=8652.8 wire_length_um=4.6101e+05 power_mw=72.388
            period_ns=0.833 setup_slack_ns=0.006214 hold_slack_ns=0.006254 ...
   SIGNOFF PASS requester_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run wrote its figures to ``runs/signoff.csv`` in place of those of r20
and g02, so the record check had nothing to compare in these runs.

7. Results
==========

The table below sets the new layouts against the ones that they replace.
The figures of e4 and g02 are those of their release runs; the others come
from the runs of section 6 and the own checks.

=================================== ============== ============== ============== ==============
Figure                              e4, release    r22, release   g02, release   g03, release
                                    1.3            1.4            2.0            2.1
=================================== ============== ============== ============== ==============
Worst setup slack at SS             +110.2 ps      +76.9 ps       +22.3 ps       +6.2 ps
Worst hold slack at FF, func        +6.2 ps        +7.4 ps        +6.5 ps        +6.3 ps
Worst hold slack at FF, shift       +5.7 ps        +7.9 ps        +8.9 ps        +11.2 ps
Power at TT, workload               60.23 mW       60.6 mW        72.35 mW       72.39 mW
Static IR drop, VDD and VSS         n/r            0.78%, 0.63%   0.89%, 0.76%   0.97%, 0.69%
Synthesized cells                   44,357         43,308         43,088         43,319
Cell area                           8,589.4 um2    8,595.7 um2    8,644.2 um2    8,652.8 um2
Wire length                         456,810 um     449,102 um     458,373 um     461,010 um
SLVT share                          n/r            3.3%           3.7%           4.1%
Hold buffers at FF                  n/r            4.94%          5.54%          5.21%
core_clk insertion at SS            n/r            273.5 to 303.1 260.4 to 298.7 273.2 to 300.3
                                                   ps             ps             ps
Offsets from intended, SS and FF    n/r            within 3.4 ps  within 9.0 ps  within 4.5 ps
Mutants caught, all and control     28/30, 19/20   28/30, 19/20   26/30, 19/20   26/30, 19/20
Timeout phase, worst                not run        0 cycles       not run        0 cycles
=================================== ============== ============== ============== ==============

r22's worst setup path is ``rc_valid`` into the checker's S0 tag
register, an input against its budget of 450 ps, and g03's is
``rc_hdr[58]`` into ``offer_held``, the allocator's hold of a tag that a
completion names. Both are input paths from the ports. e4 kept r20's
placement and its margin on them; what costs the fresh layouts that
margin (the netlist of the highest effort, the spares or the gates in the
channels) was not traced. Every goal and limit holds.

8. Not checked, and weaknesses
==============================

* The ``timeout_phase`` case sends no completion, so it exercises neither
  of the scan's remaining stops (six events waiting, or a tag's own event
  still outstanding) nor timeout events that meet checker events. Its
  phase check is relative: a scan that stepped at a wrong period that is a
  multiple of 512 would pass it, and only the bench's absolute bound of 528
  cycles from request to timeout would catch that.
* The own-tag stop itself, a quarantine end while the tag's own event
  still waits, is not reached by any bench run.
* The mutants that survive on r22 are release 1.3's: the event FIFO's
  ``read_reset_n`` held high (all), ECO 2's ``scan_en`` inverted at one
  event FIFO read gate (all), and one inversion in ``cfg_axil``'s read port
  after a configuration-side reset (control).
* g03's setup margin is 6.2 ps, against g02's 22.3 ps, on a port path.
* At the grade the same four mutants survive as on g02: with r22's two,
  the inverted ``alloc_tag`` bit in the allocator's hold compare and
  ``~seen`` held high in the free-tag pick, which the bench catches at
  1.0 GHz but whose throughput windows fail only below 256 Gb/s.
