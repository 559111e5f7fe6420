.. ===========================================================================
.. integration.rst  Integration notes for the chip team
.. ===========================================================================

==========================================
Cranbrook-REQ requester: integration notes
==========================================

1. Block
========

The requester is a hard block of 310.8 x 77.7 um in ASAP7, one for each of
the chip's two link ports. It stands in the strip between the PCIe
controller to the south and the trace memory controller to the north, and
uses metal up to M7. It holds twelve SRAM macros of the kit: four
``fakeram_256x64`` for the descriptor memory, six ``fakeregfile_128x64``
and two ``fakeregfile_64x64``. Each of their 20 clock pins is fed through
a clock gate (``ICGx8DC``) beside it, so that a macro is clocked only in
the cycles in which its port is enabled. The block's function, ports,
registers and formats are given in the interface specification, and its
design in the design specification. These notes give what the chip needs
to place, connect, clock, power and time the block from its views alone.

The block also holds 690 spare cells for a later metal-only fix, in 46
clusters of 15 on a grid over the whole standard-cell area, 14 of the
clusters in the pin channels (design specification, section 17.1). Each
spare input is tied low by its cluster's tie cell and each output is
open, so an unused spare draws only leakage. The spares are among the
54,799 placed instances of r22.

Sections 1 to 10 describe release 1.4, the block at 1.0 GHz as layout
r22. Section 14 describes release 2.1, the same design at 1.2 GHz as
layout g03. Both have release 1.0's outline, pins and pin order. Sections
11 to 13 and 14.5 record the earlier releases.

2. Instantiation
================

The top module is ``requester``. Its one parameter, ``THREADS``, is 4 in the
hardened block and must not be overridden. Both link ports use the same
views. The block is placed in R0 or MY, which keep the controller
interfaces on the south edge and the trace interface on the north edge.
MY mirrors the pin order along the edges, and ``requester.pins.csv``
gives the R0 positions.

For RTL simulation of the chip, the block's sources are ``rtl/*.sv`` with the
behavioural macro models ``model/*.sv``, one for each of the three macro
types. The descriptor wrapper ``ram_256x128`` keeps the ports of a 256x128
RAM and holds two ``fakeram_256x64``, so a chip-level memory list or test
plan must name the 256x64 macro, not the 256x128 of the statement of work
(design specification, section 6). The reset synchronizers instantiate
ASAP7 cells, so the kit's cell models must be compiled as well. Under
Verilator the kit's ``DFFASRHQNx1`` model lets the second synchronizer stage
take the first stage's new value at the same edge, so each domain leaves
reset one clock edge earlier than in silicon or an event-driven simulator,
and ``rq_credit_init``, ``CYCLES`` and event times come one cycle early.

The ports are connected as listed below.

======================================= =============================================
Ports                                   Connect to
======================================= =============================================
``core_clk``, ``core_rst_n``            controller user clock and its reset
``rq_*``, ``rq_credit_*``               controller request interface, credit
                                        returns and the credit initialization
                                        handshake (section 5.2)
``rc_*``                                controller completion interface, with the
                                        poisoned bit on ``rc_hdr[76]``
``s_axil_*``, ``cfg_clk``,              configuration bus, on the clock of section 4
``cfg_rst_n``
``ev_*``, ``trc_clk``, ``trc_rst_n``    trace memory controller
``scan_clk``, ``test_mode``,            chip test controller; ``test_mode`` and
``scan_en``, ``scan_in[15:0]``,         ``scan_en`` low in functional operation
``scan_out[15:0]``                      (section 9)
``VDD``, ``VSS``                        the block's M7 straps (section 8)
======================================= =============================================

The controller must drive ``rc_hdr[76]`` with the completion's poisoned
bit (EP), or hold it low. The block captures it in a port register of its
own, like the other ``rc_*`` inputs, and reports a poisoned completion to
a busy tag in bit 22 of a completion fault event, which trace software
must decode (interface, section 13).

On the configuration bus, a read or write of a word address that the
register map does not list is answered with SLVERR, for example at
``THREAD_START[t]`` for ``t`` of 4 and above, and drivers must expect it
there. Such an access sets ``UNMAPPED``, bit 0 of ``ERROR_STATUS`` at
0x0038, which a write of one to bit 0 with ``s_axil_wstrb[0]`` high
clears, as does a core reset (interface, section 15).

3. Views
========

``make handoff`` builds every view below into ``build/handoff/`` from a
clean checkout, and ``make signoff`` builds them as part of its run. No
view is committed. The views come from the final routed database of the
same run, and each Liberty file is written in a session with its corner
alone loaded.

The table below lists the files.

============================== ==============================================================
File                           Contents
============================== ==============================================================
``requester.gds``              routed block with the cells' layouts, macros as abstracts
``requester.lef``              abstract: pins on their edge and layer, the M7 supply straps
                               as pins, and obstructions on M1 to M7 opened one pitch
                               around each pin
``requester_ss.lib``           timing model of the boundary at SS, functional mode
``requester_ff.lib``           the same at FF
``requester_shift_ss.lib``     timing model at SS, scan shift mode
``requester_shift_ff.lib``     the same at FF
``requester.v``                routed netlist with the scan chains
``requester_ss.spef``          parasitics for the slow corner
``requester_ff.spef``          parasitics for the fast corner, the same values, since the
                               kit has one set of extraction rules
``requester_func_ss.sdc``      plain SDC of the functional mode, budgets resolved at SS
``requester_func_ff.sdc``      the same, resolved at FF
``requester_shift_ss.sdc``     plain SDC of the scan shift mode, resolved at SS
``requester_shift_ff.sdc``     the same, resolved at FF
``skew_schedule.csv``          scheduled offsets of the SRAM clock pins (section 4.3)
``requester.pins.csv``         pin order with each pin's edge, layer and centre
============================== ==============================================================

The handed-off SDC files are plain SDC. The committed constraints count
the port budgets from the block's mean clock arrival with a helper of the
sign-off tools, and the hand-off files give the same budgets as numbers
for each mode and corner, with the case analysis, clock uncertainties and
exceptions of the committed files. A chip-level timer reads them with the
final netlist and SPEF without any file of the sign-off installation.

3.1 Views check
---------------

``make views-check``, which ``make signoff`` runs, instantiates the block
from its LEF and each Liberty file as a hard macro in a wrapper whose
ports are the block's, applies the plain SDC's budgets of that mode and
corner, and takes the worst setup and hold slack of each interface
(``rq``, ``rc``, ``s_axil``, ``ev`` and ``scan``, inputs and outputs
apart) in both modes at SS and FF. It compares each with the flat timing
of the final database and SPEF in the router's timer, which wrote the
models, and with the flat timing in OpenSTA, the sign-off timer. The model
must lie within the allowance of the router's flat slack either way, and
it may be more pessimistic than OpenSTA's but not more optimistic than the
allowance. The check also compares every LEF pin with the final DEF's pin
of the same name in layer and rectangle, and reads each plain SDC in a
fresh OpenSTA session, where it must give the committed SDC's worst
slacks within 0.002 ps.

The allowance of each row is the sum of three terms, computed from the
Liberty file of each run (the ranges are those of r22's files):

* the interpolation error of the model's tables, h²/8 times each table's
  curvature over the 10 to 20 ps of slew that the port drivers give and
  over the first load interval, where the outputs' 4 fF lies (0 to 0.8 ps);
* the clock latency that the model folds into each arc, taken as the
  steepest slope of a clock tree path against its input slew times 5 ps
  of slew difference between the flat port net and the model's lumped
  pin (1.2 to 2.3 ps);
* 1 ps for the port drive cells, whose delay the two timers compute apart.

It comes to 2.2 to 4.1 ps a row. The 5 ps of slew and the 1 ps are
assumed, not measured. On layout r22 the router's flat timing is within
11.6 ps of OpenSTA's. Wherever the two differ by more than 3 ps, at the
``s_axil``, ``ev`` and ``rq`` inputs, the router is the more pessimistic.
At no row is a model more than 2.7 ps more optimistic than OpenSTA.

OpenSTA disables the rising-edge arc of the kit's clock gates, which
carries no condition, whenever another arc of the same pins has a true
condition. In shift mode ``scan_en`` holds each gate's test enable high,
so OpenSTA would pass only the falling edge and leave the registers
behind the gates untimed. The views check's OpenSTA sessions therefore
read the clock gates' arcs without their conditions, and fail if a gate
passes only one clock edge. The router times these registers, as does the
sign-off command. Run record r21 ("r21: clock gates in the views check's
OpenSTA timing", section 3) gives the cause. A chip-level OpenSTA run in
shift mode needs the same care.

The check does not cover the following: only the worst slack of each
interface is compared, so a wrong arc on a pin that is not the worst
would not show; the reset, clock, ``test_mode`` and ``scan_en`` pins are
not compared; the models leave out exceptions with ``-through`` or
``-to``, such as the bounds on the reset paths; and no router has reached
the opened pins of the LEF at a top. ``make views-check-bad`` shows the
check failing on a Liberty copy with one arc 50 ps slower and a LEF copy
with one pin moved by 48 nm ("Own checks: failures on bad input", section
1). On r22 it fails at the slower ``rc_valid`` setup arc and at the moved
``rq_valid`` pin.

4. Clocks
=========

4.1 Clocks at the pins
----------------------

The block needs the clocks listed below at its pins.

=========== ========= ===========================================================
Clock       Frequency Requirement at the block's pins
=========== ========= ===========================================================
core_clk    1.0 GHz   controller user clock
cfg_clk     500 MHz   core_clk divided by two from the same PLL, rising edges
                      aligned with core_clk at the block's pins
trc_clk     800 MHz   trace memory controller clock, asynchronous to both
scan_clk    100 MHz   shift only
=========== ========= ===========================================================

Paths between core_clk and cfg_clk are timed inside the block. The
block's cfg_clk tree is delayed at its root by buffers until its mean insertion
delay meets that of core_clk as the tree is built, and on r22 the cfg_clk
registers arrive 34.8 ps before the mean core_clk register at SS and
22.9 ps at FF (section 4.2), which the block's timing includes. The chip
must therefore bring both clocks to the block's pins with their rising
edges aligned, and count any skew between the two pins against the
block's timing. trc_clk is synchronized wherever it meets core_clk, so
its phase at the pin is free. The constraints drive every input, the
clock pins included, from a BUFx4_ASAP7_75t_R, so the chip's tree must
deliver an edge at least as fast as that cell's into the pin.

4.2 Latency inside the block
----------------------------

The block's own trees place the core_clk registers about 285 ps after the
clock pin at SS and 181 ps at FF, within 29.6 ps of each other at SS and
19.1 ps at FF, the registers behind the logic's clock gates included. The
Liberty views fold this latency into every arc, so the chip times the
block's ports against its own clock at the block's pin and must not add
it again. The arrivals at the registers of each clock, without the SRAM
clock pins of section 4.3, are given below from ``make pnr-check-clock``
on layout r22.

========= ====== ======================= ======================= =========
Clock     Corner Registers, mean (ps)    Registers, range (ps)   Count
========= ====== ======================= ======================= =========
core_clk  SS     285.1                   273.5 to 303.1          11,912
core_clk  FF     181.2                   170.6 to 189.7          11,912
cfg_clk   SS     250.3                   249.4 to 251.6          99
cfg_clk   FF     158.3                   157.2 to 159.7          99
trc_clk   SS     242.3                   240.2 to 244.0          292
trc_clk   FF     152.3                   150.6 to 153.9          292
========= ====== ======================= ======================= =========

In the Liberty views the latency shows in every arc, which counts from
the block's clock pin. At the tables' first index, over rise and fall and
over its two arcs, the clock-to-output delay of ``rq_valid`` is 472 to
633 ps at SS and 270 to 365 ps at FF. ``rc_valid`` needs 162 to 163 ps of
setup and 135 to 144 ps of hold at SS (38 to 42 ps and 109 ps at FF), as
the 285 ps of tree at SS moves the sampling edge later. These arcs are
read from r22's ``requester_ss.lib`` and ``requester_ff.lib``.

4.3 Skew schedule
-----------------

Six groups of SRAM clock pins have scheduled offsets. The three read
groups are clocked 60 ps early at SS, so that the SRAM read loops close
at 1 GHz, and the three write groups at the nominal arrival. The schedule
is ``constraints/skew_schedule.csv``, which gives each group's offset from
the mean arrival at the core_clk registers, at SS and at FF, with its
reason. Each offset is measured at the macro clock pins, behind the clock
gates, and the FF column is derived through the gates on r22. On r22 the mean
arrival of each group lies within 3.4 ps of its offset at both corners
(``make pnr-check-clock``). The schedule lies wholly inside the block and
changes no port's timing. The chip needs it only to read the block's flat
timing, where a group's early clock shows as negative skew on the paths
into its macros.

5. Resets and start-up
======================

5.1 Resets
----------

Each reset is active low and may be asserted at any time without regard to
its clock. The block releases it through its own two-stage synchronizer, so
the chip needs no synchronizer of its own. Each reset must be held low for
at least 40 ns, and the three resets need no order. A reset of one domain
alone leaves the others running, as given in the interface specification
(section 11). Each port accepts transfers again at most 8 cycles of its own
clock after its reset input rises.

Every reset must be asserted before ``test_mode`` falls and held for its
40 ns after it, because a scan test leaves every register in an arbitrary
state and only a core reset starts the credit initialization and the tag
quarantine (interface, section 2.1).

5.2 Credit initialization and tag quarantine
--------------------------------------------

After a core reset the block sends no request until the controller has
answered the four-phase credit initialization handshake on
``rq_credit_init`` and ``rq_credit_init_ack`` (interface, section 2.4).
The controller must implement it: a controller that never raises the
acknowledge stalls the block. A core reset can cut a request between its
beats, and the controller discards such a request with its credits when
``rq_credit_init`` rises.

All tags then stay quarantined for one timeout period at the reset value
of ``TIMEOUT``, 6.3 to 7.3 ms, so reads wait while posted writes go on.
Software that needs a longer timeout must write ``TIMEOUT`` first after
the reset. At power-up, software can end the quarantine early as section
6.5 of the interface describes.

6. Pins, orientation and keep-outs
==================================

The pins are placed by interface on three edges, as listed below. The pins
are 24 nm wide and 0.4 um deep, on the routing tracks. Each interface
places its handshake and control pins first, together, and then its buses.
``requester.pins.csv`` gives the edge, layer and centre of each of the
1,068 signal pins.

========================================= ====== ======= ======================
Ports                                     Edge   Layer   Span from west (um)
========================================= ====== ======= ======================
``core_clk``, ``core_rst_n``              south  M5      155.4, 156.4
``rq_*``                                  south  M5      60 to 170, clear of
                                                         the clock pins
``rc_*``                                  south  M5      180 to 280
``s_axil_*``                              north  M5      8 to 120
``cfg_clk``, ``cfg_rst_n``                north  M5      122, 123
``trc_clk``, ``trc_rst_n``                north  M5      269, 270
``ev_*``                                  north  M5      272 to 308
``scan_clk``, ``test_mode``, ``scan_en``, west   M4      4 to 54 from the
``scan_in``, ``scan_out``                                south edge
========================================= ====== ======= ======================

The east edge has no pins, so another block may abut it. The abstract
view blocks M1 to M7 over the whole block, so the chip routes over it on
M8 and M9 only, and reaches the pins from outside the south, north and
west edges. The block needs no placement halo of its own, since its rows
are tapped within the block. The chip must leave room to route to the
pins along each edge that has them: the south edge holds 779 pins at a
pitch of 0.24 to 0.29 um on M5, the north edge 254 and the west edge 35.

7. Timing at the boundary
=========================

7.1 Budgets
-----------

The port budgets are given below. Each is measured from the block's mean
clock arrival at its registers, so the chip must clock the controller and
the trace memory controller in step with that arrival, which the Liberty
views include. An input budget is the time after the clock edge in which
the chip's side may deliver the input, and its minimum is the earliest
that the input may change. An output budget is the time that the chip's
side needs before the next edge, and its minimum is the hold that the
chip's receiving register may require beyond its own wire.

=================================== ========= ============ =========== =======
Interface                           Clock     Max          Min         Mode
=================================== ========= ============ =========== =======
``rc_*`` in                         core_clk  450 ps       30 ps       func
``rq_ready``, ``rq_credit_*`` in    core_clk  450 ps       30 ps       func
``rq_*`` out                        core_clk  400 ps       -20 ps      func
``s_axil_*`` in and out             cfg_clk   1.0 ns       0 ps        func
``ev_ready`` in, ``ev_*`` out       trc_clk   560 ps       0 ps        func
``scan_out[*]`` out                 its chain 500 ps       0 ps        func
                                    clock
every port                          scan_clk  4.0 ns       0 ps        shift
=================================== ========= ============ =========== =======

Every input is taken to be driven by a BUFx4_ASAP7_75t_R, and every output
to drive 4 fF. A stronger load or a weaker driver must be checked against
the Liberty views. ``rq_ready`` and ``ev_ready`` drive their output stage's
advance directly, to many register enables, so their setup slack in
section 7.3 is all the margin they have for a later arrival.

In func mode ``scan_in`` is not timed, because ``scan_en`` is low and no
flop samples it. Each ``scan_out`` follows the last flop of its chain in
every mode, so in func mode it keeps an output budget of half a core_clk
period on that chain's clock, which is core_clk for chains 0 to 13,
cfg_clk for chain 14 and trc_clk for chain 15.

7.2 Clock uncertainty
---------------------

The block is closed with the setup uncertainties of 30 ps on core_clk,
60 ps on cfg_clk, 35 ps on trc_clk and 100 ps on scan_clk, 8 ps of hold
uncertainty on each, and 5 % OCV. Jitter and skew beyond these must be
budgeted by the chip.

7.3 Slack at the boundary
-------------------------

The worst slack of each interface on layout r22, from the flat timing of
the final netlist and SPEF with the committed constraints, is given below
with the same figure from the Liberty views. The views check (section
3.1) compares the two at every interface, corner and mode.

============== ================================ ================================
Interface      Setup at SS, flat / model (ps)   Hold at FF, flat / model (ps)
============== ================================ ================================
``rq_*`` out   168.4 / 169.5                    38.4 / 38.3
``rq_*`` in    95.5 / 95.5                      59.5 / 59.5
``rc_*`` in    72.3 / 71.7                      48.1 / 48.2
``s_axil`` in  473.3 / 461.4                    7.8 / 8.2
``s_axil`` out 370.5 / 371.0                    143.4 / 143.8
``ev_*`` in    131.9 / 131.1                    75.5 / 72.4
``ev_*`` out   384.5 / 384.7                    62.0 / 62.3
``scan_out``   101.0 / 101.4                    87.7 / 87.6
============== ================================ ================================

The flat figures are OpenSTA's, in the functional mode. They come from
``make views-check`` on layout r22 at commit 81f7016, whose report
``build/checks/views/views.txt`` also holds the shift mode, both corners
for each check and the router's flat timing. Every row passed. The
largest difference of a model from the router's flat timing is 3.86 ps
against an allowance of 3.97 ps, at the ``ev`` outputs' setup in shift
mode at SS.

8. Power
========

8.1 Supply pins
---------------

The block's supply pins are its vertical M7 straps, 0.544 um wide, which
run across the whole block, 28 of VDD and 29 of VSS. The straps of each
net repeat every 10.88 um, and VDD and VSS alternate. The chip grid must
connect to every strap, from M8.

8.2 Current and IR-drop share
-----------------------------

On the sustained workload run at TT, 0.7 V and 1 GHz, the block draws
60.6 mW, or about 87 mA on each rail, within the block's goal of 70 mW
(power check of the sign-off command's run of ``signoff/requester.toml``
on layout r22). Of that, 38.5 mW is the macros' share, which rests on the
specification's macro power (3 mW for each 256x64, 3 mW for each 128x64
and 2 mW for each 64x64) and the kit's typical-only macro views, so the
figure is an estimate. The saving of the SRAM clock gates rests on the
kit's SRAM views, which charge each clock edge alike. A compiled SRAM's
idle clock energy is lower, and its saving from the gates will be
smaller, so the chip should budget the block from its own SRAMs' views.

The block holds its static IR drop within 3 % of the supply on each rail,
measured from its M7 pins. The IR-drop check of the same run gives
0.78 % (5.48 mV) on VDD, the worst at a leaf buffer of the core_clk tree
near the south edge, at (265.8, 3.0) um, and 0.63 % (4.4 mV) on VSS, the
worst at the core clock multiplexer, at (152.9, 20.0) um. The drop of the
chip's grid from its bumps to these pins adds to the block's, so the
chip's own IR-drop limit must leave the block its 3 % and keep the rest
for the grid above it.

9. Scan
=======

The block has 16 scan chains, stitched by location after placement.
They hold 12,297 of the 12,303 registers, ``ERROR_STATUS`` and the two
registers of the address decode among them. The six others are the reset
synchronizers' flops, whose asynchronous set has no scan equivalent in
the kit. The spares' 46 flops are on no chain. ``scan_clk`` drives every
register through the three trees while ``test_mode`` is high, and
``scan_en`` selects shift. The chains of r22 are listed below.

============ ========== ======================
Chains       Clock      Length (flops)
============ ========== ======================
0 to 13      core_clk   850 or 851 each
14           cfg_clk    97
15           trc_clk    290
============ ========== ======================

``scan_en`` is also the test enable of the SRAM clock gates. In shift
each gate is open, so each macro is clocked on all ``scan_clk`` edges
with whatever the chains hold at its enables, addresses and data. In test
mode with ``scan_en`` low, a macro is clocked only at the edges of cycles
that enable it (interface, section 14.2).

The scan flops have only an inverting output, so the value seen at
``scan_out`` after a shift is inverted once for each flop of the chain.
``make scan-check`` shifts a pattern through every chain of the final
netlist in simulation. The reset inputs act directly on every register
in shift mode, bypassing the synchronizers, so they must stay high while
a pattern shifts.

10. Not checked
===============

The chip should allow for the following.

* The macros' Liberty views are typical only. Timing through them carries
  a 10 % derate at both corners, so the block's internal closure and its
  Liberty views rest on that derate. The port arcs do not pass through a
  macro, because every port has a register behind it.
* Power and IR drop rest on the specification's macro power and the kit's
  SRAM views, not on a measured figure.
* The FF column of the skew schedule is derived from the layout's paths
  through the clock gates and held to the schedule within the tolerance
  of the clock check, not designed per corner.
* The block has no ATPG patterns. The scan chains were shifted in
  simulation only. The SRAMs and their clock gates are not tested by
  scan.
* Crosstalk and electromigration were not analysed. The kit has no
  antenna rules, so no antenna check applies.

11. Release 1.1
===============

Release 1.1 is release 1.0 (layout r20) with ECO 1, laid out as an ECO on
r20's routed database as layout e1, with r20's outline, pins and pin
order, supply straps, cell placement and clock tree. At the boundary it
reads ``rc_hdr[76]`` as the completion's poisoned bit, through a port
register of its own with the ``rc_*`` budget, and sets bit 22 of a
completion fault event for a poisoned completion to a busy tag
(interface, section 13). Six registers joined the core_clk scan chains.
Its figures are given in the run record "e1: ECO 1 on release 1.0,
poisoned completions", section 4. Release 1.1 carries the timeout scan
fault that release 1.4 mends (interface, section 17), and its layout,
views and checks build at commit 0b80685.

12. Release 1.2
===============

Release 1.2 is release 1.1 with ECO 2, laid out as an ECO on e1 as layout
e2, which changed only the clock chains in front of the 20 SRAM clock
pins. Each pin was given a clock gate, so that a macro is clocked only in
the cycles in which its port is enabled, with ``scan_en`` as the gates'
test enable (interface, section 14). No port changed. Power at TT with
the workload fell from 110.45 mW to 60.23 mW, and the static IR drop on
VDD from 1.63 % to 0.79 %. Its figures are given in the run record "e2:
ECO 2 on release 1.1, SRAM clock gating", sections 4 and 5, and section
10 traces its ``rc_*`` views figure. Release 1.2 carries the timeout scan
fault that release 1.4 mends, and its layout, views and checks build at
commit 0b80685.

13. Release 1.3
===============

Release 1.3 is release 1.2 with ECO 3 and ECO 4. ECO 3 added 690 spare
cells in 46 clusters to e2 as layout e3, each cluster's place given by
the spare map of the run record "e3: ECO 3 on release 1.2, spare cells",
section 4. ECO 4 made a metal-only fix on e3's spares as layout e4, which
answers a configuration access to an unlisted word address with SLVERR
and records it in ``ERROR_STATUS`` at 0x0038 (interface, section 15). The
outline, the pins and their order, the supply straps, the clock tree and
the placement of e2's cells were kept, and no port changed. ECO 4's three
registers, which hold ``UNMAPPED`` and the registered address decode,
were built from spare flops and are on no scan chain. After ECO 4, 56
spares are in use and 634 free. Power and the worst slack of each
interface are given in the run record "e4: ECO 4 on ECO 3, a metal-only
fix on spares", section 6. Release 1.3 carries the timeout scan fault
that release 1.4 mends, and its layouts, views and checks build at commit
0b80685.

14. Release 2.1: the 1.2 GHz grade
==================================

Release 2.1 is the 1.2 GHz speed grade of release 1.4. The same sources
are synthesized with RVT, LVT and SLVT and laid out by the grade's flow
for ``core_clk`` at 1.2 GHz as layout g03 (design specification, section
18, and interface, section 16). The chip instantiates it as in section 2,
in the same outline of 310.8 x 77.7 um, with the same pins in the same
order and the same M7 supply straps, and uses one grade or the other in
each instance. Sections 1 to 10 hold for release 2.1 with the changes of
this section.

14.1 Clocks, resets and views
-----------------------------

The grade runs ``core_clk`` at 833 ps and ``cfg_clk`` at 1,666 ps, from
the same source divided by two with rising edges aligned, ``trc_clk`` at
1,250 ps and ``scan_clk`` at 10 ns, as in section 4 otherwise. The port
budgets of section 7.1 keep their absolute values, so the block's share
of each period is smaller, and the ``scan_out`` budget is half the
grade's core_clk period, 416.5 ps. Each reset must be held low for at
least 40 ``core_clk`` periods, 33.3 ns (interface, section 16.3).

``make grade-handoff``, which ``make signoff`` runs, builds the views of
section 3 into ``build/g1200/handoff/`` from g03's final database, with
the grade's skew schedule ``grade/skew_schedule.csv``. Every file is the
grade's own, and the LEF's pins, straps and outline are those of release
1.4. The scan chains are those of section 9, 12,297 flops in 16 chains of
the same lengths, and the spares those of section 1.

14.2 Latency and skew schedule
------------------------------

The arrivals at the registers of each clock are given below, from the
clock check (``pnr-check-clock``) of ``make grade-checks`` on layout g03.

========= ====== ======================= ======================= =========
Clock     Corner Registers, mean (ps)    Registers, range (ps)   Count
========= ====== ======================= ======================= =========
core_clk  SS     286.5                   273.2 to 300.3          11,912
core_clk  FF     184.4                   172.0 to 191.3          11,912
cfg_clk   SS     254.7                   253.5 to 256.2          99
cfg_clk   FF     160.5                   159.6 to 161.5          99
trc_clk   SS     273.0                   270.8 to 274.8          292
trc_clk   FF     173.6                   172.2 to 175.4          292
========= ====== ======================= ======================= =========

At the tables' first index of the grade's Liberty views, over rise and
fall and over its two arcs, the clock-to-output delay of ``rq_valid`` is
436 to 560 ps at SS and 252 to 318 ps at FF. ``rc_valid`` needs 35 to
46 ps of setup and 163 to 164 ps of hold at SS (-15 to -7 ps and 120 to
125 ps at FF). The SS column of the grade's schedule is that of section
4.3, and its FF column is derived through the gates on g03. On g03 the
mean arrival of each group lies within 4.5 ps of its offset at both
corners.

14.3 Slack at the boundary
--------------------------

The worst slack of each interface on g03 is given below as in section
7.3, from the views check of ``make grade-checks`` on layout g03 at
commit 81f7016 with uncommitted changes in the working tree (report
``build/g1200/checks/views/views.txt``).

============== ================================ ================================
Interface      Setup at SS, flat / model (ps)   Hold at FF, flat / model (ps)
============== ================================ ================================
``rq_*`` out   74.3 / 75.0                      37.1 / 37.0
``rq_*`` in    18.4 / 18.4                      59.2 / 59.4
``rc_*`` in    8.1 / 7.8                        52.9 / 52.6
``s_axil`` in  208.1 / 203.5                    6.1 / 6.3
``s_axil`` out 181.4 / 181.0                    95.7 / 96.1
``ev_*`` in    21.1 / 19.8                      123.9 / 124.4
``ev_*`` out   396.2 / 395.8                    61.9 / 62.1
``scan_out``   108.2 / 108.5                    74.1 / 74.0
============== ================================ ================================

Every row passed, and the 1,070 LEF pins match the final DEF. The
allowance comes to 2.2 to 3.4 ps a row, and the largest difference of a
model from the router's flat timing is 1.40 ps against 2.80 ps, at the
``s_axil`` outputs' setup in functional mode at SS. The router's flat
timing is within 4.5 ps of OpenSTA's, and no model is more than 1.2 ps
more optimistic than OpenSTA. The inputs keep little setup slack at SS,
so the chip must hold them to the budgets of section 7.1.

14.4 Power
----------

On the sustained workload run at TT, 0.7 V and 1.2 GHz, the block draws
72.39 mW, or about 103 mA on each rail, of which 45.83 mW is the macros'
share. The share rests on the macros' given power at 1.2 GHz (3.6 mW for
each 256x64 and 128x64, 2.4 mW for each 64x64) and the kit's SRAM views,
so the figure is an estimate. The static IR drop from the M7 pins is 0.97 %
(6.8 mV) on VDD, the worst at an inverter near the south edge at
(266.0, 1.9) um, and 0.69 % (4.81 mV) on VSS, the worst at a tag table
macro (``u_tag_table_ram_2``), both within the block's 3 %. These figures
come from the power and IR-drop checks of the sign-off command's run of
``signoff/requester_1200.toml`` on layout g03. The chip's own IR-drop
limit must leave the block its 3 % as in section 8.2.

14.5 Release 2.0
----------------

Release 2.0 was the grade's first release, layout g02 with release 1.3's
function and the timeout scan fault that release 2.1 mends, and the run
record "g01 and g02: the 1.2 GHz grade (release 2.0)" gives its figures.
