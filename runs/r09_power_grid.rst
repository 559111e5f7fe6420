.. ===========================================================================
.. r09_power_grid.rst  Strap pitch against static IR drop
.. ===========================================================================

=========================================
r09: power grid and routing adjustment
=========================================

1. Finding
==========

The router's own analysis of r08's final layout, at SS with the default
activity (51.4 mW) and the grid fed along its M7 straps, gave 4.12% of
static drop on VDD and 2.51% on VSS, against the specification's 3% per
rail, before the 34 mW that sign-off adds for the ten macros. The worst
drop lay in the bottom rows, up to 25 mV, where the rails run furthest to
an M5 strap and an M6 strap.

2. Fix
======

The M5 and M6 straps now stand every 5.4 um, and the M7 straps, which are
the block's supply pins, every 10.8 um. On r08's placement this takes 2.2%
of the M5 tracks, 4.5% of M6 and 5% of M7. Since r06 to r08 routed without
a marker, the global router's capacity reserve was lowered as well, from
0.5 to 0.3 on M2 and to 0.1 to 0.2 above.

========================================= =========== ===========
Figure                                    r08         r09
========================================= =========== ===========
VDD static drop, router's analysis        4.12%       0.89%
VSS static drop, router's analysis        2.51%       0.87%
gcell edges over the adjusted capacity    443         111
router markers after routing              0           0
setup WNS at SS, ps                       +39.4       +41.4
========================================= =========== ===========

3. Not checked
==============

The drop figures are the router's, with default activity and without the
macros' added power; sign-off's ``ir`` check, with the workload's activity
and the specification's macro power, was not run. The 111 edges over the
adjusted capacity all had free tracks, and they lie in a band at x 60 to
80 um below the descriptor RAMs; the committed settings lower the reserve
once more, to 0.3 on M2, 0.2 on M3, 0.15 on M4 and 0.1 above, and that run
is recorded with the next table row.
