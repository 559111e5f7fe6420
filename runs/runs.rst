.. ===========================================================================
.. runs.rst  Table of the layout runs of the requester
.. ===========================================================================

=====================================
Cranbrook-REQ requester: layout runs
=====================================

1. Runs
=======

The table below lists each layout run that decided something. Slacks are in
ps at the slow corner (SS, setup) and the fast corner (FF, hold), with the
functional constraints and 5% OCV. Runs that stop before extraction give
slacks on the estimates of global routes, marked *est*. Overflow counts
gcell edges over the capacity that the layer adjustments leave, and DRC
counts the router's markers after detailed routing. Area is the standard
cells' area and their share with the macros of the core. Every figure
rests on the typical-only SRAM views and is an estimate.

===== ======================================= ========= ============ ===== ============ ========== ===== ==================
Run   Change                                  Stage     WNS setup    TNS   WNS hold     Overflow   DRC   Area
===== ======================================= ========= ============ ===== ============ ========== ===== ==================
r01   first route, 8 threads, die 332 x 83    route     +42.9 *est*  0     +9.4 *est*   30 edges   2258  15075 um2, 57%
r02   register-file pins between M5 tracks    route     .            .     .            .          1243  .
r03   V3 and V4 kept off the descriptor pins  route     .            .     .            .          1759  .
r04   descriptor pin stubs as wires           route     .            .     .            .          1741  .
r05   descriptor pin stubs as special wires   route     .            .     .            .          2535  .
r06   4 x 256x64 upright, development netlist route     .            .     .            .          10    .
r07   4 threads, die 310.8 x 77.7, SLVT tree  ECO       +71.1 *est*  0     +10.9 *est*  41 edges   1260  13069 um2, 56%
r08   r07 with the descriptors on 4 x 256x64  final     +39.4        0     +10.5        443 edges  0     13133 um2, 56%
r09   r08, denser grid, lower adjustment      final     +41.4        0     +9.0         111 edges  0     13142 um2, 56%
r10   r09 with shift mode in the ECO's repair  final     +34.9        0     +9.5         95 edges   0     13129 um2, 56%
r11   committed RTL on 4 x 256x64             final     n/r          n/r   +4.6         n/r        0     n/r
r12   r11 with handshake pins first           final     +29.8        0     +6.8         n/r        0     n/r
r13   r12 with trc_clk balanced to core_clk   final     +70.9        0     +7.6         0          0     13306 um2, 57%
r14   r13 on later RTL, FF schedule measured  final     +44.9        0     +6.6         0          0     13340 um2, 57%
r15   r14 built from an empty folder          final     +91.4        0     +6.5         0          0     13329 um2, 57%
r16   r15 on later RTL, sign-off slack        final     +37.1        0     +5.3         0          0     13324 um2, 57%
r17   own-net SRAM clocks, empty SRAM cells   final     +70.6        0     +3.5         0          0     13347 um2, 57%
r18   scan enable tree repaired, RTL f253250  final     +61.6        0     +5.3         0          0     13477 um2, 58%
r19   reset and credit RTL, make signoff      final     +87.7        0     +5.8         0          0     13509 um2, 58%
r20   fan-in placed after port registers      final     +116.3       0     +5.4         0          0     13481 um2, 58%
e1    ECO 1 on r20: poisoned completions      final     +116.3       0     +5.5         n/r        0     13487 um2, 58%
e2    ECO 2 on e1: SRAM clock gates           final     +116.3       0     +5.2         n/r        0     13495 um2, 58%
e3    ECO 3 on e2: 690 spare cells            final     +116.3       0     +5.2         n/r        0     n/r
e4    ECO 4 on e3: metal-only fix on spares   final     +110.2       0     +5.7         n/r        0     n/r
g01   1.2 GHz grade, first layout             final     +17.4        0     +5.4         0          0     8648 um2, 58%
g02   g01, test_mode tree, spare ties held    final     +22.3        0     +6.5         0          0     8644 um2, 58%
r22   release 1.4: ECOs in the sources, scan  final     +76.9        0     +7.4         0          0     8596 um2, 58%
      repaired, laid out afresh
g03   release 2.1: r22's sources at 1.2 GHz   final     +6.2         0     +6.3         0          0     8653 um2, 58%
===== ======================================= ========= ============ ===== ============ ========== ===== ==================

A dot means the run changed the routing only, so its timing and area are
those of the run above, and n/r a figure that was not recorded. From r10
on, the hold column is the worse of the functional and the scan shift
mode. r08 to r10 run the netlist of a patched copy of
the RTL in ``build/alt_rtl`` (``ram_256x128`` on two ``fakeram_256x64``) and
are not the committed design. From r11 on the committed RTL builds the
descriptor memory from the same four macros. r16 to r20 give the sign-off
command's slacks. r17's electrical group failed on the scan enable's
slew, as its record says, and r18 passes it. e1 is ECO 1 on r20's routed
database, which routes only the nets that it touched. e2 is ECO 2 on e1's
routed database in the same way. e3 adds the spares to e2 and routes only
their tie nets, with every other wire held, and e4 makes its change in
metal alone on e3's spares; their area was not recorded, and the spares
add 57.0 um2 of cells to e2's. g01 and g02 are the 1.2 GHz grade, laid
out afresh from its own synthesis at 833 ps; their slacks are at that
period, from the sign-off command, and their area includes the spares.
r22 and g03 are releases 1.4 and 2.1, laid out afresh from the sources
that hold the ECOs' function and the repaired timeout scan, at 1.0 GHz
and 833 ps; their slacks are the sign-off command's and their area
includes the spares.

2. Records
==========

* ``r01_regfile_pin_access.rst``: r01 and r02.
* ``r03_descriptor_pin_access.rst``: r02 to r06 and r08.
* ``r07_clock_tree_and_schedule.rst``: the clock tree and the skew
  schedule in r07 and r08.
* ``r09_power_grid.rst``: the grid's straps and the routing adjustment in
  r09.
* ``r10_shift_mode_hold.rst``: hold in the scan shift mode in r10.
* ``r13_committed_design.rst``: the committed design in r11 to r16.
* ``r17_macro_clocks_and_abstracts.rst``: the macro clock sources, the
  SRAM abstracts in the GDS and the sign-off groups of r17.
* ``r18_scan_enable_slew.rst``: the scan enable tree's slew in r18.
* ``r19_reset_cases.rst``: the reset quarantine and credit handshake RTL
  in r19, the first layout built by ``make signoff`` from a clean clone.
* ``r20_port_register_placement.rst``: the placement around the moved
  port registers and the reset inputs' buffers in r20.
* ``r21_views_pessimism.rst``: the views check's OpenSTA timing of the
  clock gates in shift mode, on r20's views.
* ``eco1_poisoned.rst``: ECO 1 on r20, its patch, attempts e1a to e1h and
  figures.
* ``eco2_sram_clock_gating.rst``: ECO 2 on e1, its gates and chain trims,
  schedule, power, attempts e2a and e2b and figures.
* ``eco3_spare_cells.rst``: ECO 3 on e2, the spare grid, clusters and map,
  the held route of the tie nets, and figures.
* ``eco4_metal_fix.rst``: ECO 4 on e3, the patch onto the spares, the
  registered decode, wiring cuts and branches, attempts and figures.
* ``g1200_speed_grade.rst``: the 1.2 GHz grade, layouts g01 and g02.
* ``r22_g03_fresh_layouts.rst``: releases 1.4 and 2.1, layouts r22 and
  g03, the timeout scan and Gray pointer check repairs.
* ``signoff_runs.rst``: the whole sign-off runs on r15, r18, r19, r20, e1
  to e4, g01, g02, r22 and g03.
