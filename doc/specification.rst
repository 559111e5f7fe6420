.. ===========================================================================
.. specification.rst  Design specification, floorplan and clocking plan
.. ===========================================================================

==============================================
Cranbrook-REQ requester: design specification
==============================================

1. Design
=========

The requester is the programmable PCIe requester of a Gen5 x8 protocol
exerciser. Each of the chip's two link ports has one, and both use this
hardened block. It runs scripts of memory, I/O and configuration requests
held in a descriptor memory, sends one 256-bit request beat per cycle to the
PCIe controller, and checks every completion beat that comes back against
the request that its tag names and against a data pattern regenerated from
the request's seed and byte address. Faults are written as 128-bit events
to a FIFO that the trace memory controller reads on its own clock.

The block is implemented flat as one level, ``requester``, in ASAP7 at
1.0 GHz. It sits in a strip between the PCIe controller to the south and the
trace memory controller to the north. What is seen at its ports and
registers is specified in the interface specification, and this document
does not repeat it. Integration is described in the integration notes.

The main figures of the block are listed below. Layout figures come from
run r16, a layout of release 1.0, and those of releases 1.4 and 2.1 are
given in section 19.3.

=============================== ==================================================
Figure                          Value
=============================== ==================================================
Main clock                      ``core_clk``, 1.0 GHz
Request and completion rate     one 256-bit beat a cycle each way, 256 Gb/s
Script threads (``THREADS``)    4
Descriptors                     256 of 256 bits
Tags                            256
Macros                          12 (four 256x64, six 128x64, two 64x64)
Synthesized cells               44,230, 12,283 of them registers (commit d68406b)
Placed instances                54,297 cells without taps and fillers (run
                                r16), against a target of about 48,000
Die                             310.8 x 77.7 um
Utilization                     53.7 % at the start, 57 % of the core after
                                routing with the macros (run r16)
=============================== ==================================================

``THREADS`` is the sizing parameter. The plan was 8 threads, and 4 to 12 are
accepted. The first synthesis at 8 threads (commit 19a6a92) gave 53,651
cells, about 61,700 placed with the usual 15 % of repair, clock and hold
buffers. A thread costs about 2,300 cells, so 4 threads, the smallest
accepted count, come nearest the 48,000 placed-instance target, and 4 is
the top's default. With two runnable threads the block still issues every
cycle (section 3).

The block misses the placed-instance target by about 13 %. The RTL has
grown by 1,062 cells since the first synthesis at 4 threads (43,168 cells),
mostly for the timeout rules of section 5, and run r16 carries 5,066 hold
buffers, 4.95 % of the cell area, which the scan shift mode's repair raised
(run r10). The sign-off ceiling of 96,000 cells is met.

Every timing, power and area figure that passes through an SRAM rests on
the kit's typical-only SRAM views and is an estimate.

2. Units
========

Each unit is one module, and every SRAM, clock gate and synchronizer stands
behind a wrapper. The table below gives the units with their cells: the
plan's estimate at ``THREADS = 8``, and the count of a synthesis that keeps
the modules apart (``make cells``) at ``THREADS = 4`` on the RTL of commit
d68406b, run at commit 2770480.

======================= ================================================== ============ ======== ===========
Unit                    Function                                           Clock        Plan     Synthesis
======================= ================================================== ============ ======== ===========
``cfg_axil``            AXI4-Lite slave, register file, descriptor         cfg_clk,     2,000    2,606
                        staging, bridge to the core domain                 core_clk
``desc_fetch``          descriptor memory port, fetch arbiter, read        core_clk     1,500    950
                        register
``thread_engine`` (x4)  list walk, repeat counts, address stride,          core_clk     2,300    2,512 to
                        request fields, three-entry descriptor buffer                   each     2,551 each
``issue_arbiter``       round robin over ready threads, credit counters    core_clk     1,200    937
                        and reservation
``tag_alloc``           per-tag busy, quarantined and first-completion     core_clk     1,500    5,250
                        flags, free tag offer
``req_build``           128-bit header, tag table write, beat sequencer,   core_clk     2,500    5,729
                        output stage
``pattern_gen`` (x2)    dword mix of seed and byte address, 8 lanes        core_clk     3,000    3,155 and
                                                                                        each     2,986
``dword_rotator``       staged 2:1 mux array, rotation by 0 to 7 dwords    core_clk     1,600    1,547
                        (request side only)
``cpl_check``           header checks, running-state pipeline with         core_clk     3,500    2,996
                        forwarding, event record
``payload_compare``     completion data delay, byte compare                core_clk     700      2,971
``timeout_scan``        per-tag age and sent flag, timeouts, ring of six   core_clk     1,800    5,680
                        timeout lookups, quarantine release
``event_log``           event merge, drop and event counters               core_clk     1,300    797
``event_fifo``          Gray pointers, synchronizers, read side, ``ev_*``  core_clk,    800      1,388
                                                                           trc_clk
======================= ================================================== ============ ======== ===========

The count that keeps the units apart totals 47,248 cells, and the flat
synthesis of the same RTL 44,230, 12,283 of them registers. The flat
synthesis meets the clock by 3 ps by its estimate of the layout. The tag
allocator and the timeout scan came out more than three times their
estimate, because each holds 256 per-tag flags or 3-bit ages in flops with
their decoders, and the scan also holds a sent flag for each tag.

The plan had a dword rotator on each side. The completion side has none.
Its pattern generator works at each beat's 32-byte aligned address, so lane
``i`` holds the pattern of that address plus ``4*i``, which is the lane
that carries the dword in the address-aligned completion data. The request
side keeps its staged rotator (section 3.2).

3. Request path
===============

3.1 Operation
-------------

A descriptor is read from the descriptor memory into the fetch read
register, then copied into its thread's three-entry descriptor buffer (the
current descriptor and two prefetched ones, holding only the fields that a
thread uses). Each thread steps its 64-bit address in two 32-bit halves over
two cycles, so one thread offers at most one request every second cycle and
two runnable threads fill every cycle. With descriptors of one request
each, two threads need one descriptor a cycle, so a freed buffer entry must
be refilled within six cycles of the grant that freed it. The fetch path
from grant to usable entry is budgeted at five cycles. An AXI4-Lite read of
the descriptor memory takes one fetch cycle, and the third entry absorbs it
while the threads use less than one descriptor a cycle.

The issue arbiter grants one request a cycle, round robin among the threads
that have a request, a free tag (non-posted requests only) and the credits
the request needs. A write keeps the grant for all of its beats. Writes and
reads are split at the maximum payload and maximum read request sizes and
never cross a 4 KB boundary. One thread of each class (posted and
non-posted) may reserve the credit types that it lacks, and the other
threads of that class leave those types alone until its need is met, so a
large write is not starved by small ones.

After each core reset the arbiter runs the credit initialization handshake
of the interface specification (section 2.4) with two flops, a request flag
that drives ``rq_credit_init`` and an open flag. Returns are registered as
zero until the open flag is set, so those that the controller sends during
the reset or before it has seen the request are never counted. The
request rises only after the acknowledge has been seen low, which keeps an
acknowledge left over from before the reset from ending the new handshake.

The tag allocator always holds the next free tag in its offer register, so
allocation costs no cycle. Only MRd, IORd, IOWr, CfgRd0 and CfgWr0 take a
tag. For each of them the static tag table entry is loaded into the register
beside its bank's pins when the tag is taken, and written from there before
the request's first beat leaves ``rq_*``. The entry holds the address (64
bits), length (13), type (4), thread (4), seed (32) and first and last byte
enables (4 each).

3.2 Payload
-----------

Write payloads come from the request-side pattern generator, whose two
pipeline registers compute the eight dwords of a 32-byte block, and from
the dword rotator, whose output register moves the request's first dword
to its start lane. The rotator is a staged array of 2:1 multiplexers in
three levels, the level ``j`` rotating by ``2**j`` lanes when bit ``j`` of the
rotation amount is set, in the form of the staged shifter of "An
Introduction to Parameterized Design With VHDL" (Matt Henry, EE Times),
section "Paradigm shift". It rotates instead of filling, because every lane
of the result carries data.

3.3 Output stage
----------------

The request leaves through a two-entry output stage. Its advance is driven
by ``rq_ready`` directly, so a beat moves in every cycle in which ready is
high, and no beat is lost or repeated when ready falls. Everything upstream
stalls on the stage's registered fill level. ``rq_ready`` reaches about 400
register enables, which takes an estimated 500 ps. No layout run reports
this path apart from the block's worst slack.

The first beat of every tagged request accepted on ``rq_*`` is registered
at the output stage and passed to the completion path with its tag. It
starts the tag's timeout age (section 5).

4. Completion path
==================

4.1 Pipeline
------------

The completion header is captured at edge 0 in the ``rc_*`` port registers
(S0). The S0 tag drives the read addresses of the static tag table and the
tag-state memory directly, and the macros sample it at edge 1, about 60 ps
early (section 11). The table below lists what happens at each edge for a
header captured at edge 0.

====== =====================================================================
Edge   Action
====== =====================================================================
0      S0 port registers capture the header and data.
1      Static table and tag-state memory sample the S0 tag. S1 holds the
       header fields and the bytes that this completion returns.
2      S2 registers the read data, the tag's busy and first-completion
       flags, and the tag matches against the commits that will sit in S3,
       the write register and the write-hold register one cycle later.
       In S2 the running state is merged, the header is checked, and the
       new running state is computed.
3      S3 registers the new state, the commit and whether it ends the
       request. S3 drives the tag-state write port.
4      The tag-state memory is written (write clock at nominal time). The
       write register takes the S3 commit. The tag's busy and
       first-completion flags take the commit.
5      The write-hold register takes the write register.
====== =====================================================================

A header therefore reaches its tag-state write four cycles after it is
captured, inside the five cycles that the architecture allows. Completions
have no back-pressure, so the pipeline never stalls.

4.2 Forwarding window
---------------------

Because the read clock runs ahead of the write clock, a read at the same
edge as a write of that entry returns the old data. For a completion
captured ``d`` cycles after another one to the same tag, the table below
gives the edge of its read, counted from the earlier capture, and where S2
finds the earlier completion's new state. The earlier state is written at
edge 4.

========== ============ =========================================
Distance   Read edge    State taken from
========== ============ =========================================
1          2            S3
2          3            write register
3          4            write-hold register (the read returns the
                        old word)
4 or more  5 or later   memory
========== ============ =========================================

S2 compares its tag against S3, the write register and the write-hold
register, newest first, ahead of the first-completion flag and the memory.
Back-to-back completions to one tag take the S3 result through the
forwarding multiplexer into S2, a one-cycle loop in flops. A commit that
ends its request is not forwarded and writes nothing.

The busy flag that S2 registers at edge 2 does not yet show a release by a
completion one or two cycles ahead, because that release is still in S3 or
the write register. S2 therefore treats the tag as not busy when S3 or the
write register holds a commit to it that ended the request (release
bypass), so that a completion right after the last one is unexpected.

4.3 Checks and running state
----------------------------

Each busy tag has a running state: the bytes still expected and the address
of the next byte expected. The per-tag first-completion flag is set with the
busy flag, one edge after the registered take (section 5). While it is set and no commit is forwarded, S2 takes the
initial state from the static entry instead of the memory. For MRd this is
the request's length and start address. IORd, IOWr, CfgRd0 and CfgWr0
expect one completion with byte count 4 and lower address 0, and end on it
whatever its status. The static table and the tag-state memory each have
exactly one writer: the request side for the table and the completion
pipeline for the state.

The header checks and the end of a request are those of the interface
specification (sections 6.2 and 6.3). A read ends when its remaining byte
count reaches zero, a non-posted write or an I/O or configuration read on
its completion, and any request on a status other than SC.

4.4 Payload check
-----------------

The completion-side pattern generator regenerates the expected data of each
beat in its two pipeline registers, from the static entry's seed and the
beat's 32-byte aligned address, which the running state gives. Lane ``i``
is generated at that address plus ``4*i``, which is the lane that the
address-aligned completion data uses, so no rotator is needed. The data is delayed to match in a 256-bit pipeline whose
registers are clock-gated by the beat flags of S0 to S3. The compare is by
byte in D4, with 32 byte enables built from ``rc_dw_en`` and the request's
first and last byte enables, because bytes outside the request are
undefined in a completion. A completion fault event for the beat leaves
the checker at D5.

5. Tag states
=============

Each tag has one state in flops, owned by the tag allocator and changed at
one point. The changes are listed below. No two of them name the same tag
in one cycle. A visit of the timeout scan reads a tag's state and age at one
edge, decides in the cycle that follows and registers its decision at the
next edge, and the allocator applies it one edge later.

=================== ============================= ==================================
Change              Source                        Applied
=================== ============================= ==================================
free to busy        issue arbiter takes the       at the second edge after the take:
                    offered tag                   the take is registered at the
                                                  first, and the flags follow from
                                                  the register
busy to free        commit in S3 that ends the    at the edge after S3
                    request
busy to quarantined timeout scan, limit reached   two edges after the read
quarantined to free timeout scan, limit reached   two edges after the read
any to quarantined  core reset                    at each edge in reset, ages
                                                  cleared with it
=================== ============================= ==================================

The arbiter's take comes late in its cycle, so it loads only the offer
register and the registered take. In the cycle between take and flags, the
free search keeps the tag out, and the checker still sees it as not busy.
``TAGS_BUSY`` counts a tag from the same edge as its busy flag.

The scan makes one step every ``TIMEOUT.divider + 1`` cycles and visits one
tag a step. A tag is held, and the visit skips it, while a completion
header to it is in S0, an open multi-beat completion, S1, S2, S3 or the
write register. The write register is in the set because a release in it
has not reached the state that the visit read. A completion that ends its
request therefore wins a race with its timeout. A busy tag that times out
becomes quarantined for one more timeout period and then free, so that a
late completion is reported as unexpected instead of matching a new
request. A completion to a free or quarantined tag is reported as
unexpected and changes no state.

Each tag that times out joins a ring of six. Its static entry is looked up
through the checker's table port, one lookup a cycle whenever the port is
free, and its event is offered in the cycle the data arrives. An event that
the event log can't take is looked up again. The scan stops stepping only
while six timeouts wait for their events, or at the end of a quarantine
while the tag's own timeout event is still outstanding (decided, in the
ring or in a lookup), because that event's lookup would then read the
entry of the tag's next request. Events of other tags don't hold a
quarantine, so with every tag timing out at ``TIMEOUT.divider = 1`` the
scan keeps its 512-cycle period.

Two further rules come from the model checking (section 14):

* A tag does not age, and the scan skips it, until its request's first beat
  has been accepted on ``rq_*``. That beat clears the age and sets a per-tag
  sent flag, and a busy tag counts for the scan only with its sent flag set.
  Otherwise a request held at ``rq_*`` by a long stretch of low ``rq_ready``
  can be timed out and quarantined before it leaves, and its tag handed out
  again while it is still to be sent.
* A completion header is unexpected unless its tag is busy and its
  request's first beat was accepted on ``rq_*`` at an edge strictly before
  the edge that captured the header. An unexpected header changes no state:
  it makes no commit, no running-state write and no release, and its payload
  is not compared. The checker reads the tag's sent flag in S1, which also
  holds a first beat accepted at the capture edge; that beat is taken out by
  comparing the tag issued at that edge with the S0 tag, and both terms fold
  into the busy sample of S2. A completer sees a request at the edge that
  accepts it, so its answer is captured one edge later at the earliest, and
  no legal completion is rejected. A stray header captured around its tag's
  hand-out is therefore unexpected. The offer is also held back while a
  header to the offered tag is in S0, S1 or S2, from a flag registered one
  cycle ahead from the ``rc_*`` port, S0 and S1, so that no logic follows
  the arbiter's take. A new offer is not covered by that flag in its first
  cycle, and the flag timing above covers that cycle.

6. Memories
===========

The twelve macros are the kit's fake SRAMs. They are listed below with
their sizes from the kit's LEF views.

================================= ==================== ============================ ============ ===============
Instances                         Macro                Organization                 Size (um)    Ports, clocks
================================= ==================== ============================ ============ ===============
``u_desc_ram_[0:1]``,             fakeram_256x64       256 descriptors x 256 bits;  16.72 x 42.0 1RW, core_clk
``u_macro_low`` and                                    wrapper 0 holds the low and
``u_macro_high`` in each                               wrapper 1 the high 128 bits,
                                                       each macro 64 of them
``u_tag_table_ram_[0:3]``         fakeregfile_128x64   256 tags x 128 bits, bank by 8.36 x 33.6  1R1W, both on
                                                       tag[7], half by bit field                 core_clk
``u_tag_state_ram_[0:1]``         fakeregfile_128x64   256 tags x 64 bits, bank by  8.36 x 33.6  1R1W, both on
                                                       tag[7]                                    core_clk
``u_event_fifo_ram_[0:1]``        fakeregfile_64x64    64 events x 128 bits         8.36 x 28.0  write core_clk,
                                                                                                 read trc_clk
================================= ==================== ============================ ============ ===============

Each macro stands behind a wrapper (``ram_256x128``, ``regfile_128x64``,
``regfile_64x64``). Each ``ram_256x128`` wrapper keeps the ports of a
256x128 RAM and holds two ``fakeram_256x64``, on its low and high 64 bits,
with the same address and controls. The regfile write masks are tied to
ones. The descriptor RAMs have no write mask, so AXI4-Lite writes collect a
descriptor's eight dwords in a 256-bit staging register, and a write to
``DESC_COMMIT`` writes all four macros at one address in one port cycle. A
fetch therefore sees a descriptor either whole before or whole after the
commit.

The statement of work asks for ten macros, with the descriptor memory on
two ``fakeram_256x128``. The block deviates from it and builds the
descriptor memory from four ``fakeram_256x64``, twelve macros in all. The
256x128 macro is 84 um tall, more than the 75.6 um core, so it would have
to be turned by 90 degrees. Its pins are M4 squares inside its own M4
obstruction, and turned, they can be reached only by a V4 via that lands on
that obstruction, because the kit allows M4 only along its horizontal
tracks. Four attempts left 1,243 to 2,535 router markers at the descriptor
pins (record of run r03). The 256x64 macro holds half the bits in the same
width and is 42 um tall, so it stands upright, and the pairs routed with no
marker (run r08 and every run of the committed design from r11 on). Each
256x64 is counted at 3 mW in the IR-drop analysis, half of a 256x128's 6 mW
(section 10.2).

Every macro input is driven by a register placed next to its pins, except
the read addresses of the completion side, which the S0 port registers
drive. The kit's register-file models have the wrong ports, so the project
keeps its own behavioural models, in which a read at the edge of a write to
the same word returns the old word.

The Liberty views of the macros are typical only (218 ps clock to output,
50 ps setup and hold, the same for all three macros). Timing through them carries a derate of 10 % (0.90
early, 1.10 late) at every corner, and every figure that depends on them is
an estimate.

7. Clocks and modes
===================

The clocks are defined on ports of the same name and listed below.

=========== ========= ================================================= ============
Clock       Period    Relation                                          Uncertainty
                                                                        setup / hold
=========== ========= ================================================= ============
core_clk    1.00 ns   main clock, the controller's user clock           30 / 8 ps
cfg_clk     2.00 ns   core_clk divided by two outside the block,        60 / 8 ps
                      rising edges aligned, paths to and from core_clk
                      timed
trc_clk     1.25 ns   trace memory controller, asynchronous to both     35 / 8 ps
scan_clk    10.0 ns   shift mode only                                   100 / 8 ps
=========== ========= ================================================= ============

Each functional clock passes a test clock multiplexer (``clock_mux``) that
selects ``scan_clk`` while ``test_mode`` is high. The modes are ``func``
(``test_mode`` and ``scan_en`` low) and ``shift`` (both high, every register
on ``scan_clk``), each with its own constraints. The cfg_clk and trc_clk
trees are delayed at their roots to the mean insertion delay of core_clk.
For cfg_clk this is needed because paths between it and core_clk are timed
in the functional mode. trc_clk is asynchronous in the functional mode, but
in the shift mode all three trees run on ``scan_clk``, so its tree is
balanced as well. The event FIFO's Gray-coded pointers are bounded by a maximum
delay of 0.8 ns without clock latency, so that a bit cannot settle after the
next bit of the same pointer changes, and the asynchronous reset inputs by
1.0 ns, each with its hold check removed.

8. Resets
=========

8.1 Domains
-----------

Each domain has an active-low reset input (``core_rst_n``, ``cfg_rst_n``,
``trc_rst_n``), asserted asynchronously and released through a two-stage
reset synchronizer (``reset_sync``). The two stages are the only registers
with an asynchronous reset, because no ASAP7 scan flop has one, and every
other register is reset synchronously. In shift mode the synchronizers are
bypassed, and they are not on a chain. Each side of a crossing learns the
other domain's reset through a two-stage synchronizer (``sync_bit``), for
assertion as well as release, so every register changes only on its own
clock. What a reset of one domain does alone is given in the interface
specification (section 11.1).

A core reset sets every tag's quarantined flag and clears every age in the
timeout scan, so the scan frees the tags one timeout period later, as after
a timeout (section 5). ``TAGS_BUSY`` then reads 256.

The event FIFO's read side must stop before it can see the write pointer
cleared by a core reset, or it would take the old pointer and the cleared
one for a non-empty FIFO and read a stale entry. Two things order the two
crossings. The core reset indication falls as soon as the reset is
asserted, and the cleared pointer leaves its register at a later core_clk
edge, because the pointer resets synchronously. And the read enable is
registered from the synchronized pointer, so a pointer captured one
trc_clk edge ahead of the reset indication still issues no read, because
the indication blocks the read in the cycle that follows. The pointer can
therefore arrive first by up to one trc_clk period less the setup and
metastability window. The project's Gray pointer check measures both leads
on the layout, from a clock edge and from an asynchronous assertion
(``make gray-check``).

8.2 Minimum length
------------------

Each reset input must be held low for at least 40 ns. The time that a reset
needs is set by the slowest clock that must see it: its own domain's
registers clear at the first edge after assertion, and the other domain
learns of it through two synchronizer stages, plus one cycle for phase, and
acts on it at the next edge. The chains are listed below.

=============== ================================================= ==========
Reset           Longest chain                                     Time
=============== ================================================= ==========
``core_rst_n``  cfg_clk half of ``cfg_axil``: 3 cycles to learn,    8 ns
                1 to clear its pending answer (2 ns a cycle)
``cfg_rst_n``   core_clk half of ``cfg_axil``: 3 + 1 cycles of       4 ns
                1 ns
``trc_rst_n``   write side of the event FIFO: 3 + 1 cycles of       4 ns
                1 ns
=============== ================================================= ==========

The 40 ns minimum is five times the longest chain and is 40 core_clk, 20
cfg_clk and 32 trc_clk cycles. Each port accepts transfers again from the
first cycle after its logic has left reset, at most 8 cycles of its own
clock after its reset input rises.

9. Floorplan
============

9.1 Outline
-----------

The outline is a 4:1 rectangle, long side east to west, fixed by the strip
between the controller and the trace memory controller. Its size follows
from the 53 % starting utilization, taken as the standard-cell area of the
scan netlist plus the macro area, over the core area.

The macro area is the sum below.

==================== ======= =============== ============
Macro                Count   Size (um)       Area (um2)
==================== ======= =============== ============
fakeram_256x64       4       16.72 x 42.0    2,809.0
fakeregfile_128x64   6       8.36 x 33.6     1,685.4
fakeregfile_64x64    2       8.36 x 28.0     468.2
Total                12                      4,962.5
==================== ======= =============== ============

The first trial die was derived from the plan's register count. About 9,000
named registers take 3,300 um2 as SDFHx1 (0.3645 um2 each), so all cells
were estimated at about 7,000 um2. The core then needs (7,000 + 4,963) /
0.53, about 22,600 um2, which is a 4:1 core of about 301 x 75 um and a die
of 304 x 76 um with a core inset of about 1 um.

The four 256x64 macros take the same area as the two 256x128 of the plan,
so the macro area did not change with them.

The first synthesis at ``THREADS = 4`` corrected the estimate. It has
11,863 flops that the layout swaps to SDFHx1 (4,324 um2), and the scan
netlist's cells take 7,334.9 um2. The core then needs about 23,200 um2, and
the die became 310.8 x 77.7 um. Its core is 1.026 to 309.798 um by 1.080 to
76.680 um (280 rows, 23,343.2 um2). The first floorplan at this size
reported a starting utilization of 52.68 %, and run r16, on the RTL of
commit d68406b, 53.70 % (cells 7,572.6 um2). The floorplan check allows
53 % plus or minus 1 %.

9.2 Macro row
-------------

All twelve macros stand upright in one row along the north edge of the
core, west to east in data-flow order, in six mirrored pairs as listed
below. In each pair the MY macro faces its pins east and the R0 macro west,
into a pin channel between them.

=================== ============================ =====================================
Group               Place                        Pairs
=================== ============================ =====================================
Descriptor RAMs     north-west                   two, one for each ``ram_256x128``
                                                 wrapper, 42 um tall
Tag table RAMs      north, east of the           two
                    descriptor RAMs
Tag-state RAMs      north-east                   one
Event FIFO RAMs     north-east corner, below     one
                    the ``ev_*`` pins
=================== ============================ =====================================

The macros take 4 x 16.72 + 8 x 8.36 = 133.8 um of the row, and the gaps
between them, 0.2 um for their obstructions, about 3.7 um. The rest of the
core width is shared by the six pin channels, 28.56 um each in run r16.
ASAP7 rows shorter than 14 um beside a macro get no well tap, and the
nearest tapped rows would then be further than sign-off allows, so every
channel must be at least 14 um wide. The floorplan also places a tap in
every stretch of a row that no tap reaches.

The logic fills the band south of the macros. Threads, fetch and the
AXI4-Lite slave sit under the descriptor RAMs in the west. Issue, tag
allocation, request build and the request pattern generator sit in the
centre, above the ``rq_*`` pins. The completion pipeline, the checker's
pattern generator, compare, timeout scan and event log sit in the east,
between the ``rc_*`` pins and the tag-state and event FIFO RAMs. The
descriptor read, which crosses both descriptor pairs, is the one long span,
and it is cut by the fetch read register. The input registers of each
pair's macros, with the inverters behind them, are placed in an exclusive
fence over its pin channel, and repair buffers are moved out of the fences
before each legalization.

9.3 Pins
--------

The pins are placed by edge as listed below. They are 24 nm wide and 0.4 um
deep and sit on the routing tracks. Each interface places its handshake and
control pins first, together, and then its buses, so that a register that
two handshake inputs reach through a gate stands near both. North pins
route over the macros on M5 to M7.

========================================= ====== ======= ===================
Ports                                     Edge   Layer   Span along edge (um)
========================================= ====== ======= ===================
``core_clk``, ``core_rst_n``              south  M5      155.4, 156.4
``rq_*``                                  south  M5      60 to 170, clear of
                                                         the clock pins
``rc_*``                                  south  M5      180 to 280
``s_axil_*``                              north  M5      8 to 120
``cfg_clk``, ``cfg_rst_n``                north  M5      122, 123
``trc_clk``, ``trc_rst_n``                north  M5      269, 270
``ev_*``                                  north  M5      272 to 308
``scan_clk``, ``test_mode``, ``scan_en``, west   M4      4 to 54
``scan_in``, ``scan_out``
========================================= ====== ======= ===================

Every port has one register behind it, placed by the port, except
``rq_ready`` and ``ev_ready``, which drive their output stage's advance
directly. A port's register is the one that it reaches through the fewest
gates. The registers of north-edge ports sit just south of the macro row.

10. Power grid
==============

10.1 Grid
---------

The grid is built of the straps listed below. The block's supply pins are
its M7 straps, and no signal or supply metal goes above M7.

======== ============ =========== ============ ===========================
Layer    Direction    Width (um)  Pitch (um)   Use
======== ============ =========== ============ ===========================
M1       horizontal   0.018       row          rails
M2       horizontal   0.018       row          follow-pins
M5       vertical     0.120       5.40         core straps
M6       horizontal   0.288       5.40         core straps
M7       vertical     0.544       10.80        core straps, supply pins
M5       vertical     0.120       2.40         over every macro
======== ============ =========== ============ ===========================

The pitch is that of one net's straps, and VDD and VSS alternate. Every
macro stands upright, so its M4 supply pins run east to west and are joined
by the M5 macro straps, which meet the core M6 straps. The M5 and M6 pitch
of 5.4 um and the M7 pitch of 10.8 um come from run r09, where the router's
own static analysis, with default activity and without the macros' power,
put the drop at 4.12 % on VDD with straps at twice these pitches and at
0.89 % with them. The straps take 2.2 % of the M5 tracks, 4.5 % of M6 and
5 % of M7.

10.2 IR-drop budget
-------------------

Static IR drop must stay within 3 % of the supply on each rail, measured
from the block's M7 pins. The analysis adds 3 mW for each 256x64 macro,
3 mW for each 128x64 and 2 mW for each 64x64, which is 34 mW for the twelve
macros, to the power of the standard cells at the activity of the sustained
workload run. The 3 mW of a 256x64 is half of the 6 mW that the statement
of work gives a 256x128, since each holds half its bits (section 6). The
total is the same as for the planned ten macros. Because the chip's own
grid above the M7 pins adds its drop, the 3 % is the block's share only
(see the integration notes).

The sign-off IR-drop check, with these macro figures and the workload's
activity, gave 1.63 % on VDD and 1.41 % on VSS on layout r19, the worst at
the event FIFO macros near the east edge, with 110.7 mW at TT. The macro
power is given rather than measured, so the drop is an estimate.

11. Clock tree and skew schedule
================================

11.1 Tree
---------

The core_clk root enters at the centre of the south edge. The register tree
is built first, of SLVT buffers from BUFx8 to BUFx24, with the SRAM clock
pins set aside. Each SRAM clock pin is then fed from a node of the core
tree through its own chain of repeaters, never past a clock gate, so that
it is early by a scheduled offset. For unscheduled core_clk registers the
insertion delay must be at most 350 ps and the skew at most 80 ps at SS.
Every offset is within 100 ps of the nominal insertion delay, and port
registers are not scheduled. The cfg_clk and trc_clk roots are delayed by
balance buffers to the mean insertion delay of core_clk (section 7).

The tree of run r16 is summarized below, at SS from the router's
extraction.

======================================= ======================= ============
Figure                                  Run r16                 Limit
======================================= ======================= ============
core_clk insertion delay                247.3 to 289.8 ps       350 ps
core_clk skew among the registers       42.4 ps                 80 ps
balance buffers, cfg_clk and trc_clk    5 and 6                 .
SLVT share of instances                 2.7 %                   25 %
======================================= ======================= ============

11.2 Skew schedule
------------------

The offset gives the same-cycle SRAM reads their time, because the macro's
218 ps access time is 240 ps with its derate and the descriptor read still
crosses both descriptor pairs. It also removes most of the 50 ps hold
requirement at the macro inputs, because the input registers are clocked
later than the macro. The repeater chains are mostly wire, so at FF an
early offset shrinks to about 0.62 of its SS value and a nominal one moves
by a few ps. The schedule therefore gives each group's offset at SS and its
expected value at FF, the latter measured on the extracted layouts of runs
r13 and r14. The schedule is a committed file, which the flow applies by
query. It is summarized below, in ps from the mean insertion delay of the
unscheduled core_clk registers, negative for early, with the offsets that
run r16 reached after routing.

=================== ================== ========== ====== ====== ============== ================================
Group               Macro              Pin        SS     FF     r16 SS, FF     Reason
=================== ================== ========== ====== ====== ============== ================================
descriptor_read     fakeram_256x64     clk        -60    -37    -57.4, -32.8   descriptor read crosses both
                                                                               pairs to the fetch read register
tag_table_read      fakeregfile_128x64 rclk       -60    -38    -60.9, -36.4   S0 tag sampled at edge 1, entry
                                                                               registered at edge 2
tag_table_write     fakeregfile_128x64 wclk       0      0      -0.1, +5.6     written from registers beside
                                                                               the pins
tag_state_read      fakeregfile_128x64 rclk       -60    -40    -60.2, -39.2   running state registered at
                                                                               edge 2
tag_state_write     fakeregfile_128x64 wclk       0      +1     +3.2, -0.2     write at edge 4, after the read,
                                                                               so a read at the edge of a write
                                                                               returns the old word
event_fifo_write    fakeregfile_64x64  wclk       0      +3     +4.5, +3.5     written from registers beside
                                                                               the pins; the trc_clk read side
                                                                               is not scheduled
=================== ================== ========== ====== ====== ============== ================================

The r16 figures are those of the layout's clock check. After routing, each
group must land within 15 ps of its intended offset, judged at each corner
against that corner's value, and in run r16 the largest error is 5.6 ps.

Hold at the SRAM inputs is checked at FF. The macro's 50 ps hold is 55 ps
with its derate, and with the 8 ps hold uncertainty a nominal pin needs
63 ps from its data path. A read group's early offset gives back at least
37 ps of it at FF, so those data paths need about 26 ps. Both come from
hold buffers where wire does not supply them. Hold buffers must stay under
8 % of the standard-cell area, and in run r16 they take 4.95 %.

12. Test
========

Scan replaces every register but the reset synchronizers with SDFHx1, which
has only a QN output, so chains invert. There are 16 chains, none crossing a
clock domain: 14 on core_clk, one on cfg_clk and one on trc_clk. The flops
are swapped after the floorplan, and the chains are stitched by location
after the first global placement. In run r16 the 14 core_clk chains hold
849 or 850 flops, the cfg_clk chain 95 and the trc_clk chain 290, 12,277
in all. Clock gates are ICGs
whose test enable is ``scan_en``. The scan ports stand in the RTL, with
``scan_out`` tied low, and are declared as inserted in the sign-off
configuration. The SRAMs are not tested by scan.

13. Verification plan
=====================

The interface specification and a Python reference model
(``model/reference.py``) come first. The model covers the data pattern,
request splitting and header encoding, descriptor walking and the
completion check rules, and writes cross-check vectors into ``tests/cases``.
The tag protocol and the completion pipeline are model-checked (section 14)
before the checker RTL is trusted.

The top-level testbench is written from the interface specification and is
self-checking. Each of its twelve runs has its own seed, from 1 for
``workload`` to 12 for ``faults_events`` in the order below.

================== ==========================================================
Run                Covers
================== ==========================================================
``workload``       sustained traffic at one beat a cycle each way, with
                   ``rq_ready`` high and credits flowing; prints
                   ``request_gbps`` and ``completion_gbps`` over the steady
                   window and gives the activity for power
``ready_toggle``   every beat exactly once under random and alternating
                   ``rq_ready``, and the throughput with ready toggling
``two_threads``    two threads on lists of one request a descriptor still
                   fill every cycle, across a configuration reset; two
                   threads of one-beat reads fill every cycle; and with
                   free tags only in groups 3 and 8, reads and writes still
                   fill every cycle
``forwarding``     completions to one tag one to four cycles apart (A A,
                   A B A, A B C A, A B C D A), first completions, split
                   completions, random interleaving, tag reuse; then
                   ``cpl_close``: a correct completion one and two cycles
                   behind a UR or CA completion that ended its read, and a
                   duplicate IOWr completion, each unexpected, with the
                   tag released once
``io_cfg``         I/O and configuration requests end on their one
                   completion, with no event and every tag free after bursts
``byte_enables``   every first and last byte enable, over dwords written with
                   another seed
``timeout``        timeout events, quarantine, late completions, and a sweep
                   of the last completion around the timeout visit
``descriptors``    a descriptor committed while its thread runs is seen whole
``credits``        a maximum-payload write among small writes issues in
                   time; a waiting IOWr keeps the header and data credits it
                   reserved against three read threads; a write leaves a
                   fixed time after its data credits return, and three data
                   credits allow one two-credit write, never two
``resets_core``    core reset in mid-traffic, mid-handshake and mid-access;
                   then ``reset_quarantine``: every tag quarantined for one
                   timeout period after a core reset, old completions
                   unexpected, new reads held back; and ``credit_init``:
                   the credit handshake with an idle block holding every
                   credit, writes in the link, returns during the reset and
                   the handshake, and a stale acknowledge, after which the
                   block sends exactly what its credits allow, with the
                   controller taking up a smaller pool (24, 200, 20, 6) at
                   the task's first core reset; then three core resets
                   inside 16-beat writes, with ``rq_ready`` held low,
                   random and high, after which no beat of the cut write
                   appears, the next request starts afresh from another
                   descriptor, ``REQ_COUNT`` counts the cut write until
                   the reset, and the pool closes after the handshake
``resets_domains`` trace and configuration resets, and all resets together;
                   then ``fifo_reset_skew``: 24 core resets at random clock
                   phases with both event FIFO pointers away from zero,
                   after which no event from before the reset reaches
                   ``ev_*`` but the one held there; then the test mode
                   access on scan_clk
``faults_events``  every fault kind, unexpected completions, stray
                   completions to tags being freed and handed out again, a
                   full FIFO
================== ==========================================================

Each run that goes on with a second task checks first that the block is
idle and its registers as the testbench holds them, and the four tasks can
also be run alone by their names. Every run ends the quarantine that
follows power-up and each core reset by writing a short ``TIMEOUT``, as
software may (interface, section 6.5), and the controller model follows the
credit handshake exactly. Before each such write the run reads ``TIMEOUT``
at its reset value, and ``credit_init`` runs with another value, so that a
block that kept it through a core reset would fail.

``rq_valid`` and ``rq_credit_init`` must be low at every ``core_clk`` edge
at which ``core_rst_n`` is low, the first one included. An edge at the very
instant of the assertion races with the reset and is left out, and each run
prints how many it left out (none in the twelve runs). The check at the
first edge fails in ``resets_core`` (seed 10) on the RTL of commit cfb518b,
where ``rq_credit_init`` fell only at that edge. The first beat offered
after a core reset must have ``rq_sop`` high. The controller model discards
a request that a core reset cut before ``rq_eop``, takes its credits back
from the link at once and returns them with the rest after the credit
initialization. Its pool of pending, held and in-flight credits is checked
whenever every credit is home.

``make cdc-jitter`` runs ``resets_core`` and ``resets_domains`` again with
four seeds on a synchronizer model (``tb/cdc/sync_bit.sv``) that lets a
change arriving within 800 ps of an edge resolve one cycle late, at random
and for each bit apart, and fails if no change was delayed. It shows the
one-cycle skews between separately synchronized signals that zero-delay
simulation hides.

The testbench has these known weaknesses. The credit check is made when a
request appears on ``rq_*``, later than its grant, so a count that runs a
few returns ahead is caught only by the exact checks on a stalled link.
``cpl_close`` polls ``TAGS_BUSY`` and misses a dip shorter than about 18
cycles. ``reset_quarantine`` allows one tag to be freed early, since a scan
visit may fall before its ``TIMEOUT`` write. The jitter model delays only
changes near an edge, each bit on its own. In ``fifo_reset_skew`` a stale
event that matches a new one's tag is told apart by its time field alone,
and in the merged run its first round starts with the FIFO pointers where
``resets_domains`` left them. The data credit timing check of ``credits``
expects a fixed latency, which rests on the round-robin order and on a
thread offering at most every second cycle, a tighter reading than the
interface gives. The free-tag pick is tested with free tags in groups 3
and 8 only. The reservation check's bound of three reads comes from the
three reader threads of that run. The quarantine at the reset value of
``TIMEOUT`` (6.3 to 7.3 ms) is not simulated, since every run cuts it
short, and only the quarantine at the short ``TIMEOUT`` of
``reset_quarantine`` is measured. A single core reset, the one that hits
the handshake in ``credit_init``, is asserted with ``rq_credit_init`` high.
A cut request is known to be gone only by the ``rq_sop`` of the next beat
and by the script check of its header, and only the directed writes of
``credit_init`` restart the thread at another descriptor, where a replay of
the cut header would fail. The ``timeout_phase`` case of the ``timeout`` run
sends no completion, so it reaches neither of the timeout scan's stops (six
events waiting, or a quarantine end while the tag's own event waits) nor a
timeout event that meets a checker event, and its phase check is relative,
so a scan that stepped at a wrong multiple of 512 cycles would pass it and
only the bound of 528 cycles from request to timeout would catch that.

Sign-off runs the testbench on the RTL and the netlists, with coverage and
mutants, and checks equivalence, crossings, timing in both modes at both
corners, the electrical rules, the layout and the power grid. The
project's own checks cover the rest: a scan shift simulation through every
chain, a four-state simulation in which no control output is unknown after
reset, the skew schedule, insertion delay and skew at SS and FF, the hold
buffer area at FF, the SLVT share, the distances of macro input and port
registers, the delay, bit spread and reset lead of the event FIFO's Gray
pointer buses, and the placed design against the floorplan and scan plan.
The block is flat, so no timing across a hierarchy is needed.

The status of these checks on release 1.0, from ``make signoff`` on
commit bf2f906 (layout run r20), is as follows. The sign-off command
gave SIGNOFF PASS with the locked limits compared.

* All twelve testbench runs pass, and so do they on the synthesized and
  the final netlist from four starts each. Coverage is 99.05% of lines and
  97.69% of branches.
* The mutant check catches 29 of 30 drawn mutants and 19 of 20 in control
  logic, above its bars of 26 and 14.
  The two survivors change no port for resets of the minimum length. A
  trace-side read pointer that keeps its value for the first edge of its
  reset reaches the write side only after the write side is in reset
  itself, and a pending descriptor read that a configuration reset marks
  instead of clearing is dropped while ``cfg_alive`` is low, which lasts
  at least 40 core cycles.
* The equivalence proofs of the synthesized and the placed netlist pass
  with every unknown value of the reference matched for each value it can
  take.
* The sign-off command's slack, electrical, clocks, routing, DRC, LVS,
  power and IR-drop checks pass on r20, with +116.3 ps of setup and
  +5.4 ps of hold slack over both modes and both corners, 110.4 mW at TT
  and 1.63 % of IR drop, and so does every own check, the views check
  included.

The RTL was frozen at commit f253250. It changed at 7e5f441 for the
review cases R2-4 and R2-5, at 3e7ca73 for R3-1, which lowers
``rq_credit_init`` with the core reset itself, at 775edcc, where the
function of ECOs 1, 2 and 4 joins the sources, and at 04e7fff for R4-1
(design review, sections 2, 3 and 8).
A later RTL change needs a reason from a report, a review case or a failing
test, and CI runs the coverage and mutant checks on every landing.

ECO 1's poisoned cases (interface, section 13) go into runs that already
exist, so the twelve runs and their seeds are unchanged. Release 1.1 was
built from copies of the RTL and testbench patched with ECO 1's change and
these cases (ECO 1's run record, e1), and the patches run at commit
0b80685. Each event is checked against the testbench's checker model, and
after each directed group the run checks the number of events and of
events with bit 22, then ``EVENT_COUNT``, ``CPL_BEATS``, ``READS_DONE`` and
``TAGS_BUSY``. Every other completion drives ``rc_hdr[76]`` low on its
first beat. The cases and their runs are given below.

================================================ ==================
Case                                             Run
================================================ ==================
Poisoned first completion of a split read        ``faults_events``
Poisoned later completions of a split read, one  ``faults_events``
over two beats and one that ends the read
Poisoned with status CA and a byte count fault,  ``faults_events``
with a corrupted payload that is not compared
(bits 22, 17, 18)
Poisoned with status SC, a byte count fault and  ``faults_events``
payload faults in beats 0 and 2 (bits 22, 18
and 20, then bit 20 alone)
Poisoned with requester ID and lower address     ``faults_events``
faults, and with an overrun on the last
completion
Poisoned completions to free tags, unexpected    ``faults_events``
without bit 22
Poisoned completions at random among faulty and  ``faults_events``
stray completions
Poisoned CfgWr0, IOWr, CfgRd0 and IORd           ``io_cfg``
completions, the IORd with a payload fault
Poisoned late completions to tags quarantined    ``timeout``
after a timeout, unexpected without bit 22
================================================ ==================

For release 1.1, under ECO 1's configuration
(``signoff/requester_eco1.toml``), all twelve runs pass, ``workload``
gives 256 Gb/s each way, coverage is 99.06 % of lines and 97.69 % of
branches, and the mutant check catches 29 of 30 drawn
mutants and 19 of 20 in control logic. The two survivors are those of
release 1.0, and no drawn mutant falls in the poisoned path. On release
1.0's RTL, ``io_cfg`` and ``faults_events`` fail on the missing bit 22.
A variant of the patched RTL, tried outside the repository, that also
reports the bit on unexpected completions fails ``faults_events`` and
``timeout``, so the cases of unexpected poisoned completions can fail. The cross-check vectors of ``tests/cases`` hold no poisoned
completion, so bit 22 in the testbench's checker model is held to the
reference model only by the model's own self-test and by the directed
counts. Stray completions were poisoned 40 % of the time, but none was
checked against a newly issued request. In ``timeout`` the loop of late
completions picks tags at random and may send none on another seed; the
completion after the partial read's timeout always runs.

ECO 2 (section 16) adds no testbench run. Its tests and proofs are given
in section 16.6.

14. Formal models
=================

14.1 Models
-----------

Two Murphi models check the tag protocol and the completion pipeline. They
are run by ``make model``, which CI runs too. It fails if either verifier
finds an error, misses one of its listed cases or runs past five minutes. Each is
kept at the smallest size at which requests collide. The models check the
design's rules, not the RTL. The testbench runs that the design review
names for each finding check the RTL against the same rules. The last runs,
of the models as of commit f2b93db, gave the results below, with two
threads.

================ =============================================== ========== ========
Model            Size                                            States     Time
================ =============================================== ========== ========
Tag protocol     2 tags, 3 requests live at once, reads of 1 or  105,246    4 s
                 2 completion pieces, 2 completions between
                 capture and check
Pipeline         3 tags, any completion or idle cycle at every   2,212,538  102 s
                 edge, any allocation of a free tag, any first
                 beat of a request not yet sent
================ =============================================== ========== ========

The tag protocol model holds the messages between the tag allocator, the
timeout scan, the completion checker and the completer: allocation, the
request, completions (split, without data, with a status other than SC),
timeout, quarantine, release, late completions and a core reset at any
point, after which every tag is quarantined while the completer may still
answer earlier requests. A message that the receiving state does not
expect is an error. It checks that no tag is held
by two requests, that a correct completion never raises a header fault, that
a request ends exactly at its last completion, that a busy tag always has a
completion or an answer still to come, and that from every state all tags
can become free again while the completer answers.

The pipeline model runs the completion pipeline edge by edge with all its
tables: the tag-state memory with its early read, the static table, S0 to
S3, the write and write-hold registers, and the per-tag busy,
first-completion and sent flags. A request's first beat is accepted on
``rq_*`` at any edge after its tag is handed out, and it reaches the sent
flag through the registered beat one edge later. Completions to any tag,
busy or free, sent or not, can be captured at every edge. The model has
only the bypasses stated in section 4 and the first-beat rule of section 5.
It checks that every completion sees the state left by the one before, and
that S2 sees a tag as busy exactly when the request is still live in
arrival order and its first beat was accepted before the capture edge. It
also checks that the first completion checked for each request starts from
the static entry, which shows that an unexpected completion before the
first beat has changed no state. Its listed cases show that the following
are all reached: distances 1 to 4, a second completion while the
first-completion flag is still set, completions one and two cycles after
the last one of their request, three tags in S0 to S2, a completion to a
busy tag captured before its request's first beat, one captured at the edge
of the first beat while the sent flag already holds that beat, and one
captured at the edge after the first beat.

14.2 Decisions
--------------

The models rest on the decisions below.

* A running state is modelled only by whether it is the newest one of its
  tag. This stands for an unbounded version count and keeps the pipeline
  model small.
* The scan may visit any tag at any step, so one visit stands for the whole
  age count. The visit is one step in the model. In the RTL it reads at one
  edge and writes two edges later, and holding the write register's tag
  covers that gap. The model does not check this.
* A completion later than the end of quarantine can't be told from one of
  the tag's next request, so the completer is taken to have given up on a
  request when its quarantine ends.
* IORd, IOWr, CfgRd0 and CfgWr0 are one kind: one completion, byte count 4,
  lower address 0, and a static address whose low bits need not be zero.
* The pipeline model takes the RTL's timing for the release of the busy
  and first-completion flags, one edge after S3. The plan left it open.
* The pipeline model sets the flags at the edge after the take and keeps a
  tag that a header in S0 holds from being handed out. The RTL sets them
  one edge later, from the registered take (section 5), so a header in S0
  at the take is stray in the RTL. The model has not been run with the
  RTL's timing for the take.
* A completion answers a request only if it is captured after the edge
  that accepted the request's first beat, and any other completion is
  stray. A completer sees the request at that edge, so only stray
  completions meet a tag that is being handed out or is not yet sent.
* The first beat is accepted at any edge after the one that sets the tag's
  busy flag. In the RTL the request passes the request builder's stages and
  the output stage after the take, so the sent flag's clear, at the busy
  flag's edge, never meets its set. The sent flags start at either value,
  because they have no reset.

14.3 Findings
-------------

The models found three faults in the plan. Each is fixed by a rule of
section 4.2 or 5, and the design review lists the run that covers each.

======= =============================================== =================================
Name    Counterexample                                  Rule that fixes it
======= =============================================== =================================
TP-1    A read takes tag T. Its first beat waits at     A tag does not age, and the scan
        ``rq_*`` with ``rq_ready`` low. The scan times  skips it, until its request's
        T out, and a later visit ends the quarantine.   first beat is accepted (section
        T is handed out to a second request while the   5, commit 1ecacf6)
        first one is still to be sent.
CP-1    The last completion of tag T's request is in    Release bypass from S3 and the
        S2, and another completion to T follows one or  write register (section 4.2),
        two cycles later. It samples T as busy and is   which the model confirmed
        checked against the ended state, and can
        release T a second time.
CP-2    A completion to free tag T is captured, and T   A header is unexpected unless
        is handed out at the next edge. The completion  its tag is busy and its
        samples T as busy and is checked as the new     request's first beat was
        request's first completion, which it can end.   accepted at an edge before its
                                                        capture, and the offer is held
                                                        back while a header to it is in
                                                        S0 to S2 (section 5, commits
                                                        52dc97b, d68406b and f253250)
======= =============================================== =================================

CP-2 is closed in the RTL by the first-beat rule (commit f253250). Before
it, a stray completion captured a few cycles before its tag's new request
left was checked against the request that held the tag before. The
``faults_events`` run with seed 12 now passes with 350 to 388 stray
completions a run, each reported unexpected where expected, and two
assertions check the edges on either side of the rule: a header captured
at the edge after its request's first beat is accepted is checked, and one
captured at that edge is unexpected.

The pipeline model holds the first-beat rule from commit f2b93db and
passes with it. It also passes when a tag that the header in S0 holds may
be handed out (2,873,838 states, no error, 166 s with two threads),
because the first-beat rule alone makes that header unexpected. The hold
on the offer is therefore not needed to close CP-2 in the model. It stays
in the RTL and in the model, and the variant that shows CP-2 now drops
both the hold and the first-beat rule. The tag protocol model does not
hold the first-beat rule.

14.4 Broken variants
--------------------

``make model-variants`` applies each patch in ``formal/variants`` to a copy of
its model, and requires the verifier to fail with the expected error. The
variants and the errors they give are listed below.

================================================ ====================================
Variant                                          Error found
================================================ ====================================
Forwarding without the write-hold register       stale running state at distance 3
Forwarding oldest stage first                    stale running state, three
                                                 completions in a row
First-completion flag ahead of the forwarding    stale running state at distance 1
                                                 after a first completion
No release bypass (the plan)                     wrong tag state one cycle after the
                                                 last completion
Release bypass from S3 only                      wrong tag state two cycles after the
                                                 last completion
No hold in S0 and no first-beat rule (the plan)  wrong tag state (CP-2)
Sent flag read as of the capture edge            completion captured at the edge of
                                                 its request's first beat checked
Sent flag kept out of the commit enable          first checked completion of a
                                                 request not started from the static
                                                 entry, after a stray one committed
Scan that visits unsent requests (the plan)      tag handed out while another request
                                                 holds it (TP-1)
Scan that visits held tags                       completion captured while its
                                                 request was live reported unexpected
Timeout that frees without quarantine            tag handed out while another request
                                                 holds it
Config requests started like memory reads        header fault on a correct completion
Core reset that frees every tag (before R2-4)    tag handed out while another request
                                                 holds it
================================================ ====================================

14.5 What the models leave out
------------------------------

The models hold no payload, byte enables or pattern, no event path or event
FIFO and no credits. Of the resets they hold only the core reset's effect
on the tags, in the tag protocol model. The tag protocol model has at most two
completions between capture and check, and the pipeline model has no
timeouts, which never change the state of a tag that S0 to the write
register hold. It holds the offer back only while a header to the tag is
in S0, where the RTL holds it for S0 to S2. Multi-beat completions are
modelled by their headers, since only the first beat of a completion
touches the running state. These parts are left to the testbench.

15. References
==============

"An Introduction to Parameterized Design With VHDL", Matt Henry, EE Times:
section "Paradigm shift", the staged 2:1 multiplexer-array shifter that the
dword rotator follows (section 3.2).

16. Revision for ECO 2
======================

Release 1.2 is release 1.1 with ECO 2. The kit's SRAM views charge a fixed
energy on every edge of every macro clock pin, whether the port is enabled
or not, and in the workload the ports are enabled in few cycles. Release
1.1 spends 49.85 mW of its 110.45 mW at TT on such idle edges (ECO 2's
run record, from the sign-off command's power report and activity of
release 1.1 in the ``make signoff`` run of commit 637f546).
ECO 2 therefore clocks each of the 20 macro clock pins only in the cycles
in which its port is enabled, and its goal is at most 70 mW at TT. The
saving rests on the kit's views and is an estimate, and a compiled SRAM's
idle clock energy is lower than these views'.

Sections 1 to 15 stand for releases 1.0 and 1.1, and hold for release 1.2
and every later release with the changes of this section. At the ports only
the SRAM clocks in test mode change (interface, section 14). The gates
stand in the RTL, and the main flow places them with the rest of the
netlist (section 19.2). Release 1.2 itself was built as an RTL patch on a
copy of the sources and a layout script on release 1.1's final database,
which gave layout e2 (ECO 2's run record). Those scripts run at commit
0b80685.

16.1 Clock gates
----------------

Each macro clock pin is driven by a clock gate of its own, placed in the
SRAM wrapper through the wrapper ``sram_clock_gate``, which holds one
``ICGx8DC_ASAP7_75t_R`` named ``u_icg``. A macro clock pin is 25 fF, which
the block's ICGx1 drives with about 186 ps of delay and 371 ps of slew at
SS, over the macro view's transition limit of 227 ps. The x8 gate drives it
with about 44 ps and 51 ps. The block's ``clock_gate`` wrapper and its 26
gates are unchanged.

A gate's enable is the port's own enable of the same cycle, the net that
also drives the macro's ``ren_in``, ``wen_in`` or ``ce_in``, and its test
enable is ``scan_en``, as at the block's other gates. Each SRAM wrapper
has a ``scan_en`` input for it. The gates are listed below.

====================================== ================================== ====================== ================= ==================================================
Wrapper instances                      Gates                              Macro pins             Clocks            Enable registers
====================================== ================================== ====================== ================= ==================================================
``u_tag_table_ram_[0:3]``              ``u_read_gate``, ``u_write_gate``  rclk, wclk             core_clk          ``table_read_enable`` of the checker's S0, shared
                                                                                                                   by all four, and ``table_write_enable`` of the
                                                                                                                   request builder, one bit for each bank
``u_cpl_path.u_tag_state_ram_[0:1]``   ``u_read_gate``, ``u_write_gate``  rclk, wclk             core_clk          ``state_read_enable`` of the checker's S0 and
                                                                                                                   ``state_write_enable`` of its S3, one bit for each
                                                                                                                   bank
``u_cpl_path.u_event_fifo_ram_[0:1]``  ``u_read_gate``, ``u_write_gate``  rclk, wclk             trc_clk, core_clk the event FIFO's ``read_enable`` and
                                                                                                                   ``write_enable``
``u_desc_ram_[0:1]``                   ``u_gate_low``, ``u_gate_high``    clk of ``u_macro_low`` core_clk          ``ram_enable`` of the descriptor fetch, one bit
                                                                          and ``u_macro_high``                     for each wrapper
====================================== ================================== ====================== ================= ==================================================

A gate passes an edge exactly when the macro's own enable lets that edge
act, so nothing changes at the ports, in any register or in any SRAM read,
write or read at the edge of a write. A read at the edge of a write to the
same word still returns the old word (section 6). In release 1.2 and every
later release each SRAM clock pin is fed through its gate, at the end of
its repeater chain, in place of the rule of section 11.1 that no SRAM clock
pin is fed past a clock gate.

16.2 Enable timing
------------------

A gate's latch is open while its clock is low, so its enable must be set
up before the gate's edge. Each gate's CLK is tapped from its tree one gate
delay ahead of its pin, so that the pin keeps its offset. A read gate's
edge therefore comes about 60 ps plus the gate's 44 ps before the nominal
edge at SS, while its enable is launched at the nominal edge. The budget of
an enable is the period less that lead, the setup uncertainty and the
gate's setup, which is about 120 ps at SS for a rising enable and 80 ps for
a falling one at 20 to 40 ps of slew. The budgets at SS are listed below,
in ps, beside the budget that release 1.1 gave the same enable at the
macro's own enable pin, whose setup is 50 ps.

==================================================== ========== ============ =========== ============= ==============
Group                                                Pin offset Gate edge    Uncertainty Budget        Release 1.1
==================================================== ========== ============ =========== ============= ==============
descriptor_read, tag_table_read, tag_state_read      -60        about -104   30          about 750     860
tag_table_write, tag_state_write, event_fifo_write   0          about -44    30          about 810     920
event FIFO read on trc_clk, unscheduled              about 0    about -44    35          about 1,050   1,165
==================================================== ========== ============ =========== ============= ==============

The macro's own enable pin keeps its setup to the gated edge. The enable's
hold at the gate has a wide margin, because the gate's edge comes before
the edge that launches the enable. The slack of each enable at SS and FF
on release 1.2's layout e2 is given in ECO 2's run record.

16.3 Skew schedule
------------------

The SS offsets of section 11.2 stay, and each scheduled group must land
within 15 ps of them after routing. The FF column is derived again for the
gated path. A gate's delay at FF is about 0.47 of its SS delay, against
about 0.6 for the tree's cells and about 1.0 for the wires, whose mix gave
the release's early offsets about 0.62 of their SS value at FF. A gated pin
therefore lands earlier at FF than an ungated pin with the same SS offset,
by roughly 0.2 of the gate's SS delay. Each FF value is derived from the
delays of the gated path's cells, wires and gate, not from where the pins
landed, and each group must land within 15 ps of it at FF. The values,
with their derivation and reason, stand in the schedule
(``constraints/skew_schedule.csv``, and for the grade
``grade/skew_schedule.csv``), each derived on its release's own layout
(section 19.2). Every unscheduled macro clock pin, the event FIFO read pins
among them, stays on its clock's tree through its gate.

Hold at the macro data pins is thin at FF (design review, case E2-5), so no
write pin may land later at FF than that margin allows.

16.4 Layout
-----------

The main flow places each gate beside its macro clock pin at placement and
ends each scheduled chain at the gate's clock input (section 19.2).
Release 1.2's layout e2 carried the 20 gates into release 1.1's final
database as an ECO, with a final check and a re-tap step of its own,
and added no timing exception (ECO 2's run record).

16.5 Test
---------

The gates add no register to the scan chains. With ``scan_en`` high every
gate passes every edge, so in shift every macro is clocked on every
``scan_clk`` edge as in release 1.1. In test mode with ``scan_en`` low a
port is clocked only where it is enabled. The gates' enables and outputs
are observed only through the macros, which scan does not test, so scan
finds no fault in a gate.

16.6 Verification
-----------------

ECO 2 adds no testbench run, and the design file lists twelve runs. The
tests, proofs and checks that cover it are listed below, each with the
variant that shows it can fail. ECO 2's proofs and gate test stand outside
the build and run at commit 0b80685.

============================================================ ======================== ==============================================
Test, proof or check                                         Run by                   Seen to fail on
============================================================ ======================== ==============================================
The clock gate's model against the kit's Liberty state table ``make eco2-proofs``     a model without the test enable
of ICGx8DC at SS, TT and FF                                                           (``make eco2-proofs-bad``)
A proof for each wrapper kind (``regfile_128x64``,           ``make eco2-proofs``     a gate on the wrong enable in each kind
``regfile_64x64`` with its two clocks, ``ram_256x128`` of                             (``make eco2-proofs-bad``)
two 256x64) that the gated wrapper with its SRAM model gives
the read data and contents of release 1.0's wrapper for
every sequence of clocks, enables, addresses, data and
``scan_en``, by k-induction on an arbitrary watched word
The gate test, a testbench of its own (``eco/eco2/tests``)   ``make eco2-gate-test``  wrong enables, and a gate output that changes
that runs gated and ungated wrappers side by side in the                              a delta after the registers that drive the
four-state simulator and in Verilator, with reads at the                              macros (``make eco2-gate-test-bad``)
edge of writes, ``scan_en`` toggled and every macro clock
pin counted against its enable
The testbench's twelve runs on the RTL and on the            the sign-off command     its own checks
synthesized and final netlists, with 256 Gb/s each way, and
its coverage and mutants, under the release's configuration
The project's own checks on every layout: the slew at every  ``make signoff``         ``make pnr-check-slew-bad``,
gate output and macro clock pin in both modes at SS, TT and                           ``make gated-clock-check-bad``,
FF, the gated clock check, which traces each macro clock pin                          ``make ff-offsets-bad``
through its gate to its test clock multiplexer, and the FF
offsets against their derivation through the gates
============================================================ ======================== ==============================================

For release 1.2 the proofs closed by k-induction at step 7 for each
wrapper kind, and the model proof at step 6. The gate test passed three
seeds of 20,000 cycles in both simulators, with 286 to 353 reads at the
edge of a write to the same word on the 128x64 alone, and each variant
failed. Under ECO 2's configuration the twelve runs pass on the patched RTL
and on both netlists of e2, at 256 Gb/s each way, with 99.06% of lines and
97.69% of branches covered, and 28 of 30 mutants and 19 of 20 control
mutants caught. The survivors are release 1.0's two and ``scan_en``
inverted at the test enable of one event FIFO read gate, which changes no
output and which the gate test catches by its count of clock edges. ECO
2's run record gives these runs and the layout's figures. A design review
reading of the change, with simulations of a scratch copy, found no fault
(design review, section 5).

17. Revision for ECO 3 and ECO 4
================================

Release 1.3 is release 1.2 with ECO 3 and ECO 4. ECO 3 adds a grid of
spare cells and changes no function, so that a later fix can be made in
metal alone. ECO 4 answers an AXI4-Lite access to an unlisted address with
SLVERR and records it in ``ERROR_STATUS`` (interface, section 15).

Sections 1 to 16 stand for releases 1.0 to 1.2, and hold for release 1.3
and every later release with the changes of this section. ECO 4's function
stands in the RTL, and the main flow inserts ECO 3's spares in a stage of
its own (section 19.2). Release 1.3 itself was built on the final database
before it: ECO 3 added the spares to release 1.2's layout e2, giving
layout e3, and ECO 4 made its RTL patch in metal alone on e3's spares,
giving layout e4 (the run records of ECO 3 and ECO 4). Those scripts run
at commit 0b80685.

17.1 Spare cells
----------------

The spares stand in clusters on a regular grid over the whole standard-cell
area, the pin channels included, at about one cluster for every 400 um2.
The standard-cell area is the core's 23,343.2 um2 less the macros'
4,962.5 um2, or about 18,380 um2, which gives 46 clusters on a grid of
about 20 um (``flow/spares.tcl``). No point of a 20 um square is more than
14.1 um from its centre, so a register inside the grid has a cluster within
about 14 um in a straight line. The grid and the distance are the plan's
figures. The place of each cluster in release 1.3's layout e3 is given by
the spare map of the ECO 3 run record, section 4.

Each cluster holds the cells below, all of the R flavour
(``_ASAP7_75t_R``). The mix covers the inverters, buffers and two-level
logic of a small decode, one register and one hold buffer.

=============== ======= ============== ==================================
Cell            Count   Area (um2)     Use
=============== ======= ============== ==================================
``INVx2``       2       0.0583 each    Inverter
``BUFx2``       1       0.0729         Buffer
``NAND2xp5``    3       0.0583 each    Gate
``NOR2xp33``    3       0.0583 each    Gate
``AOI22xp5``    1       0.0875         Gate
``OAI22xp5``    1       0.0875         Gate
``XOR2xp5``     1       0.1312         Gate
``HB1xp67``     1       0.0583         Hold buffer
``DFFHQNx1``    1       0.2916         Register, not a scan flop
``TIELOx1``     1       0.0437         Ties the cluster's inputs low
Total           15      1.239
=============== ======= ============== ==================================

The plan gave 16 cells to a cluster and 740 spares in all, but its mix
holds 15 cells. The 46 clusters therefore hold 690 cells, about 1.27 % of
the 54,459 placed instances of release 1.2's layout e2, and take 57.0 um2
by the kit's cell sizes. Spares are counted apart from the block's placed
instances, and they are left out of every size figure of this
specification.

Every spare input, the flop's CLK and D included, is tied low by its
cluster's ``TIELOx1``, one tie net to a cluster, and every spare output is
left open. A tied flop's clock pin never toggles, so the spares draw only
leakage. Spares are named by cluster and function in whole words, under the
one name pattern ``spare_*``.

The main flow inserts the clusters between placement and the tree, each
cell fixed on the free sites nearest its grid point, and the tree and the
repairs work around them (section 19.2). In release 1.3 they were added to
e2's routed database with no cell or signal net of e2 changed (ECO 3's run
record).

In release 1.3's layout e3 the farthest register is 16.6 um from its
nearest cluster, and 99 % of the registers are within 14.4 um of one. The
217 registers farther than 14 um stand at the core's edges and beside the
macros, where the nearest cluster can be across a macro corner (ECO 3 run
record, section 2).

17.2 Pin channels
-----------------

The rule of section 9.2 keeps each pin channel's exclusive fence for the
input registers of its pair's macros and the inverters behind them. In
release 1.3 and every later release spares are admitted in the pin
channels beside those registers, because a fix at a macro's inputs needs
cells there.

17.3 Checks
-----------

The project's own checks find the spares by their name pattern and treat
them as listed below.

================================ ==================================================
Check                            Treatment of spares
================================ ==================================================
Scan chains, scan shift          Spare flops are on no chain. They are listed,
                                 and are not reported as registers missing from
                                 a chain. In release 1.3 the spare flops that
                                 ECO 4 used were named in its register map
                                 (section 17.4).
Hold buffer area                 Spare ``HB1xp67`` cells are not counted as hold
                                 buffers in use.
SLVT share                       Spares are counted among the instances.
Floorplan, pin channel fences    Spares are allowed in the channels.
================================ ==================================================

The sign-off command counts every flop with a clock pin as a clock sink,
tied or not. ECO 3's sign-off configuration therefore excepts the spare
flops from its clock tree keep by their name pattern, with that reason,
since otherwise the 46 tied flops appear as added sinks (design review,
case E3-1).

17.4 Metal-only change
----------------------

In the RTL the decode of unlisted addresses is made in the cfg_clk half of
``cfg_axil`` from ``access_word``, the word address captured when the
access was accepted, and it is registered there. Two cfg_clk registers,
``unlisted_q`` with the decode and ``error_word_q`` with the match of
``ERROR_STATUS``'s word, are loaded from ``access_word`` in every cfg_clk
cycle. They take a new address one cfg_clk cycle after it is captured, together with
``access_request``, so they are valid when the core_clk half starts the
access (``op_start``) and hold until it is answered. In the cycle that
takes ``core_ack``, ``unlisted_q`` turns the response bit of ``resp_q`` to
SLVERR in place of OKAY.

``ERROR_STATUS`` is one core_clk register (``unmapped_q``) with a
synchronous core reset. It is set by ``op_start`` with ``unlisted_q``, so a
configuration reset that drops the answer still leaves it set. It is
cleared by ``write_now`` with ``error_word_q``, ``access_wstrb[0]`` and
``access_wdata[0]`` all high. The core_clk half reads ``ERROR_STATUS`` as
zero, and its bit is merged into the answer in the cfg_clk half. Bit 0 of
``rdata_q`` is set when ``core_rdata[0]`` is set, or when ``error_word_q``
and ``unmapped_q`` are both set. The core half's read multiplexer is
therefore unchanged, and so is the interface of section 15.

The decode is registered because release 1.3 built it from spare cells,
whose drive is weak. With a combinational decode, the next state of
``unmapped_q`` was 8 to 10 spare gates from ``access_word`` on a path of
one core_clk cycle, and it missed setup at SS by up to 0.47 ns on the first
layouts of e4. With the two registers, every one-cycle cone of e4 is 3 to
5 gates deep.

Release 1.3's layout e4 makes the change in metal alone, with the patched
RTL's changed cones mapped onto 53 spare cells and 3 spare flops of e3
(ECO 4's run record). On e4 the D pins of ``resp_q[1]``, ``rdata_q[0]`` and
``unmapped_q`` each keep more than 100 ps of setup slack at SS, and the
layout's sign-off figures are given in section 17.6. In releases 1.4 and
2.1 the three registers and their logic are cells of the synthesized
netlist like any other (section 19.2).

17.5 Test
---------

``ERROR_STATUS`` and the two decode registers are on the scan chains like
every other register (section 12, and section 19.2 for the chains of
r22). The unused spare flops are on none. The spares are tied and drive
nothing, so their faults have no effect on the function.

In release 1.3 the three registers were held by spare flops, which are not
scan flops, so they were an exception to the scan plan of section 12. No
chain loaded or observed them, and scan did not detect the stuck-at faults
of the three flops and of the gates of their next states (ECO 4's run
record).

17.6 Verification
-----------------

The cases that the two ECOs raise, each with its test or run and its
result, are listed in the design review, section 6. The testbench holds
ECO 4's directed tasks, ``register_decode`` in the ``io_cfg`` run and
``unlisted_resets`` in the ``resets_domains`` run, and each can also run
alone.

Release 1.3 was verified on e4 under ECO 4's configuration
(``signoff/requester_eco4.toml``). ECO 4's own proofs and checks, which
pair the used spare flops with their registers by its register map, and
eleven RTL variants of the decode, the response and ``UNMAPPED`` that the
testbench must catch (``make eco4-bench-bad``) stand outside the build and
run at commit 0b80685 (ECO 4's run record).

In the ``make signoff`` run of commit 48e42a0, the function group under
ECO 4's configuration passed 12 of 12 testbench runs and 24 of 24
gate-level simulations (the synthesized and final netlists, four starts
each), with 99.06 % of lines and 97.72 % of branches covered, and 28 of 30
mutants and 19 of 20 control mutants caught. No drawn mutant fell in ECO
4's logic, so the eleven variants, each of them caught, are the evidence
that the testbench can fail on that logic. The surviving mutants are those
listed for ECO 2 (section 16.6). In the same run the equivalence proof of
the final e4 against the patched RTL and ECO 4's own checks passed.

The sign-off figures of release 1.2's layout e2 and of release 1.3's
layouts e3 and e4 are given below, from that run.

===================== ============ ==================== ========================
Figure                e2           e3                   e4
===================== ============ ==================== ========================
cells_added                        690                  0
cells_moved                        0                    0
nets_rerouted                      46                   90
Setup at SS, func     +116.3 ps    +116.3 ps            +110.2 ps
Hold at FF, func      +5.58 ps     +5.58 ps             +6.2 ps
Hold at FF, shift     +5.24 ps     +5.24 ps             +5.7 ps
Power at TT           60.23 mW     60.23 mW             60.23 mW
Static IR drop, VDD   0.79 %       0.79 %               0.79 %
===================== ============ ==================== ========================

In that run the sign-off command gave SIGNOFF PASS under ECO 3's
configuration, and under ECO 4's every check of the layout passed. The
release run of ECO 4's configuration gave SIGNOFF PASS with nothing open,
and release 1.3 is signed off (README, section 6). The run records of ECO
3 and ECO 4 give the layouts' figures and what was not checked.

18. Revision for the 1.2 GHz grade
==================================

The 1.2 GHz grade is a second speed grade of the block: the function of
the 1.0 GHz release with ``core_clk`` at 1.2 GHz, synthesized and laid out
afresh in release 1.0's outline, pins and pin order. Release 2.0 is the
grade of release 1.3, and release 2.1 the grade of release 1.4 (section
19). Sections 1 to 17 hold for the grade with the changes of this
section. Its limits are the specification's for the grade, its
configuration ``signoff/requester_1200.toml``, and its build folder
``build/g1200``.

18.1 Clocks and budgets
-----------------------

``core_clk`` is 833 ps and ``cfg_clk``, its divide by two, 1,666 ps, with
rising edges aligned; ``trc_clk`` keeps 1,250 ps and ``scan_clk`` 10 ns.
Uncertainty, derates, port budgets and hold margins keep their absolute
values, so the block's share of every ``core_clk`` and ``cfg_clk`` port
path shrinks with the period. The SDCs are the release's: the functional
SDC takes the core period from ``CORE_CLK_PERIOD_PS`` (default 1,000 ps),
and the functional ``scan_out`` budget, the project's own half core period,
is 416.5 ps at this grade. The time left inside the block at SS is listed
below, in ps, after the outside budget and the setup uncertainty.

======================== ============== ============ ============
Path                     Outside budget 1.0 GHz      1.2 GHz
======================== ============== ============ ============
``rc_*``, ``rq_*`` in    450            520          353
``rq_*`` out             400            570          403
``s_axil_*`` in, out     1,000          940          606
``ev_*`` in, out         560            655          655
``scan_out`` (func)      500 / 416.5    470          386.5
======================== ============== ============ ============

The reset bound of 1,000 ps and the 800 ps bound on the event FIFO's Gray
pointers and reset indications stay; 800 ps is under the grade's 833 ps
write period.

18.2 Source and synthesis
-------------------------

The grade's source is ``rtl/``, ``tb/`` and ``model/``, copied by ``make
grade-src`` into ``build/g1200/src``. The grade has no RTL patch: the plan
allowed RTL stages after synthesis and placement where those fell short,
and on release 2.0's layout they did not. Its bench is ``tb/`` with
``grade/bench.patch``, which only adds a plusarg for the trace clock's
period, and every run takes ``+period_ns=0.833 +trc_period_ns=1.25``.
Release 2.0's RTL is release 1.3's, which differs from ``rtl/`` only in the
timeout scan (section 19.1).

Synthesis runs at 833 ps with RVT, LVT and SLVT and the highest mapping
effort, and the 20 SRAM clock gates are in the netlist from the start. For
release 2.0 that gave 43,100 cells, 12,295 of them registers, and
11,565.5 um2 with the macros, against 11,627.5 um2 for release 1.3's
source at 1.0 GHz with the default effort.

18.3 Area
---------

The outline is release 1.0's, and the floorplan must start at 53% within
1%, with every gate of the grade counted. Release 2.0's floorplan (g02)
starts at 53.82% (7,599.7 um2 of cells after the scan swap, 4,962.5 um2 of
macros, in a core of 23,343.2 um2), against 53.91% for release 1.0. Spares,
the clock trees and repair cells come after the floorplan; the final
figure of g02 is given in 18.6.

18.4 Skew schedule
------------------

``grade/skew_schedule.csv`` holds the grade's schedule. A read group may
be at most 85 ps early at SS, so that one landing within 15 ps of its
target stays within 100 ps of nominal. At 833 ps the SS column stays at
release 1.0's, -60 ps for the three read groups: on release 2.0's layout
g02 the worst read path out of a macro keeps +46.0 ps at SS, the
descriptor's, and every path into a macro +302 ps or more, so more lead
would only cost hold at FF on the macros' outputs. The FF column is
derived through the gates (section 16.3) on layout g03.

18.5 Layout
-----------

The grade runs the stages of the main flow with its own netlist, period
and schedule, by the rules of ``grade/grade.mk``. The steps that differ
from release 1.0's layout, the SRAM clock gates set at placement, the spare
stage before the tree and ``test_mode``'s tree sized by the repairs, are
steps of the main flow for releases 1.4 and 2.1 alike (section 19.2). On release
2.0's layout g02 the gates stand 0.7 to 3.9 um from their pins. No timing
exception is added.

18.6 Results
------------

The figures of release 2.0 below come from layout g02 and the sign-off
command's run of the grade's configuration on it with ``--record`` (grade
run record, section 1). The interface slacks are those of the views check
of g02's hand-off views, flat timing. The figures of release 2.1 are given
in section 19.3.

=================================== ========================== ========================
Figure                              Limit                      g02
=================================== ========================== ========================
Setup at SS, functional             0                          +22.3 ps
Hold at FF, functional and shift    0                          +6.5 and +8.9 ps
``rc_*`` in, setup at SS            0                          +23.5 ps
``rq_*`` in and out, setup at SS    0                          +26.8 and +93.4 ps
``s_axil_*`` in and out, setup SS   0                          +120.0 and +125.4 ps
``ev_*`` in and out, setup at SS    0                          +73.3 and +381.7 ps
``scan_out``, functional, setup SS  0                          +78.2 ps
Power at TT, workload               at most 84 mW              72.35 mW
Static IR drop, VDD and VSS         at most 3% per rail        0.89% and 0.76%
SLVT share of instances             10% (own budget), 25%      3.7%
Hold buffers at FF                  under 8% of cell area      5.54%
core_clk insertion delay at SS      at most 350 ps             260.4 to 298.7 ps
core_clk register skew at SS        at most 80 ps              38.3 ps
Scheduled offsets, SS and FF        within 15 ps of intended   within 9.0 ps
Placed instances                    about 48,000               55,229 (690 spares)
Final utilization                   .                          58.3%
=================================== ========================== ========================

The ``rq_ready`` and ``rc_sop`` paths, which the plan's review found
failing at 833 ps on release 1.0's layout, close in their first stage on
g02: the grade's synthesis and the layout's repair build ``rq_ready``'s
enable tree of SLVT buffers and inverters (five stages to the output
stage's skid registers), and ``rc_sop`` reaches the timeout scan's index
register through five cells. No RTL stage was needed.

18.7 Verification
-----------------

For release 2.0 the grade's bench passes its twelve runs at
``+period_ns=0.833 +trc_period_ns=1.25`` in the sign-off command's
simulator, and the request, completion and two-thread figures are
307.32 Gb/s. Its coverage is 99.06% of lines and 97.49% of branches, and
it catches 26 of 30 mutants and 19 of 20 in control logic. Two survivors,
in ``cpl_path`` and ``tag_alloc``, are caught at 1.0 GHz: the bench fails a
throughput window below 256 Gb/s, which at 833 ps admits 83% of the
cycles, and the locked bench does not change for the grade. The reset runs pass
on the synchronizer jitter model at the grade's periods. Release 2.0's RTL
is proved equal to its synthesized, placed and final netlists, and the
project's own checks (floorplan and scan targets, scan shift of all 16
chains, four-state reset simulation of the synthesized and final netlists,
clock and schedule through the gates, the gated clock check, hold buffers,
Vt mix, distances, Gray pointers, clock slew at the SRAM clock pins and the
views check) pass on g02. The Gray pointer check of g02 used the limits of
1.0 GHz (section 19.1).

The release run of the grade's configuration on g02 gave SIGNOFF PASS with
nothing open, and release 2.0 is commit 7f97f50 (README, section 7).

19. Release 1.4 and release 2.1
===============================

Release 1.4 is release 1.3's function with a fix of the timeout scan, at
1.0 GHz, synthesized with RVT and LVT at the highest mapping effort and
laid out afresh by the main flow in release 1.0's outline, pins and pin
order (layout r22). Its configuration, ``signoff/requester.toml``, holds
release 1.0's locked limits and the goal of at most 70 mW that release 1.2
set. Release 2.1 is the same sources at 1.2 GHz, laid out by the grade's
flow (section 18) as layout g03 under ``signoff/requester_1200.toml``.
Sections 1 to 17 hold for both releases, and section 18 for release 2.1,
with the changes of this section.

19.1 Sources
------------

The RTL, testbench and reference model hold release 1.0's design with the
function of ECOs 1, 2 and 4 (sections 13, 16 and 17) folded in. The SRAM
clock gates stand in ``rtl/sram_clock_gate.sv`` and the SRAM wrappers, and
the SLVERR decode and ``ERROR_STATUS`` in ``cfg_axil``. Release 1.4
applies no patch, and release 2.1 only the
grade's bench patch (section 18.2). Two things are new against releases
1.3 and 2.0.

* The timeout scan refuses the end of a quarantine only while the visited
  tag's own timeout event is outstanding, decided in the quarantine
  register, waiting in the ring of six or in one of the three lookup stages
  (section 5). With other tags' events outstanding the scan keeps its
  512-cycle period at ``TIMEOUT.divider = 1``, which the ``timeout_phase``
  part of the ``timeout`` run checks.
* The Gray pointer check takes its spread limit, half the core_clk period,
  and ``read_gray``'s asynchronous lead limit, one core_clk period less
  250 ps, from ``CORE_CLK_PERIOD_PS`` as the functional SDC does (1,000 ps
  when unset): 500 ps and -750 ps at 1.0 GHz, 416.5 ps and -583 ps at
  1.2 GHz.

Releases 1.0 to 1.3 and 2.0 carry the timeout scan fault. In them a
quarantine end is refused while the timeout event of any other tag waits,
so the scan falls behind its period. Nothing is lost, but timeouts and
quarantine ends come late (design review, case R4-1). Release 2.0 was
checked against the Gray pointer limits of 1.0 GHz (case R4-2).

19.2 Layout
-----------

Floorplan and placement are release 1.0's (section 9), with the steps
below.

* Placement sets each of the 20 SRAM clock gates on the sites beside its
  macro clock pin, in the pin channel, and holds it there.
* A stage between placement and the tree inserts ECO 3's 46 clusters, 690
  spares (section 17.1), each cell fixed on the free sites nearest its grid
  point with its inputs on its cluster's tie-low net, which the repairs may
  not touch.
* The scheduled chain of each gated pin ends at its gate's clock input,
  and its offset is measured at the macro pin, through the gate. The clock
  check and trim pass through the gate.
* The repairs size the ``test_mode`` tree as they size ``scan_en``'s: both
  modes hold it constant, and it reaches the clock muxes and the reset
  synchronizers' bypass across the strip.

The SS column of the skew schedule is ECO 2's, -60 ps for the three read
groups and 0 for the writes, and its FF column is derived through the gates
(section 16.3), on r22 for release 1.4 and on g03 for release 2.1.
``ERROR_STATUS`` and the two decode registers are ordinary flops of the
synthesized netlist, scanned like every other. On r22 the scan swap takes
12,297 flops into 16 chains: 14 on core_clk of 850 or 851 flops, 97 on
cfg_clk and 290 on trc_clk.

19.3 Results
------------

The figures below come from each layout and the sign-off command's run of
its release's configuration on it.

======================================== ========================================== ==========================================
Figure                                   r22, release 1.4                           g03, release 2.1
======================================== ========================================== ==========================================
Worst setup slack at SS                  +76.9 ps, ``rc_valid`` to the checker's S0 +6.2 ps, ``rc_hdr[58]`` to ``offer_held``
                                         tag register                               (a port path)
Worst hold slack                         +7.4 ps (func FF), +7.9 ps (shift FF)      +6.3 ps (func FF), +11.2 ps (shift FF)
Power at TT, workload                    60.6 mW                                    72.39 mW
Starting utilization                     53.92%                                     53.94%
Cell area after the scan swap            7,624.4 um2                                7,629.4 um2
Synthesized cells                        43,308                                     43,319
Placed instances                         54,799 (690 spares)                        55,297 (690 spares)
SLVT share of instances                  3.3%                                       4.1%
Hold buffers                             4.94% of cell area                         5.21% of cell area
core_clk insertion delay at SS           273.5 to 303.1 ps (mean 285.1 ps)          273.2 to 300.3 ps (mean 286.5 ps)
core_clk register skew at SS             29.6 ps                                    27.1 ps
Scheduled offsets, SS and FF             within 3.4 ps of intended                  within 4.5 ps of intended
Spares from their grid points            every one within 3.33 um                   every one within 2.97 um
Spare clusters in pin channels           14                                         14
Request and completion throughput        256 and 256 Gb/s                           307.32 Gb/s each way
Two threads                              256 Gb/s                                   307.32 Gb/s
``timeout_phase`` worst phase difference 0 cycles                                   0 cycles
======================================== ========================================== ==========================================
