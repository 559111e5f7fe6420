.. ===========================================================================
.. interface.rst  Ports, registers, formats and ordering rules
.. ===========================================================================

==========================================
Cranbrook-REQ requester: interface
==========================================

1. Overview
===========

The requester runs scripts of PCIe memory, I/O and configuration requests
held in a descriptor memory. Up to ``THREADS`` script threads (4 in this
block) walk linked lists of descriptors and offer requests. Requests leave on
the ``rq_*`` interface at one 256-bit beat per cycle. Every completion beat
that arrives on ``rc_*`` is checked against the request that its tag names
and against a data pattern regenerated from the request's seed and byte
address. Faults are written as 128-bit events to a FIFO that is read on the
trace clock through ``ev_*``. Software programs the block through a 32-bit
AXI4-Lite slave on ``cfg_clk``.

All multi-bit fields are little-endian: bit 0 is the least significant bit,
and dword lane ``i`` of a 256-bit bus is bits ``32*i+31`` to ``32*i``.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the
requester.

====================== ===== ======= ========= ==============================================
Port                   Dir   Width   Clock     Description
====================== ===== ======= ========= ==============================================
``core_clk``           in    1       .         Main clock, 1.0 GHz
``core_rst_n``         in    1       async     Core reset, active low
``cfg_clk``            in    1       .         Configuration clock, ``core_clk`` / 2, rising
                                               edges aligned
``cfg_rst_n``          in    1       async     Configuration reset, active low
``trc_clk``            in    1       .         Trace clock, 800 MHz, asynchronous
``trc_rst_n``          in    1       async     Trace reset, active low
``rq_valid``           out   1       core_clk  Request beat valid
``rq_ready``           in    1       core_clk  Controller accepts the beat
``rq_sop``             out   1       core_clk  First beat of a request
``rq_eop``             out   1       core_clk  Last beat of a request
``rq_hdr``             out   128     core_clk  Request header, valid with ``rq_sop``
``rq_data``            out   256     core_clk  Write data, address-aligned
``rq_dw_en``           out   8       core_clk  Valid dword lanes of ``rq_data``
``rq_credit_ph``       in    4       core_clk  Posted header credits returned
``rq_credit_pd``       in    4       core_clk  Posted data credits returned
``rq_credit_nph``      in    4       core_clk  Non-posted header credits returned
``rq_credit_npd``      in    4       core_clk  Non-posted data credits returned
``rq_credit_init``     out   1       core_clk  Credit initialization request (2.4)
``rq_credit_init_ack`` in    1       core_clk  Credit initialization acknowledge (2.4)
``rc_valid``           in    1       core_clk  Completion beat valid
``rc_sop``             in    1       core_clk  First beat of a completion
``rc_eop``             in    1       core_clk  Last beat of a completion
``rc_hdr``             in    96      core_clk  Completion header, valid with ``rc_sop``
``rc_data``            in    256     core_clk  Completion data, address-aligned
``rc_dw_en``           in    8       core_clk  Valid dword lanes of ``rc_data``
``s_axil_awvalid``     in    1       cfg_clk   AXI4-Lite write address channel
``s_axil_awready``     out   1       cfg_clk
``s_axil_awaddr``      in    16      cfg_clk
``s_axil_awprot``      in    3       cfg_clk   Ignored
``s_axil_wvalid``      in    1       cfg_clk   AXI4-Lite write data channel
``s_axil_wready``      out   1       cfg_clk
``s_axil_wdata``       in    32      cfg_clk
``s_axil_wstrb``       in    4       cfg_clk
``s_axil_bvalid``      out   1       cfg_clk   AXI4-Lite write response channel
``s_axil_bready``      in    1       cfg_clk
``s_axil_bresp``       out   2       cfg_clk
``s_axil_arvalid``     in    1       cfg_clk   AXI4-Lite read address channel
``s_axil_arready``     out   1       cfg_clk
``s_axil_araddr``      in    16      cfg_clk
``s_axil_arprot``      in    3       cfg_clk   Ignored
``s_axil_rvalid``      out   1       cfg_clk   AXI4-Lite read data channel
``s_axil_rready``      in    1       cfg_clk
``s_axil_rdata``       out   32      cfg_clk
``s_axil_rresp``       out   2       cfg_clk
``ev_valid``           out   1       trc_clk   Event valid
``ev_ready``           in    1       trc_clk   Event accepted
``ev_data``            out   128     trc_clk   Event record
``scan_clk``           in    1       .         Scan shift clock, 100 MHz
``test_mode``          in    1       static    Selects ``scan_clk`` for every register
``scan_en``            in    1       scan_clk  Scan shift enable
``scan_in``            in    16      scan_clk  Scan chain inputs
``scan_out``           out   16      scan_clk  Scan chain outputs
====================== ===== ======= ========= ==============================================

In functional operation ``test_mode`` and ``scan_en`` are held low. The scan
chains are inserted after synthesis, so ``scan_out`` is driven low in the RTL.
A scan test leaves every register in an arbitrary state. Every reset must
therefore be asserted before ``test_mode`` falls and held for its minimum
length (11.2) after it, because the credit initialization (2.4) and the tag
quarantine (6.5) follow only a core reset.

2.2 Handshakes
--------------

A beat moves on ``rq_*`` at a rising edge of ``core_clk`` where ``rq_valid``
and ``rq_ready`` are both high. The requester never makes ``rq_valid`` depend
on ``rq_ready`` in the same cycle, and it holds every ``rq_*`` output
unchanged while ``rq_valid`` is high and ``rq_ready`` is low. Beats of one
request are never interleaved with those of another, but ``rq_valid`` can be
low between them. Only a core reset can end a request before its
``rq_eop`` (2.4). ``rq_hdr`` is meaningful only on a beat with ``rq_sop``
high, and ``rq_data`` and ``rq_dw_en`` are zero on a request that carries no
data.

``rc_*`` has no back-pressure. A beat arrives at each rising edge of
``core_clk`` where ``rc_valid`` is high. The beats of one completion arrive in
order from ``rc_sop`` to ``rc_eop`` and are never interleaved with those of
another completion, but ``rc_valid`` can be low between them.

``ev_*`` and the AXI4-Lite channels follow the usual valid and ready rules.
Once ``ev_valid`` is high it stays high, with ``ev_data`` unchanged, until
``ev_ready`` is sampled high, unless ``trc_rst_n`` is asserted.

2.3 Credits
-----------

Credits are counted as in PCIe flow control. A header credit is one request
and a data credit is 16 bytes (four dwords) of payload. The four credit
counters start at zero when core logic leaves reset. Once the credit
initialization of 2.4 has ended, the values on ``rq_credit_ph``,
``rq_credit_pd``, ``rq_credit_nph`` and ``rq_credit_npd`` (0 to 15) are added
to them at each edge. The counters hold 8 bits for headers and 12 bits for
data, and the controller must never return more credits than it advertised.

The table below gives the credits that each request type consumes when its
first beat is accepted into the output stage.

========== ========== ================================
Type       Header     Data
========== ========== ================================
MWr        1 PH       ceil(dword count / 4) PD
MRd        1 NPH      none
IORd       1 NPH      none
IOWr       1 NPH      1 NPD
CfgRd0     1 NPH      none
CfgWr0     1 NPH      1 NPD
========== ========== ================================

When the round-robin pointer reaches a thread that lacks only credits, that
credit type is reserved for the thread until its need is met, so no other
thread takes credits of that type first. A request whose data credit need
exceeds 4095 can't occur, because a request carries at most 4096 bytes.

2.4 Credit initialization
-------------------------

A core reset clears the credit counters, while the controller may still
count credits as given to the block. The two sides therefore agree on a
fresh start with a four-phase handshake on ``rq_credit_init`` and
``rq_credit_init_ack`` after every core reset. Both signals are sampled at
rising edges of ``core_clk``.

1. ``rq_credit_init`` falls as soon as ``core_rst_n`` is asserted, as
   ``rq_valid`` does, and is low while core logic is in reset. Once core
   logic has left reset and ``rq_credit_init_ack`` is sampled low, the block
   raises ``rq_credit_init``.
2. On ``rq_credit_init`` high, the controller drops its count of credits
   given to the block, stops returning credits, and raises
   ``rq_credit_init_ack``. A core reset can end a request after some of its
   beats were accepted and before its ``rq_eop``. The controller discards
   such a request, and its credits return with the rest in step 4.
3. On ``rq_credit_init_ack`` high, the block lowers ``rq_credit_init``. From
   the next edge on, it counts returns.
4. On ``rq_credit_init`` low with ``rq_credit_init_ack`` high, the
   controller lowers ``rq_credit_init_ack`` and returns every credit that it
   can then grant as ordinary returns, over as many cycles as it needs.

Returns are ignored from the start of a core reset to the edge at which
``rq_credit_init`` falls, so no credit is counted twice. The block issues no
request before the handshake has ended, because its counters are zero
until then. A controller that holds ``rq_credit_init_ack`` high stalls the
block in step 1, and one that never raises it stalls the block in step 3.

3. Request format
=================

3.1 Header
----------

``rq_hdr`` carries the fields below. Reserved bits are zero.

========== ========= =============================================================
Bits       Field     Description
========== ========= =============================================================
63:0       address   Byte address with bits 1:0 zero (the dword address)
74:64      dwords    Dword count, 1 to 1024 (0 is not used)
78:75      type      0 MRd, 1 MWr, 2 IORd, 3 IOWr, 4 CfgRd0, 5 CfgWr0
79         .         Reserved
95:80      req_id    Requester ID, from register ``REQUESTER_ID``
103:96     tag       Tag of a non-posted request, zero for MWr
107:104    first_be  Byte enables of the first dword
111:108    last_be   Byte enables of the last dword, zero when dwords is 1
115:112    thread    Number of the thread that issued the request
127:116    .         Reserved
========== ========= =============================================================

For configuration requests the address field holds the target's bus, device
and function number in bits 31:16 and the register's dword number in bits
11:2, as taken from the descriptor. For I/O and configuration requests
``dwords`` is 1.

3.2 Data
--------

Data is address-aligned. Dword lane ``i`` of a beat carries the dword whose
address has bits 4:2 equal to ``i``, and ``rq_dw_en[i]`` is high for the
lanes that belong to the request. A write of ``n`` dwords at dword address
``A`` therefore takes one beat for each 32-byte aligned block that the range
``A`` to ``A + 4n - 1`` touches. I/O and configuration writes are one beat
with one lane enabled. Read requests are one beat with ``rq_sop`` and
``rq_eop`` high and ``rq_dw_en`` zero.

Every enabled lane carries the pattern dword (section 5) of the request's
seed at that dword's byte address, whatever its byte enables.

3.3 Splitting
-------------

A descriptor asks for ``length`` bytes at byte address ``addr``. The block
issues it as one or more requests. Each memory request ends at the end of
the range or at the next address that is a multiple of the maximum size,
whichever comes first. The maximum size is ``MAX_PAYLOAD`` for MWr and
``MAX_READ`` for MRd. Both divide 4096, so no request crosses a 4 KB
boundary. A write of ``SIZES`` applies to requests that the threads prepare
after it. A request prepared before it, also one still waiting for its
grant, keeps the earlier sizes. Write ``SIZES`` while the threads are
stopped where every request must follow it. The requests of one descriptor
repeat leave in address order, and all carry the same seed.

Within a request that starts at byte address ``s`` and ends before byte
address ``e``, ``first_be`` enables the bytes of the first dword at or above
``s``, and ``last_be`` the bytes of the last dword below ``e``. I/O and
configuration requests use one dword. Their byte enables come from
``addr[1:0]`` and ``length``, and bytes past the first dword are dropped.

4. Completion format
====================

4.1 Header
----------

``rc_hdr`` carries the fields below. Reserved bits are ignored.

========== =========== ==========================================================
Bits       Field       Description
========== =========== ==========================================================
6:0        lower_addr  Bits 6:0 of the byte address of the first byte returned
7          .           Reserved
20:8       byte_count  Bytes still to be returned for the request, this
                       completion included (4096 is coded as 0)
31:21      dwords      Dword count of this completion's payload, 0 to 1024
34:32      status      0 SC, 1 UR, 2 CRS, 4 CA
35         .           Reserved
51:36      req_id      Requester ID
59:52      tag         Tag of the request
75:60      cpl_id      Completer ID, not checked
95:76      .           Reserved
========== =========== ==========================================================

4.2 Data
--------

Completion data is address-aligned in the same way as request data. The
first beat's lowest enabled lane is bits 4:2 of the completion's start
address. A completion without data is one beat with ``rc_sop`` and
``rc_eop`` high and ``rc_dw_en`` zero.

4.3 Order of completions
------------------------

Completions of different tags can arrive in any order and can be split at
any 64-byte aligned boundary. The completions of one request arrive in
address order.

5. Data pattern
===============

The payload dword at byte address ``a`` (64 bits, a multiple of 4) for seed
``s`` (32 bits) is ``pattern(s, a)``, computed in 32-bit arithmetic modulo
2^32. ``rotl(x, n)`` rotates left by ``n`` bits.

::

   x0 = s ^ a[31:0] ^ rotl(a[63:32], 16)
   x1 = x0 + rotl(x0, 11) + 0x9E3779B9
   pattern(s, a) = x1 ^ rotl(x1, 13) ^ rotl(x1, 27)

Three examples, for checking a model, are given below.

============ ====================== ============
Seed         Address                Pattern
============ ====================== ============
0x00000000   0x0000000000000000     0xBDF1F1B2
0x12345678   0x0000000100001000     0x586DCF90
0xDEADBEEF   0x00000000FFFFFFFC     0xA9640B7A
============ ====================== ============

6. Checking
===========

6.1 Tags and the static entry
-----------------------------

Every non-posted request takes a tag from 0 to 255 that no other
outstanding request holds. When a tag is handed out, the request's address,
length in bytes, type, thread, seed and byte enables are stored for it. The
order in which free tags are handed out is not specified. A tag is not
handed out again until its request has ended (6.3).

6.2 Running state
-----------------

Each busy tag has a running state: the bytes still expected and the byte
address of the next byte expected. For MRd they start at the request's
length in bytes and start address. IORd, IOWr, CfgRd0 and CfgWr0 expect
exactly one completion with byte count 4 and lower address 0.

On each completion header the block checks the fields below against the
running state of the tag, in this order, and records every failure.

================ =========================================================
Check            Passes when
================ =========================================================
unexpected       the tag is busy, and its request's first beat was accepted
                 on ``rq_*`` at an edge before the one that captured the
                 header
req_id           ``req_id`` equals register ``REQUESTER_ID``
status           ``status`` is SC
byte_count       ``byte_count`` equals the bytes still expected
lower_addr       ``lower_addr`` equals bits 6:0 of the next byte address
================ =========================================================

A completion then returns ``4 * dwords - lower_addr[1:0]`` bytes for MRd,
limited to the bytes still expected. The bytes still expected fall by that
number and the next address rises by it. For MRd, a completion of more
than ``ceil((lower_addr[1:0] + bytes still expected) / 4)`` dwords is an
overrun.

6.3 End of a request
--------------------

A request ends, and its tag becomes free, at the first of these events:

* an MRd completion after which no bytes are expected,
* any completion of an IORd, IOWr, CfgRd0 or CfgWr0,
* any completion whose status is not SC,
* the end of the quarantine that follows a timeout (6.5).

6.4 Payload
-----------

The payload of MRd and IORd completions with status SC is compared byte by
byte with ``pattern(seed, address)`` of the tag's static entry. A byte is
compared only if its dword lane is enabled in ``rc_dw_en`` and its byte
address lies in the request's range, so bytes outside the first and last
byte enables are ignored. Every beat of an MRd or IORd completion with
status SC to a busy tag counts as one checked beat (register
``CPL_BEATS``), also one with no byte in the request's range, whether it
matched or not. CfgRd0 payload is not compared and is not counted.

6.5 Timeout
-----------

A timeout scan visits one tag each step and makes one step every
``TIMEOUT.divider + 1`` cycles, so it visits each tag once every
``256 * (divider + 1)`` cycles. Each busy or quarantined tag has an age,
raised by one at each visit. A busy tag's age is cleared when its request's
first beat is accepted on ``rq_*``, and the scan skips the tag until then,
so a request held back by ``rq_ready`` can't time out. A quarantined tag's
age is cleared when it is quarantined. At the visit that brings a busy
tag's age to ``TIMEOUT.limit``, the tag times out: a timeout event is
written and the tag is quarantined. At the visit that brings a quarantined
tag's age to ``TIMEOUT.limit``, the tag becomes free. A completion to a
quarantined tag is unexpected.

A core reset quarantines all 256 tags with their ages at zero, because
requests issued before the reset may still be answered. The scan frees
them as after a timeout, about one timeout period after the reset at the
``TIMEOUT`` value then in force, and ``TAGS_BUSY`` reads 256 until the
first is freed. Completions to requests from before the reset are reported
as unexpected in that time. Posted writes don't wait for it, since they
take no tag. ``TIMEOUT`` is a core register, so the reset also returns it
to its reset value, and the quarantine then lasts 6.3 to 7.3 ms at 1 GHz.
Where completers can take longer than that, software must write its own
``TIMEOUT`` before the first tag is freed, and best as its first write
after the reset, because the scan compares each age with the value in
force at the visit. Where no request can be outstanding, for example at power-up,
software can end the quarantine within 300 cycles by writing ``TIMEOUT``
with ``divider`` 0 and ``limit`` 1, waiting until ``TAGS_BUSY`` reads 0,
and then writing its own value.

A completion whose header has been captured when the scan visits its tag
holds the tag. The scan skips the tag in that step, so such a completion is
checked normally and can end the request. A completion captured after the
visit that timed its tag out is unexpected.

7. Events
=========

7.1 Event record
----------------

Each event is a 128-bit record with the fields below.

========== =========== ==========================================================
Bits       Field       Description
========== =========== ==========================================================
3:0        kind        1 completion fault, 2 timeout, 3 unexpected completion
11:4       tag         Tag concerned
15:12      thread      Thread of the tag's request (0 for an unexpected one)
16         req_id      Completion fault: requester ID mismatch
17         status      Completion fault: status not SC
18         byte_count  Completion fault: byte count mismatch
19         lower_addr  Completion fault: lower address mismatch
20         payload     Completion fault: payload mismatch in this beat
21         overrun     Completion fault: more payload than expected
31:22      .           Zero
63:32      time        Core cycle counter when the event was made
95:64      byte_mask   Payload: one bit a byte lane, set where a byte differed
127:96     address     Bits 31:0 of the byte address of lane 0 of the beat (a
                       multiple of 32) for a payload fault, else of the
                       request's start address, and zero for an unexpected
                       completion
========== =========== ==========================================================

A completion fault event is made for each beat in which any check of 6.2 or
6.4 failed. Header failures and an overrun are reported together, on the
first beat only. Bits 21:16 and ``byte_mask`` are zero in timeout and
unexpected-completion events. The core cycle counter starts at zero when
core logic leaves reset.

7.2 Event path
--------------

Events from the checker and the timeout scan are merged, the checker's
first. A timeout event that meets a checker event in the same cycle is
written one cycle later. Up to six timeouts can wait for their events. The
scan stops stepping only while six are waiting, or at the end of a
quarantine whose tag's own timeout event still waits. The merged events enter
a 64-entry FIFO that is read on ``trc_clk``. The checker is never stalled:
when the FIFO is full or in reset, an event is dropped and counted in
``EVENT_DROPS``. Every event made is counted in ``EVENT_COUNT``.

8. Descriptors
==============

A descriptor is 256 bits, eight dwords. The descriptor memory holds 256 of
them, numbered 0 to 255.

====== ======= ========= ===================================================
Dword  Bits    Field     Description
====== ======= ========= ===================================================
0      3:0     type      Request type, coded as in ``rq_hdr``; 6 to 15 issue
                         nothing
0      15:8    next      Number of the next descriptor in the list
0      16      stop      The thread stops after this descriptor
1      12:0    length    Bytes a request, 1 to 4095, and 0 for 4096
1      31:16   repeat    Requests made from this descriptor, minus one
2      31:0    addr_lo   Start byte address, bits 31:0
3      31:0    addr_hi   Start byte address, bits 63:32
4      31:0    stride    Added to the address after each repeat (modulo 2^64,
                         not sign-extended)
5      31:0    seed      Seed of repeat 0; repeat ``i`` uses ``seed + i``
6..7   .       .         Reserved
====== ======= ========= ===================================================

Repeat ``i`` (0 to ``repeat``) of a descriptor asks for ``length`` bytes at
``addr + i * stride`` with seed ``seed + i``, split as in 3.3. A memory
request range must not cross a 4 KB boundary when ``length`` plus
``addr[11:0]`` exceeds 4096; such a range is cut at the boundary and the
rest is not issued. After the last repeat, the thread moves to descriptor
``next``, or stops if ``stop`` is set. A list that links back on itself runs
until its thread is disabled.

9. Threads
==========

Setting bit ``t`` of ``THREAD_ENABLE`` while it is clear starts thread ``t``
at descriptor ``THREAD_START[t]``, repeat 0. The thread offers at most one
request every second cycle. When the thread stops at a descriptor with
``stop`` set, hardware clears its ``THREAD_ENABLE`` bit and sets its
``THREAD_DONE`` bit. When software clears the bit, the thread stops before
its next request. The clear takes effect before the write is answered. No
request of the thread is granted after the answer, and those granted before
it are issued whole.

The issue arbiter grants one request each cycle, round robin among threads
that have a request, a free tag if the request is non-posted, and the
credits it needs. A write keeps the grant for all of its beats. With two or
more runnable threads and enough credits and tags, a request beat is
offered every cycle. A ``DESC_MEM`` read takes one descriptor fetch cycle,
so while the threads use a descriptor every cycle (descriptors of one
request each) each read costs one request beat.

A descriptor written through the staging registers and ``DESC_COMMIT`` is
seen by a thread whole, either as it was before the commit or as it is
after it. The thread sees the new contents at the latest from the fifth
visit to the descriptor that it begins after the commit has been answered.

10. Registers
=============

10.1 Access
-----------

The block answers one AXI4-Lite access at a time. Both channels of a write
must be presented before it is accepted. Registers are 32 bits wide, and
writes honour ``s_axil_wstrb``. An address that is not listed reads as zero
and ignores writes, with response OKAY. ``s_axil_awready``, ``s_axil_wready``
and ``s_axil_arready`` are low while configuration logic is in reset, and
from at most 4 ``cfg_clk`` cycles after ``core_rst_n`` falls until core
logic has left reset.

10.2 Register map
-----------------

The registers are listed below. Every register of the map is a core
register. RW registers reset to zero unless a reset value is given. RO
counters are 32 bits, wrap, and are cleared by the core reset. Bits that a
register does not define read as zero and ignore writes. ``TIMEOUT.limit``
reads as written, and ``DESC_COMMIT`` reads as zero.

========= =================== ==== =================================================
Address   Name                Type Description
========= =================== ==== =================================================
0x0000    ID                  RO   0x52455131
0x0004    THREADS             RO   Number of threads
0x0008    THREAD_ENABLE       RW   Bit ``t`` runs thread ``t`` (9)
0x000C    THREAD_DONE         W1C  Bit ``t`` set when thread ``t`` stopped at ``stop``
0x0010    REQUESTER_ID        RW   Bits 15:0, sent in ``req_id``
0x0014    SIZES               RW   Bits 2:0 ``MAX_PAYLOAD = 128 << n`` and bits 6:4
                                   ``MAX_READ = 128 << n``, each n 0 to 5 (6 and 7
                                   read as 5); reset value 0x00000020
0x0018    TIMEOUT             RW   Bits 15:0 ``divider``, bits 18:16 ``limit``
                                   (0 is taken as 1); reset value 0x00070FFF
0x001C    EVENT_DROPS         RO   Events dropped (7.2)
0x0020    REQ_COUNT           RO   Requests issued (first beats accepted)
0x0024    CPL_BEATS           RO   Completion beats checked (6.4)
0x0028    READS_DONE          RO   Requests ended by a completion, whatever its
                                   status, but not by a timeout
0x002C    EVENT_COUNT         RO   Events made (7.2)
0x0030    TAGS_BUSY           RO   Tags busy or quarantined, 0 to 256
0x0034    CYCLES              RO   Core cycle counter (7.1)
0x0040    THREAD_START[t]     RW   At 0x0040 + 4t, bits 7:0: first descriptor
0x0100    DESC_INDEX          RW   Bits 7:0: descriptor that ``DESC_COMMIT`` writes
0x0120    DESC_STAGE[d]       RW   At 0x0120 + 4d, d 0 to 7: staging dword ``d``
0x0140    DESC_COMMIT         WO   Any write stores the staging register at
                                   descriptor ``DESC_INDEX``
0x2000    DESC_MEM            RO   At 0x2000 + 32i + 4d: dword ``d`` of descriptor
                                   ``i``, read from the descriptor memory
========= =================== ==== =================================================

``THREAD_DONE`` bits are cleared by writing ones. A read of ``DESC_MEM``
returns the memory's contents at the time of the read, so it follows the
last commit to that descriptor.

11. Resets
==========

11.1 Reset of one domain
------------------------

Each reset input is asserted asynchronously and released synchronously to
its own clock. Each domain also learns of the others' resets through
synchronizers, for assertion as well as release. The table below gives what
each reset does alone.

============== ================================================================
Reset          Effect
============== ================================================================
core_rst_n     Every core register returns to its reset value: threads stop,
               ``THREAD_ENABLE`` and counters clear, all tags are
               quarantined (6.5), credits return to zero until the credit
               initialization of 2.4 has ended, and the event FIFO is
               emptied.
               ``rq_valid`` is low and ``rc_*`` beats are ignored while core
               logic is in reset. Descriptor memory contents are kept. An
               AXI4-Lite access that core logic had not completed when the
               reset came is answered with SLVERR. One that it had completed
               can still be answered with OKAY up to 4 ``cfg_clk`` cycles
               after ``core_rst_n`` falls. ``ev_*`` keeps an offered event
               until it is accepted.
cfg_rst_n      The AXI4-Lite slave returns to idle and drops any response
               not yet given. Core registers and traffic are unchanged.
trc_rst_n      ``ev_valid`` goes low and the event FIFO is emptied. Events
               that the core side can't write while the FIFO is in reset are
               dropped and counted. Requests and checks go on.
============== ================================================================

Events that were in the FIFO, or in the ``ev_*`` output register, when a
reset emptied them are lost without being counted as dropped. Without a
reset, events made equal events delivered on ``ev_*`` plus events dropped.
No reset makes ``ev_*`` deliver an event twice, or an entry of the FIFO
that was read or emptied before the reset.

11.2 Minimum reset length
-------------------------

Each reset must be held low for at least 40 ns, which is 40 ``core_clk``,
20 ``cfg_clk`` and 32 ``trc_clk`` cycles. That covers two synchronizer
stages and the reset pipeline in every domain that the reset must clear.
Each port accepts transfers again from the first cycle after its logic has
left reset, and at most 8 cycles of its own clock after its reset input
rises.

12. Ordering where requests meet
================================

The cases in which two operations meet on one address or resource, and
their outcome, are listed below.

===================================== ===========================================
Case                                  Outcome
===================================== ===========================================
Two requests of one thread            Issued in the thread's order
Requests of different threads         Order is free (round robin)
Completions to one tag on             Checked in arrival order; each sees the
consecutive cycles                    state left by the one before
Completions to different tags         Checked in arrival order, independently
Last completion and timeout of one    The completion wins if its header was
tag                                   captured by the time the scan visits the
                                      tag (6.5); otherwise it is unexpected
``DESC_COMMIT`` and a fetch of the    The fetch sees the whole old or the whole
same descriptor                       new descriptor
``DESC_MEM`` read and a fetch         Both complete, in either order, and
                                      while the threads use a descriptor every
                                      cycle the read costs one request beat
                                      (9)
Software write of ``THREAD_ENABLE``   A set bit wins over a stop in the same
and the thread's own stop             cycle only if the bit was clear before
Software clear of ``THREAD_ENABLE``   Either can come first once the thread's
and the thread's own stop             last request has been granted, and
                                      ``THREAD_DONE`` is set only if the stop
                                      came first
Events in the same cycle              Checker event first, then timeout event
Tag release and tag allocation        A tag released in a cycle may be handed
                                      out from the next cycle on, but not while
                                      a completion header to it has been
                                      captured and not yet checked
Completion to a free tag and          A completion whose header was captured
allocation of that tag                before the tag's request sent its first
                                      beat is unexpected and changes no state
Last completion of a request and      The later completion is unexpected and
another completion to its tag one or  changes no state
two cycles later
===================================== ===========================================

13. Revision for ECO 1
======================

Release 1.1 is release 1.0 with ECO 1, which reports poisoned completions.
Sections 1 to 12 describe release 1.0, but for the end of a quarantine,
which section 17 gives for releases 1.0 to 1.3 and 2.0. In release 1.1 they
hold with the changes of this section, and nothing else differs at the
ports or registers. Every later release keeps these changes.

13.1 Completion header
----------------------

Bit 76 of ``rc_hdr``, reserved in 4.1, becomes the field below. Bits 95:77
stay reserved.

========== =========== ==========================================================
Bits       Field       Description
========== =========== ==========================================================
76         poisoned    High when the completion's data is poisoned (EP)
========== =========== ==========================================================

``rc_hdr[76]`` is timed like the other ``rc_*`` inputs and is captured by a
port register of its own.

13.2 Header check
-----------------

The table of 6.2 gains one check, after ``lower_addr``.

================ =========================================================
Check            Passes when
================ =========================================================
poisoned         ``poisoned`` is low
================ =========================================================

It is checked and reported as the other header checks are: only for a
completion to a busy tag (one that passes the ``unexpected`` check), only on
the completion's first beat, and as a completion fault event (7.1). A
poisoned completion is otherwise handled as one that is not poisoned. Its
running state, the end of its request (6.3), the compare of its payload and
its count in ``CPL_BEATS`` (6.4) are those of release 1.0, and each other
check that fails is reported in the same event. An unexpected completion is
reported as in release 1.0, with bit 22 clear, whether it is poisoned or
not. This covers a completion to a free or quarantined tag.

13.3 Event record
-----------------

Bit 22 of the record of 7.1, zero in release 1.0, becomes the field below.
Bits 31:23 stay zero.

========== =========== ==========================================================
Bits       Field       Description
========== =========== ==========================================================
22         poisoned    Completion fault: the completion was poisoned
========== =========== ==========================================================

A completion fault event is made for each beat in which any check of 6.2,
13.2 or 6.4 failed, so a poisoned completion to a busy tag always makes an
event on its first beat.

14. Revision for ECO 2
======================

Release 1.2 is release 1.1 with ECO 2, which clocks each SRAM port only in
the cycles in which the port is enabled, to save the energy of idle macro
clock edges. Sections 1 to 13 describe releases 1.0 and 1.1. In release 1.2
and every later release they hold as written, with the test behaviour of
14.2 added. ECO 2 changes no port, register, format or ordering rule.

14.1 Functional operation
-------------------------

A port that is not enabled takes no action in release 1.1, and in release
1.2 and every later release it also receives no clock edge. Every read,
write and read at the edge of a write therefore ends as in release 1.1,
and the outcomes of section 12 stand, among them a fetch that meets
``DESC_COMMIT``, which sees the whole old or the whole new descriptor. The
descriptor memory keeps its contents across a core reset, as 11.1 gives.

14.2 Test mode
--------------

``scan_en`` is also the test enable of the SRAM clock gates. The SRAM ports
are clocked as listed below in each mode.

============================== ========= ======= ============================================================
Mode                           test_mode scan_en SRAM port clock
============================== ========= ======= ============================================================
Functional                     low       low     Its functional clock, only at the edges of cycles in which
                                                 the port is enabled
Shift                          high      high    ``scan_clk``, every edge, as in release 1.1
Test mode with ``scan_en`` low high      low     ``scan_clk``, only at the edges of cycles in which the port
                                                 is enabled
============================== ========= ======= ============================================================

In shift the memories are clocked with whatever the scan chains hold at
their enables, addresses and data, as in release 1.1, so a scan test leaves
their contents arbitrary. The memories are not tested by scan, and neither
are the clock gates in front of them. In functional operation ``scan_en``
is held low, as 2.1 requires.

15. Revision for ECO 4
======================

Release 1.3 is release 1.2 with ECO 3 and ECO 4. ECO 3 adds spare cells to
the layout and changes nothing at the ports or registers. ECO 4 answers an
access to an address that the register map does not list with SLVERR, and
records it in a new register, ``ERROR_STATUS``. Sections 1 to 14 describe
releases 1.0 to 1.2. In release 1.3 and every later release they hold with
the changes of this section to sections 10, 11 and 12.

15.1 Access
-----------

The rule below replaces the sentence of 10.1 that an address that is not
listed reads as zero and ignores writes, with response OKAY.

An access is decoded on its word address, bits 15:2 of ``s_axil_awaddr`` or
``s_axil_araddr``, and bits 1:0 are ignored. A read or write whose word
address is not listed in the register map (10.2, with the row of 15.2) is
answered with SLVERR on ``s_axil_rresp`` or ``s_axil_bresp``. The read
returns zero and the write changes nothing, as in release 1.2. A listed word
is answered as in release 1.2, and so is a write to a read-only register,
which is answered with OKAY and changes nothing. An unaligned address
answers as its word does, so a read of 0x0002 returns ``ID`` with OKAY, and
a read of 0x0052 is answered with SLVERR.

``THREAD_START[t]`` is listed only for ``t`` below ``THREADS``. With
``THREADS`` at 4, as in the hardened block, the unlisted words are those in
the byte address ranges below.

==================== ========================================================
Range                Place in the map
==================== ========================================================
0x003C               Between ``ERROR_STATUS`` and ``THREAD_START[0]``
0x0050 to 0x007C     ``THREAD_START[4]`` to ``THREAD_START[15]``
0x0080 to 0x00FC     Between ``THREAD_START`` and ``DESC_INDEX``
0x0104 to 0x011C     Between ``DESC_INDEX`` and ``DESC_STAGE[0]``
0x0144 to 0x1FFC     Between ``DESC_COMMIT`` and ``DESC_MEM``
0x4000 to 0xFFFC     Above ``DESC_MEM``
==================== ========================================================

15.2 Error status
-----------------

The register map of 10.2 gains the row below, so 0x0038 is listed.

========= =================== ==== =================================================
Address   Name                Type Description
========= =================== ==== =================================================
0x0038    ERROR_STATUS        RW1C Bit 0 ``UNMAPPED``, set by an unlisted access
========= =================== ==== =================================================

The register's bits are listed below.

====== ============ ====== ===========================================================
Bits   Field        Reset  Description
====== ============ ====== ===========================================================
0      ``UNMAPPED`` 0      Set when core logic starts an unlisted access, read or
                           write. Cleared by a write with ``s_axil_wdata[0]`` and
                           ``s_axil_wstrb[0]`` high.
31:1   .            0      Read as zero, writes ignored
====== ============ ====== ===========================================================

``ERROR_STATUS`` is a core register, so the core reset clears it and the
configuration reset does not. A write of one to bit 0 with
``s_axil_wstrb[0]`` low leaves ``UNMAPPED`` set. Core logic starts an
access after it has been accepted and before it is answered, so a read of
``ERROR_STATUS`` after an unlisted access has been answered returns
``UNMAPPED`` set.

15.3 Resets
-----------

The reset table of 11.1 holds for an unlisted access as for any other, and
the rows below give what each reset does to its answer and to
``UNMAPPED``.

================================================= ========================================
Reset and its time                                Effect
================================================= ========================================
``cfg_rst_n`` after core logic has started an     The answer is dropped, and ``UNMAPPED``
unlisted access                                   stays set.
``cfg_rst_n`` before core logic has started the   The answer is dropped, and ``UNMAPPED``
access                                            keeps its value.
``core_rst_n`` during an unlisted access          The access is answered with SLVERR, and
                                                  ``UNMAPPED`` is clear.
``trc_rst_n``                                     No effect on the access or on
                                                  ``UNMAPPED``.
================================================= ========================================

15.4 Ordering
-------------

The table of section 12 gains the cases below.

===================================== ===========================================
Case                                  Outcome
===================================== ===========================================
Configuration reset and an unlisted   The answer is dropped, and ``UNMAPPED`` is
access started by core logic          set
Core reset during an unlisted access  SLVERR, and ``UNMAPPED`` is clear
Set and clear of ``UNMAPPED``         They never meet, because one access is
                                      handled at a time
===================================== ===========================================

16. Revision for the 1.2 GHz grade
==================================

Release 2.0 is a second speed grade of release 1.3, and release 2.1 of
release 1.4, each synthesized and laid out again for a 1.2 GHz core clock.
Their function is that of release 1.0 with ECOs 1, 2 and 4. Sections 1 to
15 describe releases 1.0 to 1.3. In releases 2.0 and 2.1 they hold as
written for releases 1.3 and 1.4 respectively, with the clocks of 16.1, the throughput
of 16.2 and the reset length of 16.3. The ports, registers, formats and
the outcomes of sections 12 and 15.4 are those of release 1.3.

16.1 Clocks
-----------

The grade's clocks are listed below. Each keeps its port and its relation
to the others from 2.1.

============== ========== ========== ==========================================
Clock          Frequency  Period     Relation
============== ========== ========== ==========================================
``core_clk``   1.2 GHz    833 ps     .
``cfg_clk``    600 MHz    1,666 ps   ``core_clk`` / 2, rising edges aligned
``trc_clk``    800 MHz    1,250 ps   Asynchronous, as in release 1.3
``scan_clk``   100 MHz    10 ns      As in release 1.3
============== ========== ========== ==========================================

Every figure given in cycles holds as written. Times that follow from
``core_clk`` cycles shrink with its period, so the quarantine after a core
reset (6.5) lasts 5.2 to 6.1 ms at the reset value of ``TIMEOUT``.

16.2 Throughput
---------------

The block checks a completion beat on ``rc_*`` every cycle. With two or
more runnable threads and enough credits and tags, it also offers a request
beat on ``rq_*`` every cycle, less the beat that each ``DESC_MEM`` read costs
while the threads use a descriptor every cycle (9). That is one 256-bit beat
a cycle each way, 307.2 Gb/s at 1.2 GHz.

16.3 Minimum reset length
-------------------------

Each reset must be held low for at least 40 ``core_clk`` periods (33.3 ns),
which is 40 ``core_clk``, 20 ``cfg_clk`` and 26 ``trc_clk`` cycles (26.7).
This length replaces the 40 ns of 11.2 in releases 2.0 and 2.1, also for
the rule of 2.1 on ``test_mode``. At 1.0 GHz, 11.2 still holds as written.

The length is set by the same chains as at 1.0 GHz. A reset clears its own
domain at the first edge after it is asserted. Another domain learns of it
through two synchronizer stages, plus one cycle for phase, and acts on it
at the next edge. The chains are listed below at the grade's clocks.

============== ===================================================== ======= =========
Reset          Domain and logic that must see it                     Cycles  Time
============== ===================================================== ======= =========
``core_rst_n`` ``core_clk``, every core register                     1       0.83 ns
               ``cfg_clk``, the answer to a pending AXI4-Lite access 3 + 1   6.66 ns
               ``trc_clk``, read side of the event FIFO              3 + 1   5.00 ns
``cfg_rst_n``  ``cfg_clk``, the AXI4-Lite slave                      1       1.67 ns
               ``core_clk``, the core side of an access              3 + 1   3.33 ns
``trc_rst_n``  ``trc_clk``, ``ev_*`` and the event FIFO's read side  1       1.25 ns
               ``core_clk``, write side of the event FIFO            3 + 1   3.33 ns
============== ===================================================== ======= =========

The longest chain is a core reset seen on ``cfg_clk``, where a pending
access must be answered with SLVERR. It takes 4 ``cfg_clk`` cycles, and
33.3 ns is five times that, the margin that 40 ns gives over the same
chain's 8 ns at 1.0 GHz. Each port accepts transfers again at most 8 cycles
of its own clock after its reset input rises, as in 11.2.

17. Release 1.4 and release 2.1
===============================

Release 1.4 is release 1.3, at 1.0 GHz, and release 2.1 is release 2.0,
at 1.2 GHz (section 16), each with the timeout scan of 6.5 and 7.2. Their
ports, registers, formats and ordering rules are those of releases 1.3 and
2.0.

In releases 1.0 to 1.3 and 2.0 the scan also stops at the end of a
quarantine while the timeout event of any other tag waits. It then falls
behind the period of 6.5, so timeouts and the ends of quarantines can come
later than 6.5 gives. No event and no tag is lost.
