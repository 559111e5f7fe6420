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
and two ``fakeregfile_64x64``. Its function, ports, registers and formats
are given in the interface specification, and its design in the design
specification. These notes give what the chip needs to place, connect,
clock, power and time the block from its views alone.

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
``rc_*``                                controller completion interface
``s_axil_*``, ``cfg_clk``,              configuration bus, on the clock of section 4
``cfg_rst_n``
``ev_*``, ``trc_clk``, ``trc_rst_n``    trace memory controller
``scan_clk``, ``test_mode``,            chip test controller; ``test_mode`` and
``scan_en``, ``scan_in[15:0]``,         ``scan_en`` low in functional operation
``scan_out[15:0]``                      (section 10)
``VDD``, ``VSS``                        the block's M7 straps (section 8)
======================================= =============================================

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
slacks within 0.01 ps.

The allowance of each row is the sum of three terms, computed from the
Liberty file of each run:

* the interpolation error of the model's tables, h²/8 times each table's
  curvature over the 10 to 20 ps of slew that the port drivers give and
  over the first load interval, where the outputs' 4 fF lies (0 to 0.45 ps);
* the clock latency that the model folds into each arc, taken as the
  steepest slope of a clock tree path against its input slew times 5 ps
  of slew difference between the flat port net and the model's lumped
  pin (1.2 to 1.9 ps);
* 1 ps for the port drive cells, whose delay the two timers compute apart.

It comes to 2.2 to 3.3 ps a row. The 5 ps of slew and the 1 ps are
assumed, not measured. On layout r20 the router's flat timing is within
2.4 ps of OpenSTA's in shift mode at SS and within 5.7 ps elsewhere, and
at no row were the models more than 2.5 ps more optimistic than OpenSTA.

OpenSTA disables the rising-edge arc of the ``ICGx1`` clock gate, which
carries no condition, whenever another arc of the same pins has a true
condition. In shift mode ``scan_en`` holds the gate's test enable high,
so OpenSTA passed only the falling edge and left the registers behind the
26 clock gates untimed. The views check's OpenSTA sessions therefore read
the clock gate's arcs without their conditions, and fail if a gate passes
only one clock edge. The router times these registers, as does the
sign-off command. Before this was found, the router looked up to 49.5 ps
more pessimistic than OpenSTA at the ``scan`` outputs' hold in shift mode
(``runs/r21_views_pessimism.rst``). A chip-level OpenSTA run in shift mode
needs the same care.

The check does not cover the following: only the worst slack of each
interface is compared, so a wrong arc on a pin that is not the worst
would not show; the reset, clock, ``test_mode`` and ``scan_en`` pins are
not compared; the models leave out exceptions with ``-through`` or
``-to``, such as the bounds on the reset paths; and no router has reached
the opened pins of the LEF at a top. ``make views-check-bad`` shows the
check failing on a Liberty copy with one arc 50 ps slower and a LEF copy
with one pin moved by 48 nm (``runs/checks.rst``).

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

Paths between core_clk and cfg_clk are timed inside the block, and its
cfg_clk tree is delayed at its root to the insertion delay of core_clk.
The chip must therefore bring both clocks to the block's pins with their
rising edges aligned, and count any skew between the two pins against the
block's timing. trc_clk is synchronized wherever it meets core_clk, so
its phase at the pin is free. The constraints drive every input, the
clock pins included, from a BUFx4_ASAP7_75t_R, so the chip's tree must
deliver an edge at least as fast as that cell's into the pin.

4.2 Latency inside the block
----------------------------

The block's own trees place the registers about 266 ps after the clock
pin at SS and 171 ps at FF, within a skew of about 29 ps among the
unscheduled registers that no clock gate drives. The Liberty views fold this latency into every
arc, so the chip times the block's ports against its own clock at the
block's pin and must not add it again. The measured figures of the
release layout are these:

========= ====== ======================= ======================= =========
Clock     Corner Registers, mean (ps)    Registers, range (ps)   Count
========= ====== ======================= ======================= =========
core_clk  SS     266.0                   243.7 to 293.0          11,897
core_clk  FF     171.3                   158.8 to 184.6          11,897
cfg_clk   SS     259.9                   258.2 to 261.3          97
cfg_clk   FF     164.7                   163.8 to 165.7          97
trc_clk   SS     257.2                   255.3 to 258.4          292
trc_clk   FF     163.1                   161.4 to 164.6          292
========= ====== ======================= ======================= =========

In the Liberty views the latency shows in every arc, which counts from
the block's clock pin. At the tables' first index, the clock-to-output
delay of ``rq_valid`` is 506 to 561 ps at SS and 289 to 321 ps at FF, and
``rc_valid`` needs 108 to 131 ps of setup and 131 to 135 ps of hold at SS
(20 to 32 ps and 107 ps at FF), as the 266 ps of tree at SS moves the
sampling edge later. The core_clk range includes the registers behind
clock gates. The
figures come from ``make pnr-check-clock`` in the ``make signoff`` run of
commit bf2f906 (layout r20).

4.3 Skew schedule
-----------------

Five groups of SRAM clock pins are clocked early or late on purpose, so
that the SRAM loops close at 1 GHz. The schedule is
``constraints/skew_schedule.csv``: each group's offset from the mean
arrival at the unscheduled registers, at SS and at FF, with its reason.
The schedule lies wholly inside the block and changes no port's timing.
The chip needs it only to read the block's flat timing, where a group's
early clock shows as negative skew on the paths into its macros.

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
``requester.pins.csv`` gives each pin's edge, layer and centre.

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
``scan_out[*]`` out                 its chain 0 ps         0 ps        func
                                    clock
every port                          scan_clk  4.0 ns       0 ps        shift
=================================== ========= ============ =========== =======

Every input is taken to be driven by a BUFx4_ASAP7_75t_R, and every output
to drive 4 fF. A stronger load or a weaker driver must be checked against
the Liberty views. ``rq_ready`` and ``ev_ready`` drive their output stage's
advance directly, to some 400 register enables in an estimated 500 ps, so
they use most of what their 450 ps and 560 ps budgets leave and have no
margin for a later arrival.

In func mode ``scan_in`` is not timed, because ``scan_en`` is low and no
flop samples it. Each ``scan_out`` follows the last flop of its chain in
every mode, so it keeps a nominal output delay on that chain's clock:
core_clk for chains 0 to 13, cfg_clk for chain 14 and trc_clk for chain 15.

7.2 Clock uncertainty
---------------------

The block is closed with the setup uncertainties of 30 ps on core_clk,
60 ps on cfg_clk, 35 ps on trc_clk and 100 ps on scan_clk, 8 ps of hold
uncertainty on each, and 5 % OCV. Jitter and skew beyond these must be
budgeted by the chip.

7.3 Slack at the boundary
-------------------------

The worst slack of each interface on the release layout, from the flat
timing of the final netlist and SPEF with the committed constraints, is
given below with the same figure from the Liberty views. The views check
(section 3.1) compares the two at every interface, corner and mode.

============== ================================ ================================
Interface      Setup at SS, flat / model (ps)   Hold at FF, flat / model (ps)
============== ================================ ================================
``rq_*`` out   223.2 / 223.8                    35.1 / 35.1
``rq_*`` in    137.3 / 136.9                    55.3 / 55.5
``rc_*`` in    120.4 / 120.4                    46.4 / 46.7
``s_axil`` in  452.4 / 450.6                    6.8 / 7.0
``s_axil`` out 336.8 / 337.3                    136.9 / 137.4
``ev_*`` in    212.8 / 209.0                    36.2 / 36.7
``ev_*`` out   387.6 / 387.4                    61.9 / 62.3
``scan_out``   164.0 / 164.6                    64.0 / 63.9
============== ================================ ================================

The flat figures are OpenSTA's, in the functional mode. They come from
``make views-check`` in the ``make signoff`` run of commit bf2f906 (layout
r20), whose report ``build/checks/views/views.txt`` also holds the shift
mode, both corners for each check and the router's flat timing. Every row
passed. The largest difference from the router's flat timing was 2.96 ps
against an allowance of 3.30 ps, at the ``scan`` outputs' setup in shift
mode at SS.

8. Power
========

8.1 Supply pins
---------------

The block's supply pins are its vertical M7 straps, 0.544 um wide, which
run across the whole block. The straps of each net repeat every 10.8 um, and
VDD and VSS alternate. The chip grid must connect to every strap, from M8.

8.2 Current and IR-drop share
-----------------------------

On the sustained workload run at TT, 0.7 V and 1 GHz, the block draws
110.4 mW, or about 158 mA on each rail (sign-off power check of the
``make signoff`` run of commit bf2f906). Of that, 88.3 mW is the macros'
share, which rests on the specification's macro power (3 mW for each
256x64, 3 mW for each 128x64 and 2 mW for each 64x64) and the kit's
typical-only macro views, so the figure is an estimate.

The block holds its static IR drop within 3 % of the supply on each rail,
measured from its M7 pins. The sign-off analysis of layout r20 gave
1.63 % on VDD and 1.41 % on VSS, the worst at the event FIFO
macros near the east edge. The drop of the chip's grid from its bumps to
these pins adds to the block's, so the chip's own IR-drop limit must leave
the block its 3 % and keep the rest for the grid above it.

9. Scan
=======

The block has 16 scan chains, stitched by location after placement.
They hold 12,280 of the 12,286 registers. The six others are the reset
synchronizers' flops, whose asynchronous set has no scan equivalent in
the kit. ``scan_clk`` drives every
register through the three trees while ``test_mode`` is high, and
``scan_en`` selects shift. The chains are listed below.

============ ========== ======================
Chains       Clock      Length (flops)
============ ========== ======================
0 to 13      core_clk   849 or 850 each
14           cfg_clk    95
15           trc_clk    290
============ ========== ======================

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
* Power and IR drop rest on the specification's macro power, not on a
  measured figure.
* The skew offsets at FF are measured on each layout and held to the
  schedule within the tolerance of the clock check, not designed per
  corner.
* The block has no ATPG patterns. The scan chains were shifted in
  simulation only.
* Crosstalk and electromigration were not analysed. The kit has no
  antenna rules, so no antenna check applies.

11. Release 1.1
===============

Release 1.1 is release 1.0 with ECO 1, which reports poisoned completions
(interface, section 13). It is laid out as an ECO on release 1.0's routed
layout r20, so the outline, the pins and their order, the supply straps,
the placement of every cell of r20 and the clock tree stay as they are
(``runs/eco1_poisoned.rst``). The chip sees the changes below.

* ``rc_hdr[76]`` is read. In release 1.0 it was unconnected inside the
  block and had no arc. In release 1.1 it has a port register of its own
  beside its pin, like every other ``rc_*`` input, with the ``rc_*``
  budget of section 7.1, and the controller must drive it with the
  completion's poisoned bit, or low.
* Bit 22 of a completion fault event is set for a poisoned completion to a
  busy tag. Bits 31:23 stay zero. Trace software must decode it.
* ``make eco1-handoff``, which ``make signoff`` runs, builds the same set
  of views as section 3 into ``build/eco1/handoff/`` from the ECO's final
  database. The LEF's pins and straps are those of release 1.0. The GDS,
  netlist, SPEF, Liberty files and plain SDC files are new, and the
  Liberty files have setup and hold arcs on ``rc_hdr[76]``.
* Six registers join the scan chains of ``core_clk``, so chains 0 to 13
  hold 849 to 853 flops each, and the chains hold 12,286 of the 12,292
  registers.

The worst slack of each interface in release 1.1 is given below, as in
section 7.3, from ``make eco1-checks`` on the ECO's layout (views check,
functional mode).

============== ================================ ================================
Interface      Setup at SS, flat / model (ps)   Hold at FF, flat / model (ps)
============== ================================ ================================
``rq_*`` out   223.2 / 223.8                    35.0 / 35.0
``rq_*`` in    137.4 / 137.0                    55.4 / 55.7
``rc_*`` in    114.3 / 114.4                    46.6 / 46.9
``s_axil`` in  452.4 / 450.6                    6.8 / 7.0
``s_axil`` out 336.8 / 337.3                    136.9 / 137.4
``ev_*`` in    212.9 / 209.2                    36.2 / 36.7
``ev_*`` out   387.5 / 387.2                    61.9 / 62.3
``scan_out``   164.0 / 164.6                    63.8 / 63.8
============== ================================ ================================

The ``rc_*`` inputs lose 6.1 ps of setup slack at SS. The worst of them
is ``rc_sop`` in both releases, and in release 1.1 its paths reach the
timeout scan's registers through logic that the ECO replaced. Every row
passed the views check.

12. Release 1.2
===============

Release 1.2 is release 1.1 with ECO 2, which clocks each of the 20 SRAM
clock pins only in the cycles in which its port is enabled (specification,
section 16, and interface, section 14). It is laid out as an ECO on release
1.1's routed layout e1, so the outline, the pins and their order, the
supply straps and the placement of every cell of e1 stay as they are. Only
the clock chains in front of the SRAM clock pins change
(``runs/eco2_sram_clock_gating.rst``). The chip sees the changes below.

* Power for the chip's budget is 60.23 mW at TT with the workload, against
  110.45 mW in release 1.1, of which the macros take 38.46 mW (34 mW of it
  the specification's given macro power). The saving rests on the kit's
  SRAM views, which charge every clock edge alike, so it is an estimate. A
  compiled SRAM's idle clock energy is lower, and its saving from the gates
  will be smaller, so the chip should budget the block from its own SRAMs'
  views.
* Static IR drop at VDD falls from 1.63% to 0.79% with the lower macro
  power. The supply pins and straps are unchanged.
* ``make eco2-handoff``, which ``make signoff`` runs, builds the views of
  section 3 into ``build/eco2/handoff/`` from the ECO's final database. The
  LEF's pins and straps are those of release 1.0. The GDS, netlist, SPEF,
  Liberty files and plain SDC files are new.
* The SRAM clocks pass through clock gates inside the block. In shift mode
  every gate is open, so every macro is clocked on every ``scan_clk`` edge
  as before. In test mode with ``scan_en`` low a macro is clocked only in
  cycles that enable it. The scan chains are unchanged. No port changes,
  and the scheduled SRAM clock offsets keep their SS values; at FF the
  read groups land about 10 ps earlier than in release 1.1.

The worst slack of each interface in release 1.2 is given below, as in
section 7.3, from ``make eco2-checks`` on the ECO's layout (views check,
functional mode).

============== ================================ ================================
Interface      Setup at SS, flat / model (ps)   Hold at FF, flat / model (ps)
============== ================================ ================================
``rq_*`` out   230.9 / 230.3                    38.5 / 38.5
``rq_*`` in    134.8 / 134.8                    58.7 / 58.4
``rc_*`` in    135.2 / 135.3                    43.1 / 43.0
``s_axil`` in  452.0 / 450.5                    7.1 / 7.0
``s_axil`` out 338.5 / 337.3                    137.0 / 137.5
``ev_*`` in    209.1 / 208.5                    36.7 / 36.9
``ev_*`` out   388.5 / 387.4                    61.9 / 62.2
``scan_out``   163.0 / 162.4                    60.9 / 60.8
============== ================================ ================================

Every row passed the views check. The ``rc_*`` inputs show 20.9 ps more
setup slack than in release 1.1, with no change to their logic. Of that,
17.5 ps comes from release 1.1's figure, taken on an e1 build that was
replaced before sign-off, and 3.4 ps from ECO 2's clock tree (ECO 2 run
record, section 10).

13. Release 1.3
===============

Release 1.3 is release 1.2 with ECO 3, which adds spare cells, and ECO 4,
a metal-only fix that answers unlisted AXI4-Lite addresses with SLVERR
(specification, section 17, and interface, section 15). ECO 3 is laid out
on release 1.2's routed layout e2 as layout e3, and ECO 4 on e3 as layout
e4. The outline, the pins and their order, the supply straps, the cells of
the clock tree and the placement of every cell of e2 stay as they are. The
chip sees the changes below.

* The block holds 690 spare cells in 46 clusters of 15, on a grid of about
  20 um over the whole standard-cell area, the pin channels included. The
  place of each cluster is given by the spare map of the ECO 3 run record,
  section 4. Every spare input is tied low by its cluster's tie cell and
  every output is open, so an unused spare draws only leakage. The spares
  are not counted in the block's placed instances.
* A later metal-only fix uses the spares as ECO 4 does. Each mapped cell
  takes the nearest free spare of its kind, whose inputs are taken off its
  cluster's tie net, and new wiring is on M2 to M4. A reused net gains a
  branch on its own wire where it has a stretch long enough, and is routed
  again whole where it has not, as is the tie net of every cluster used.
  Each cluster has one flop, which is not a scan flop, so a register made
  from it is on no scan chain. After ECO 4, 56 spares are in use (53 cells
  and 3 flops) and 634 are free, among them 43 flops.
* Software sees the change of ECO 4. A read or write of a word address
  that the register map does not list is answered with SLVERR, where
  release 1.2 answered OKAY. Drivers must expect SLVERR there, for example
  at ``THREAD_START[t]`` for ``t`` of 4 and above. Such an access sets
  ``UNMAPPED``, bit 0 of ``ERROR_STATUS`` at 0x0038, which a write of one
  to bit 0 with ``s_axil_wstrb[0]`` high clears, as does a core reset.
* The views of section 3 are built again from e4's final database and
  replace those of release 1.2. The LEF's pins and straps and the outline
  are those of release 1.0, and no port changes. The GDS, netlist, SPEF,
  Liberty files and plain SDC files are new.
* The scan chains are those of release 1.2. ECO 4's three registers, which
  hold ``UNMAPPED`` and the registered address decode, are on no chain.
* Power for the chip's budget at TT with the workload is given in the ECO 4
  run record, section "Figures", against 60.23 mW in release 1.2.

The worst slack of each interface in release 1.3, from the views check of
e4's hand-off views in functional mode, is given in the ECO 4 run record,
section "Figures".

14. Release 2.0: the 1.2 GHz grade
==================================

Release 2.0 is a second speed grade of the block, with release 1.3's
function, ports and registers, synthesized and laid out afresh for
``core_clk`` at 1.2 GHz (specification, section 18, and interface, section
16). The chip instantiates it as in section 2, in the same outline of
310.8 x 77.7 um, with the same pins in the same order and the same M7
supply straps. The 1.0 GHz releases and their views stay as they are; a
chip uses one grade or the other in each instance.

* Clocks: ``core_clk`` 833 ps, ``cfg_clk`` 1,666 ps from the same source
  divided by two with rising edges aligned, ``trc_clk`` 1,250 ps and
  ``scan_clk`` 10 ns, as in section 4 otherwise. The chip's port budgets
  of section 7.1 keep their absolute values; only the block's share of
  each period is smaller.
* Resets: each reset must be low for at least 40 ``core_clk`` periods,
  33.3 ns (interface, section 16.3).
* Views: ``make grade-handoff``, which ``make signoff`` runs, builds the
  set of section 3 into ``build/g1200/handoff/`` from the grade's final
  database: GDS, LEF, Liberty at SS and FF in the functional and shift
  modes, netlist, SPEF, plain SDC for each mode and corner, the grade's
  skew schedule and the pin order. Every file is new; the LEF's pins,
  straps and outline are those of release 1.0. The views check of section
  3.1 passes on them, and the grade's run record gives its interface
  slacks.
* Clock tree: the unscheduled ``core_clk`` registers arrive 260.4 to 298.7
  ps after the clock port at SS, mean 277.2 ps. The SRAM read clocks are
  scheduled 60 ps early at SS as in release 1.0, and their FF offsets are
  those of ``grade/skew_schedule.csv``, derived through the SRAM clock
  gates.
* Scan: 16 chains as in section 9, with 12,289 flops; ``ERROR_STATUS`` and
  ECO 4's decode registers are scan flops here.
* Spares: 690 spare cells in 46 clusters, as in release 1.3, inserted
  before the clock tree and fixed; a later metal-only fix can use them as
  ECO 4 did.

Power for the chip's budget, on the sustained workload at TT, 0.7 V and
1.2 GHz, is 72.35 mW, about 103 mA on each rail, of which 45.83 mW is the
macros' given power (3.6 mW for each 256x64 and 128x64, 2.4 mW for each
64x64), so the figure is an estimate. The static IR drop from the M7 pins
is 0.89% on VDD and 0.76% on VSS, within the block's 3% (sign-off run of
layout g02, grade run record, section 6). The chip's own IR-drop limit
must leave the block its 3% as in section 8.2.
