.. ===========================================================================
.. r03_descriptor_pin_access.rst  Descriptor RAM pins in R90
.. ===========================================================================

=========================================
r02 to r08: descriptor RAM pin access
=========================================

1. Finding
==========

With the register-file edges clean (r02), 1215 of the 1243 router markers
stood along the south edge of the two descriptor RAMs, one short and about
one spacing marker for each of their 534 signal pins:

.. code-block:: text

   535 Short on M4          srcs: net:_012399_ inst:u_desc_ram_0.u_macro
   407 Metal Spacing on M4  srcs: net:... net:VDD
   134 Corner Spacing on M4, 134 Lef58SpacingEndOfLine on M4
   ROUTED M4 ( 5772 65100 ) VIA45      the router's via on pin addr_in[3]

The final stage then stops, because extraction refuses a layout with
shorts (RCX-0577), so r07 has no parasitics, views or final checks.

2. Cause
========

``fakeram_256x128`` is 84 um tall and the core 75.6 um, so the plan turns it
by R90 with its pins facing south. Its pins are 24 nm squares of M4 that lie
inside the macro's own M4 obstruction, 24 nm from the ends of its supply
stripes. Turned by R90, a pin can be reached only from below, and ASAP7
allows M4 only along its horizontal tracks (RECTONLY, RIGHTWAYONGRIDONLY),
so the one way in is a V4 via on the pin, whose 46 nm landing overlaps the
obstruction and comes too near the stripes. Upright, in R0 or MY, a wire
along M4 enters the pin from outside the macro, as at the register files.

3. Attempts
===========

The table below gives the markers of each attempt at the descriptor pins.

===== =============================================================== =======
Run   Attempt                                                         Markers
===== =============================================================== =======
r02   none, R90 as planned                                            1243
r03   V4 obstruction along the pin edge, then V3 and V4 inside it     1624, 1759
r04   M4 stubs and vias below the edge, drawn as the nets' wiring     1741
r05   the same stubs as special wires                                 2535
r06   4 x fakeram_256x64 standing upright in two MY and R0 pairs      10
r08   r06 on the real netlist, with 0.2 um between macros             0
===== =============================================================== =======

In r03 and r04 the router still dropped its via onto each pin, through the
obstruction or beside the stubs. In r05 it did the same, and the vertical
M4 stubs broke the track rules (1467 RectOnly, 1068 RightWayOnGrid). The
descriptor RAMs cannot be wired in R90 within the kit's rules.

4. Proposed fix
===============

A ``fakeram_256x64`` holds half of a ``fakeram_256x128`` (256 words of 64
bits) in half its area, 16.72 x 42 um against 16.72 x 84 um, so it stands
upright in the core.
r08 changes only the wrapper ``ram_256x128`` in a copy of the RTL, to two
``fakeram_256x64`` on the low and high 64 bits with the same address and
controls, and sets ``flow(macros)``, ``floorplan(macro_row)`` and the
schedule's descriptor group to the new macro from
``build/pnr_alt2/settings.tcl``. The descriptor RAMs then form two mirrored
pairs at the north-west, with pin channels like the register files'.

========================================= =========== ===========
Figure                                    r07         r08
========================================= =========== ===========
router markers after routing              1260        0
setup WNS at SS, ps                       +71.1 *est* +39.4
hold WNS at FF, ps                        +10.9 *est* +10.5
stages completed                          to ECO      to final
own checks passed                         2 of 5      5 of 5
========================================= =========== ===========

The change needs the RTL's wrapper, the macro list of the sign-off
configuration and a power figure for ``fakeram_256x64`` (3 mW, half of the
specification's 6 mW for a 256x128), and it changes the plan's floorplan
(section 6), so it goes to review before it lands. Until then the
committed floorplan keeps R90 and the layout does not pass the router's
check.

5. Not checked
==============

r08 was not run through the sign-off command, since its netlist is not the
committed RTL's. Its GDS and views were written from the patched copy only
to see that the stages run.
