.. ===========================================================================
.. r01_regfile_pin_access.rst  Register-file pins against the M5 tracks
.. ===========================================================================

=========================================
r01, r02: register-file pin access
=========================================

1. Finding
==========

The first full route (r01) left 2258 router markers. Apart from the
descriptor RAMs' edge (record r03), they stood in three columns, each at the
pin edge of one register file:

.. code-block:: text

   433 markers at x 177 um   u_tag_table_ram_0 (MY, pins east)
   321 markers at x 241 um   u_tag_table_ram_3 (R0, pins west)
   259 markers at x 258 um   u_cpl_path.u_tag_state_ram_0 (MY, pins east)
   Metal Spacing  srcs: net:_015078_ inst:u_tag_table_ram_3.u_macro  on Layer M4
   Corner Spacing srcs: net:_015138_ net:VDD                         on Layer M4

2. Cause
========

The register files' pins are 24 nm squares of M4 at the macro edge, 24 nm
from the ends of the macro's M4 supply stripes and beside its obstruction.
Where an M5 track crossed a pin, the router reached it with a V4 via, whose
M4 landing is 46 nm wide and breaks spacing to the stripe and the
obstruction. Where no track crossed it, the router came in along M4 and
left no marker: the five other register-file edges were clean, and each of
them had its pin column between two tracks.

3. Fix
======

The floorplan now sets each register file's origin so that its pin column
lies midway between two M5 tracks (``pin_between_tracks`` in
``flow/floorplan.tcl``). Back-to-back macros keep a 0.2 um gap, since
abutted obstructions gave four spacing markers on M1 to M3.

The table below compares the router's markers before and after.

========================================= ========== ==========
Markers                                   r01        r02
========================================= ========== ==========
at register-file edges                    1013       0
elsewhere                                 1245       1243
of these, at the descriptor RAMs' edge    .          1215
========================================= ========== ==========

The remaining markers belong to the descriptor RAMs and are recorded in
r03.
