.. ===========================================================================
.. design_review.rst  Design review findings, fixes and covering tests
.. ===========================================================================

========================================
Cranbrook-REQ requester: design review
========================================

1. Result
=========

The requester's design is held against its requirements by concrete
failing cases. Every fault found is listed below with its failing case, its
severity, the fix now in the design, and the testbench run, model or layout
run that covers it. Testbench runs are named by their ``+test=`` value and
layout runs by their number. A check that fails at present stands in the
sign-off's list of open items with its figure.

===== ============================================ ======== ============================================ ============================================
No.   Failing case                                 Severity Fix                                          Test or run
===== ============================================ ======== ============================================ ============================================
DR-1  A 32-bit AXI4-Lite write to one dword of a   serious  256-bit staging register and a commit        ``descriptors``
      descriptor drives all 128 bits of the                 register that writes both halves at one
      256x128 RAM, which has no write mask, and             address in one port cycle
      overwrites the other three dwords.
DR-2  A CfgWr0 completion with status SC and byte  serious  The initial state depends on the request     ``io_cfg``; the tag protocol model
      count 4 neither ends a read nor is an error,          type. IORd, IOWr, CfgRd0 and CfgWr0 expect   (completion without data) and its variant
      so its tag waits for a false timeout, and             one completion with byte count 4 and lower   that starts config requests like reads
      IORd to 0x2004 expects lower address 0x04             address 0, and end on it.
      where the completer returns 0.
DR-3  With the read clock early, the tag-state     serious  Read addresses from the S0 port registers.   ``forwarding``; the pipeline model and its
      write lands four cycles after capture, not            S2 forwards from S3, the write register and  variants without the write-hold register,
      three, so a completion three cycles behind            a write-hold register, newest first, ahead   oldest stage first and flag first
      one to the same tag reads the old state and           of the first-completion flag and the memory.
      no stage holds the new one.
DR-4  A dword compare flags bytes outside the      serious  Byte compare with 32 enables from            ``byte_enables``
      request's first and last byte enables, which          ``rc_dw_en`` and the static entry's byte
      another seed wrote.                                   enables
DR-5  A last completion in S2 while the timeout    serious  One state per tag (free, busy, quarantined)  the tag protocol model and its variant that
      scan finds the tag busy releases it, and the          owned by the allocator. The scan skips tags  visits held tags; ``timeout`` (sweep of the
      end of quarantine releases it again, so two           held in the pipeline, and a completion to a  last completion around the visit); the
      requests share a tag.                                 free or quarantined tag changes nothing.     testbench's check that no busy tag is handed
                                                                                                         out again
DR-6  An output stage that advances on a           serious  Two-entry output stage advanced by           ``ready_toggle`` (every beat once,
      registered ``rq_ready`` loses the beat shown          ``rq_ready`` directly, with the upstream     throughput with ready toggling); random and
      while ready falls, or halves the rate. The            stalled on its registered fill level. The    low ``ev_ready`` in ``ready_toggle``,
      same holds for ``ev_ready``.                          same for ``ev_*``.                           ``resets_core`` and ``resets_domains``
DR-7  A reset of one domain alone withdraws        serious  Each side learns the other's reset through a ``resets_core``, ``resets_domains``
      ``ev_valid`` at a random trace phase, leaves          two-stage synchronizer. The ``ev_*``
      an accepted AXI4-Lite read unanswered, or             register takes only the trace reset,
      clears a FIFO pointer asynchronously.                 accepted accesses get SLVERR, and events
                                                            that can't be written are counted as
                                                            dropped.
DR-8  With data credits returning at link rate,    serious  Split at the maximum sizes. One thread of    ``credits`` (figure
      small writes take every credit and a large            each class reserves the credit types that it ``large_write_wait_cycles``, at most 200)
      write never issues.                                   lacks.
DR-9  Two descriptor entries and a five-cycle      serious  Three entries per thread, refill budgeted at ``two_threads`` (figure
      refill leave every fifth cycle empty with             five cycles against a need of six            ``two_threads_request_gbps``, at least 256)
      one request a descriptor (204.8 Gb/s).
DR-10 Pin channels of 6 um get no well taps, and   serious  Channels of at least 14 um (six of 28.56 um  the early sign-off check on the placed DEF
      the nearest tapped rows are 34 um away                in run r16), and a tap placed by script in   in CI; the floorplan check of channel
      against the 30 um allowed.                            each row stretch that no tap reaches         widths. No check that each channel row holds
                                                                                                         a tap exists yet.
DR-11 The cell area estimate of 5,650 um2 is below minor    Estimate raised to about 7,000 um2 and the   the floorplan check of starting utilization
      the named registers' own 3,300 um2.                   trial die to 304 x 76 um, corrected after    (53 % plus or minus 1 %)
                                                            the first synthesis
DR-12 A 60 ps offset made of tree buffers is about minor    The schedule gives each offset at SS and at  the clock check of the routed database at SS
      33 ps at FF.                                          FF, and the 15 ps match is judged per        and FF
                                                            corner.
DR-13 One register can't sit both by the ``rc_*``  minor    The S0 port registers drive the read         the distance check of macro input and port
      pins and by regfiles 30 to 110 um away.               addresses. North-edge port registers sit     registers
                                                            south of the macro row.
DR-14 A Gray pointer bound equal to the core       minor    Gray pointers bounded at 0.8 ns              sign-off timing of the bound. The report of
      period lets a late bit settle after the next                                                       each pointer bus's worst delay and bit
      one changes.                                                                                       spread after routing is not written yet.
DR-15 The crossing check sees core_clk and cfg_clk minor    Both clocks listed as related in the         the sign-off crossings check
      as unrelated.                                         sign-off configuration, with the reason
DR-16 The ``cells`` limit is a ceiling, not the    minor    The limit of 96,000 is stated as twice the   the cell count at each synthesis and on the
      planned size, so a block far above 48,000             planned size, and the project's own count    final netlist. Run r16 holds 54,297
      placed instances would still pass it.                 tracks the 48,000 placed instances.          instances, about 13 % over the target.
DR-17 The 256x128 descriptor RAM is 84 um tall,    serious  Each ``ram_256x128`` wrapper holds two       r03 (1,243 to 2,535 markers at the
      above the 75.6 um core, and turned by 90              upright ``fakeram_256x64`` on its low and    descriptor pins in four attempts) and r08
      degrees its M4 pins can be reached only by            high 64 bits, in mirrored pairs around a     (no marker); every run of the committed
      a V4 via onto its own M4 obstruction. The             pin channel. Twelve macros in place of the   design from r11 on routed with none
      router leaves over a thousand markers at              ten of the statement of work, each 256x64
      the descriptor pins.                                  at 3 mW in the IR-drop analysis.
DR-18 The plan's completion-side dword rotator     minor    The expected pattern is generated at each    ``byte_enables``, ``forwarding`` (split
      spends about 1,500 cells and a pipeline               beat's 32-byte aligned address, so every     completions at 64-byte boundaries)
      stage on data that needs no rotation,                 lane is in place. The request side keeps
      since completion data is address-aligned.             the staged 2:1 mux rotator.
DR-19 A read held at ``rq_*`` by low ``rq_ready``  serious  The first accepted beat clears the tag's     the tag protocol model and its variant that
      times out, leaves quarantine, and its tag             age and sets its sent flag, and the scan     visits unsent requests; ``timeout``
      is handed out again before the read is sent           skips an unsent tag (commit 1ecacf6).        (sixteen reads on reused tags time out
      (TP-1).                                                                                            between one and two scans)
DR-20 A completion one or two cycles after the     serious  Release bypass from S3 and the write         the pipeline model and its variants without
      last one of its request samples the tag as            register. The model confirmed the bypass     the bypass and with the bypass from S3 only.
      busy and can release it again (CP-1).                 and that both stages are needed.             No testbench run aims at these distances.
DR-21 A stray completion to a free tag captured    serious  A header is unexpected unless its tag is     ``faults_events`` (seed 12 passes with 350
      just before the tag is handed out is                  busy and its request's first beat was        to 388 strays a run); assertions
      checked as the new request's first                    accepted at an edge before its capture, and  ``sent_before_capture`` and
      completion and can end it (CP-2).                     then changes no state. The offer is held     ``sent_at_capture`` in ``rtl/cpl_path.sv``;
                                                            back while a header to it is in S0 to S2     the pipeline model and its variant that
                                                            (commits 52dc97b, d68406b, f253250).         hands out a tag held in S0
DR-22 With many tags timing out at divider 1, the  serious  Timeouts queue in a ring of six with one     ``timeout``
      scan handles one timeout at a time and falls          lookup a cycle, and the scan stops stepping
      behind its period: tag 240 timed out 1,062            only while six wait (commit 9490eff), or at
      cycles after its request against two scans.           a quarantine end while that tag's own event
                                                            is outstanding (R4-1).
===== ============================================ ======== ============================================ ============================================

A further case was checked and is not a fault: the shift mode's minimum
output delay of 0 ps on ``rq_*`` does not break the -20 ps budget, because
that budget applies in func mode only, and in shift mode every port falls
under the scan_clk budget, whose minimum is 0.

DR-19 to DR-21 are the model-checking findings TP-1, CP-1 and CP-2, whose
counterexamples are given in the design specification (section 14.3).
DR-21 is fixed. A completion is checked only if its tag is busy and its
request's first beat left at an edge before the header's capture, so a stray
captured around its tag's hand-out is unexpected and changes no state.
``faults_events`` and the assertions ``sent_before_capture`` and
``sent_at_capture`` cover the fix. The formal models do not yet hold this
rule.

2. Second set of cases
======================

A second reading of the plan gave six more cases. The table below gives
each one's status against the design as it stands.

===== ============================================ ================================================================
Case  Failing case                                 Status
===== ============================================ ================================================================
R2-1  Header and data credits reserved for two     Already handled: one thread at a time owns a class's reservation,
      threads each wait for the other's type       covering every credit type it lacks, and releases it when granted
                                                   (``credits``)
R2-2  A completion one or two cycles behind the    Already handled by the release bypass (DR-20). The directed run
      one that ended its request sees the tag      ``cpl_close`` sends a correct completion one and two cycles after
      busy                                         a UR or CA completion that ended the read, and a duplicate IOWr
                                                   completion at the same distances; each later one is unexpected
                                                   and the tag is released once
R2-3  A tag held back by ``rq_ready`` times out    Fixed as DR-19 (commit 1ecacf6)
      and is reused before its request leaves
R2-4  After a core reset alone, completions of     Fixed (commit 7e5f441). A core reset quarantines every tag with
      requests from before the reset match new     its age at zero, so completions to earlier requests are
      requests on the same tags                    unexpected for one timeout period (interface, section 6.5).
                                                   ``reset_quarantine`` and the tag protocol model's core reset
                                                   show it, and the model fails with a reset that frees the tags
R2-5  A core reset alone loses the credit count    Fixed (commit 7e5f441). A four-phase handshake on
      shared with the controller                   ``rq_credit_init`` and ``rq_credit_init_ack`` follows every core
                                                   reset, and returns count only after it (interface, section 2.4).
                                                   ``credit_init`` covers an idle block holding every credit,
                                                   writes still in the link, returns during the reset and the
                                                   handshake, and a stale acknowledge
R2-6  A core reset can let the trace side read a   Already handled. The reset indication falls as the reset is
      stale event when the pointer and the reset   asserted, before the pointer clears, and the read enable is
      indication cross a cycle apart               registered from the synchronized pointer, so a pointer seen one
                                                   trc_clk edge early issues no read. ``fifo_reset_skew`` resets
                                                   the core 24 times with both pointers at 20 to 28, and
                                                   ``make cdc-jitter`` runs it on a synchronizer model that delays
                                                   changes by one cycle. ``make gray-check`` measures the lead on
                                                   the layout
===== ============================================ ================================================================

3. Changes since the plan
=========================

Four changes to the architecture came after the plan's review: the
descriptor memory on four ``fakeram_256x64`` (DR-17), no completion-side
rotator (DR-18), the quarantine of every tag after a core reset (R2-4) and
the credit initialization handshake on ``rq_credit_init`` and
``rq_credit_init_ack`` (R2-5). A reading of them against the requirements
and the specification, apart from their design and with two short
simulations of the issue arbiter, gave the five cases in the table below,
none of them serious.

===== ============================================ ======== ============================================ ============================================
Case  Failing case                                 Severity Fix or reason                                Test or run
===== ============================================ ======== ============================================ ============================================
R3-1  ``core_rst_n`` falls 0.3 ns after an edge    minor    ``rq_credit_init`` is gated by the core      the bench's reset check in every run holds
      with ``rq_credit_init`` high. The request             reset as ``rq_valid`` is (commit 3e7ca73),   ``rq_credit_init`` and ``rq_valid`` low at
      stays high until the next edge, so the                and interface section 2.4 says it falls      every edge in reset, the first included;
      controller samples it from a block in                 with the reset                               ``resets_core`` fails on the RTL before the
      reset. The handshake recovers.                                                                     fix
R3-2  Software sets a 20 ms ``TIMEOUT``. A core    minor    Interface section 6.5 now says that the      ``reset_quarantine`` and ``credit_init``
      reset returns it to the reset value, so               reset returns ``TIMEOUT`` to its reset       read ``TIMEOUT`` at its reset value after
      tags are freed after 6.3 to 7.3 ms and a              value and that software must write its own   each core reset. The 6.3 ms quarantine
      20 ms completion to an earlier read                   before the first tag is freed. The register  itself is not simulated (specification,
      matches a new one.                                    stays in the core domain, like every other   section 13)
                                                            control register.
R3-3  A core reset after beat 2 of a four-beat     minor    Interface sections 2.2 and 2.4 now say that  ``credit_init`` case (v): three resets
      MWr ends the request without ``rq_eop``.              only a core reset can cut a request, and     inside 16-beat writes, with the credit pool,
      The interface did not say what the                    that the controller discards it with its     ``REQ_COUNT`` and ``rq_sop`` on the next
      controller does with it.                              credits at step 2                            beat checked
R3-4  The design documents and the pending list    minor    Documents and pending list brought up to     power and ir pass with the amended limits
      still gave the IR drop as not run, and the            date, and power and ir run on the layout     (``runs/signoff_runs.rst``, sections 5
      descriptor record called a 256x64 the same            with 3 mW a ``fakeram_256x64``               and 6)
      area as a 256x128.
R3-5  A scan pattern loads ``credits_open_q`` and  minor    Interface section 2.1 now requires every     None: outside functional use. Integration
      ``ph_q``, and ``test_mode`` falls with no             reset to be asserted while ``test_mode``     notes, section 5.1, repeat the rule
      reset. The block sends writes that the                falls and held for its minimum length
      controller never granted.
===== ============================================ ======== ============================================ ============================================

The cases below were worked through and held.

* Descriptor memory: a 256x64 is 42.0 um tall against the 75.6 um core,
  four of them take the 2,809 um2 of two 256x128, and the macro row leaves
  six pin channels of 28.56 um against the 14 um minimum. ``DESC_COMMIT``
  writes all four macros in one cycle, so a fetch sees the old or the new
  descriptor whole. Four macros at 3 mW equal two at 6 mW.
* Completion data without a rotator: lane addresses built from a 32-byte
  aligned base never carry past bit 11, the block steps once per valid
  beat, a 4096-byte read's last byte wraps correctly, and IORd data is
  expected at lane ``start[4:2]`` in the RTL and the reference model.
* Tag quarantine: the reset values (all quarantined, ``TAGS_BUSY`` 256,
  ages zero), a ``TIMEOUT`` write that takes effect at the next visit, tags
  held by completions in flight, a reset between a tag's take and its
  hand-out, and a completion in the first cycle after the reset, which is
  unexpected.
* Credit handshake: a return sampled at the edge where ``rq_credit_init``
  falls is ignored and one at the next edge counts (simulated), a reset in
  each phase and a stale acknowledge recover, nothing issues before the
  handshake ends, and both new ports are in the request port groups of the
  constraints and the pin plan.

4. ECO 1: poisoned completions
==============================

ECO 1 makes ``rc_hdr[76]`` the poisoned bit of a completion, checks it after
``lower_addr`` and reports it in bit 22 of a completion fault event
(interface, section 13). A reading of the change, apart from its design,
held the patched completion checker against that revision and against
sections 4.1, 6.2 to 6.5, 7.1, 7.2 and 12 of release 1.0, and followed the
bit through the event merge and the event FIFO to ``ev_data``. Where a
reading alone did not settle a case, it was simulated. Release 1.0's twelve
testbench runs were repeated on the changed RTL. They were then run on a
temporary copy of the testbench whose completer poisons 30 to 50 % of
completions and whose checker model expects bit 22, together with
``cpl_close``, ``reset_quarantine`` and a mode that puts up to five faults
on one completion. A short simulation of the event log alone covered the
merge with a timeout. Nothing from these simulations is committed, and the
testbench's own poisoned cases come with ECO 1's testbench change.

The table below enters the reading. No fault was found, so it has no case
of its own, and the cases below it were worked through and held.

========== ================================ ======== ======================================
Change     Read against                     Faults   Test or run
========== ================================ ======== ======================================
ECO 1      interface 13, and 4.1, 6.2 to    none     ``faults_events``, ``io_cfg`` and
           6.5, 7.1, 7.2 and 12 of release           ``timeout`` of ECO 1's testbench
           1.0                                       (specification, section 13)
========== ================================ ======== ======================================


* Forwarding window. The bit is not part of the running state, so S2's
  forwarding from S3, W and H carries only the bytes still expected and the
  next address, and each completion's bit moves from S0 to S3 with its own
  header. In the runs of the copy every one of 14,441 headers in S2 held its
  own captured bit. Among them were 262 pairs of completions to one tag with
  different bits and a live second one, captured 1 cycle (23 pairs), 2
  (137), 3 (35) and 4 cycles (67) apart. Simulated.
* Unexpected completions. The flags are masked by ``live``, so a completion
  to a free tag, to a tag whose request has not sent its first beat, or to a
  quarantined tag makes a kind 3 event with bits 16 to 22 clear. In the copy
  1,091 poisoned unexpected completions did so: strays in ``faults_events``,
  late completions after a timeout in ``timeout``, tags quarantined by a core
  reset in ``resets_core`` and ``reset_quarantine``, and the completions of
  ``cpl_close`` one and two cycles after the one that ended the read, one of
  them right behind a poisoned last completion. Simulated, except the tag
  whose request has not sent its first beat, which was read.
* Several failures at once. The six header flags are formed in S2 in one
  cycle and registered together, so a poisoned completion that fails other
  checks makes one event on its first beat with every failing bit set. With
  up to five faults on a completion (``faults_events``, seeds 12 and 31),
  status, byte count, lower address, overrun and poisoned (bits 17, 18, 19,
  21 and 22) were reported in one event, and so were byte count, lower
  address, payload, overrun and poisoned (bits 18 to 22). A status other
  than SC turns off the payload compare as in release 1.0, so a payload
  fault never appears beside a status fault. Simulated.
* Poisoned completions of several beats. ``live`` is high only on a header,
  so bit 22 is set in the first beat's event alone, and a payload mismatch
  in a later beat makes an event with bit 20 set and bit 22 clear. The copy
  made 40 such later-beat events. Simulated.
* Running state, end of a request and counters. The bit feeds only the S3
  flags. The bytes still expected, the next address, the release, the
  compare enable, ``CPL_BEATS`` and ``READS_DONE`` are those of release 1.0,
  and the copy's runs checked both counters against the model. Read and
  simulated.
* I/O and configuration requests. A poisoned completion of IORd, IOWr,
  CfgRd0 or CfgWr0 still ends its request, and CfgRd0 payload is neither
  compared nor counted. In the copy's ``io_cfg`` 280 poisoned completions
  made 280 events with bit 22. Simulated.
* Core reset between capture and report. The flags in S3, D4 and D5 are
  reset. The bit's registers in S0 to S2 are not, but ``live`` needs
  ``s2_valid``, which is reset, and after the reset the bit and ``s0_valid``
  are loaded at the same edge, so a stale bit reaches no event. The copy's
  ``resets_core`` passed on seeds 10 and 23. Whether a reset fell on a
  poisoned header in flight was not checked, so this case rests on the
  reading.
* Timeout scan borrowing S0. A lookup is granted only in a cycle without a
  header at ``rc_*``. The S0 bit register loads in every cycle, but only a
  header in S2 reaches the flags, so bit 76 high in an idle cycle, a later
  beat or a lookup cycle sets nothing. Release 1.0's testbench drives random
  ``rc_hdr`` in idle cycles and later beats and fails any event with bits
  31:22 set, and its twelve runs passed on the changed RTL. Simulated.
* Event path. The event log takes the checker's record whole, the timeout
  and parked records hold zeros in bits 31:16, and bits 31:0 pass to the
  FIFO unchanged. The simulation of the event log sent a poisoned record
  beside a timeout, while the park loaded, while it was full, and into a
  full FIFO. Bit 22 reached the FIFO input each time, the parked timeouts
  had it clear, and ``EVENT_COUNT`` rose by 6 with ``EVENT_DROPS`` by 1. In
  the copy's runs about 9,300 events with bit 22 reached ``ev_data``, with
  random ``ev_ready`` in ``ready_toggle``, and in the runs that passed each
  matched the model. Simulated.
* Record layout. Bit 22 is the sixth flag, bits 31:23 are the nine zero
  bits and the record stays 96 bits. The changed checker has no Verilator
  lint warnings, as before. Read.

Four runs of the copy failed on checks written for release 1.0 that expect
well-formed traffic to make no event. These are ``workload`` (events in the
workload), ``io_cfg`` (the count of I/O fault events), ``timeout`` (the
sweep's completion, which is checked normally and so reports the bit) and
``resets_domains``, where poisoned events met the full FIFO of the capacity
check and were dropped and counted. Each extra event was the one section 13
asks for. ECO 1's testbench change therefore drives the bit low outside
its directed poisoned cases (specification, section 13).

5. ECO 2: SRAM clock gating
===========================

ECO 2 clocks each of the 20 SRAM clock pins only in the cycles in which its
port is enabled, through an x8 clock gate in the SRAM wrapper whose enable
is the port's own enable and whose test enable is ``scan_en``
(specification, section 16, and interface, section 14). A reading of the
change, apart from its design, applied ECO 1's patches and then ECO 2's RTL
patch to a scratch copy of the RTL, testbench, models, vectors and design
file, and read every changed line. Each case was then simulated on that
copy. The twelve testbench runs of the design file ran on the patched RTL
with the kit's cell models, and on a scratch synthesis of the patched copy
with the kit's cell models and with the project's own, 36 runs in all. Each
run carried a monitor at every macro clock pin and an ungated copy of every
macro fed from the macro's own input pins. A short test drove scan shift
and capture, and a timing run of release 1.1's final netlist and slow
extraction gave the enable paths as they stand. Nothing from these runs is
committed. ECO 2's gate test and proofs cover the same ground in the
repository (specification, section 16.6).

The table below enters the reading. No fault was found.

====================== ============================================ ======================================== ================================================
Case                   Read                                         Run                                      Result
====================== ============================================ ======================================== ================================================
Each SRAM port         Each gate's enable is its wrapper's enable   At each pin the monitor counted the      Holds. In each of the three sets of twelve runs,
                       input, which also drives the macro's own     clock edges with the enable high and the 155,176 enabled clock edges gave 155,176 gated
                       ``ren_in``, ``wen_in`` or ``ce_in``. In the  gated edges, and required each gated     edges, none without its enable and none missing.
                       scratch synthesis each of the 20 gates takes edge to fall in the time step of a clock The event FIFO read enable stays high while
                       that net from its enable register through    edge with the enable high.               ``ev_*`` holds entries back, so that pin is
                       one inverter, drives only its macro pin and                                           clocked in some cycles that issue no read, as in
                       is clocked from the core_clk test clock                                               release 1.1. One enable clocks all four tag
                       multiplexer, or from the trc_clk one for the                                          table read pins.
                       two event FIFO read pins.
Read during write      The register file models and the 256x64      Each read was compared with the ungated  Holds. Every read equalled the ungated copy's
                       model return the old word at the edge of a   copy's, and each read at the edge of a   (126,176 reads in each set). 81 tag state reads
                       write to the same word, and a gated edge     write to its word with the word before   at the edge of a write to the same word, 68 of
                       changes neither.                             that edge.                               them with a changed word, 262 such tag table
                                                                                                             reads and 1,672 descriptor write edges all
                                                                                                             returned the old word.
Simulation delta       A gate's output follows its clock within the At each gated edge the macro's enable,   Holds. No macro input changed ahead of its gated
                       same time step, before any register clocked  address and written data were compared   edge in any run, RTL or netlist, nor with eight
                       by that edge takes its new value, in the RTL with their values at the falling edge    zero-delay buffers added behind three gates of
                       and in both cell models.                     before it.                               the netlist. With a scratch gate output 1 ps
                                                                                                             late, tag state reads returned the new word and
                                                                                                             ``forwarding`` failed, so the comparison can
                                                                                                             fail.
Tag-state forwarding   S2 takes the running state from S3, the      ``forwarding`` (distances 1 to 4, then   Holds. The run passes everywhere, and every tag
                       write register or the write-hold register,   ``cpl_close``) on the RTL and on both    state read equalled the ungated copy's.
                       newest first, then the initial state, and    netlists, with the comparison of every
                       the memory only for a header whose S0 cycle  tag state read above.
                       enabled the read of its bank. That enable is
                       the bank's read gate enable. The read keeps
                       its early offset and the write at edge 4 its
                       nominal one.
Scan shift and capture SE of all 20 gates is the ``scan_en`` port.  With ``test_mode`` high, 100             Holds on the RTL and the netlist. Every pin took
                                                                    ``scan_clk`` cycles of shift, then three all 100 shift edges, each of the 3 capture edges
                                                                    capture cycles with ``scan_en`` low and  with its enable high and none with it low. A
                                                                    every enable forced high, and three with scratch gate with SE tied low took no shift
                                                                    every enable forced low. The test mode   edge. The gates' own logic is observed only
                                                                    access of ``resets_domains`` runs on     through the macros, which scan does not test.
                                                                    ``scan_clk`` with ``scan_en`` low.
Each reset             Each enable register clears at the first     Gated edges and enabled edges were       Holds. While ``core_rst_n`` was low in
                       edge of its domain's synchronized reset. The counted while each reset port was low.   ``resets_core``, 57 gated edges passed, each
                       tag table, tag state and descriptor enables                                           with its enable high: 48 on the FIFO read pins
                       take the core reset. The FIFO write enable                                            until the reset had crossed, and 8 descriptor
                       also takes the trace reset, and the FIFO                                              and 1 tag state edge at the first edge.
                       read enable the trace and the core reset,                                             Configuration and trace resets leave the core
                       each after its crossing.                                                              ports running (376 and 753 edges in
                                                                                                             ``resets_domains``), each one enabled.
Four-state after reset An enable register is unknown from power-up  Every run starts from unknown registers, Holds. After the first release of the resets no
                       until the first edge of its clock in reset.  and the monitor counted unknown enables  enable was unknown at a clock edge and no gated
                                                                    at clock edges and unknown gated clocks. clock was unknown. Each pin takes one unknown
                                                                    The project's four-state reset check ran edge, at the first clock edge after power-up
                                                                    on the patched RTL and the scratch       with every reset asserted, where release 1.1's
                                                                    netlist.                                 pin took an edge with an unknown enable. The
                                                                                                             reset check passed.
Enable setup at the    The register files' read enables are         A timing run of release 1.1 gave each    About 750 ps for the read gates at SS, against
early edge             registered at S0 and the descriptor          enable's setup slack at its macro pin at 860 ps at the macro's own enable pin in
                       ``ram_enable`` at its memory stage, all      SS.                                      release 1.1 (1000 less 60, 30 and the macro's
                       launched at the nominal edge. A read gate's                                           50 ps setup). About 810 ps for the write gates
                       CLK is tapped one gate delay ahead of a pin                                           and 1,050 ps for the event FIFO read gate
                       scheduled 60 ps early, so its edge comes                                              (specification, section 16.2). Release 1.1
                       about 104 ps early at SS with the x8 gate's                                           leaves 611 to 692 ps at the read enables' macro
                       44 ps. The enable then has the 1000 ps                                                pins, 549 to 679 ps at the write enables' and
                       period less those 104 ps, the 30 ps setup                                             875 ps at the FIFO read enable's, so about
                       uncertainty and the gate's setup, about                                               110 ps less still leaves about 500 ps. ECO 2's
                       120 ps for a rising enable at SS (80 ps                                               own slacks are case E2-4.
                       falling) at 20 to 40 ps of slew.
====================== ============================================ ======================================== ================================================

The reading's draft of the schedule took 0.45 for the ratio of the gate's
FF delay to its SS delay, the x1 gate's. The kit's tables give the x8 gate
43 to 48 ps into a 25 fF pin at SS and 22 to 24 ps at FF for 20 to 40 ps
of clock slew, a ratio of 0.47 to 0.50. The committed schedule is derived
with 0.47, and the gates on e2's routed paths measured 0.47 to 0.49.

The review of the plan gave the cases below. Each is listed with the test
or run that will carry it.

===== ============================================ ======== ============================================ ============================================
Case  Failing case                                 Severity Fix                                          Test or run
===== ============================================ ======== ============================================ ============================================
E2-1  The block's ICGx1 on a 25 fF macro clock pin serious  A gate sized for the load, ICGx8DC (about    ``make pnr-check-slew`` on the ECO 2 layout,
      gives 186 ps of delay and 371 ps of slew at           44 ps and 51 ps at SS), in its own wrapper   at every gate output and macro clock pin in
      SS, a read pin about 43 ps off its -60 ps             ``sram_clock_gate``, and the schedule's FF   both modes at SS, TT and FF. The routed
      offset and a write pin 27 ps past the                 column derived again from the gated path     offsets at SS and FF by
      tolerance at FF.                                                                                   ``make pnr-check-clock`` with
                                                                                                         ``eco/eco2/skew_schedule.csv``.
E2-2  The release's final stage finds a gate, not  serious  ECO 2's own final check, which traces each   The ECO 2 build to its final DEF through
      a multiplexer, behind all 20 macro clock              macro clock pin through its gate to the test ``flow/eco2_finish.tcl`` and the check in
      pins and writes no final DEF, and its                 clock multiplexer, and a re-tap step that    it. ``make eco2-clock-check-bad`` fails the
      schedule trim can only add delay.                     moves a gate's CLK to an earlier tree node   check on a pin left off its clock.
                                                            and trims the chain in front of it
E2-3  Release 1.1 spends 49.9 mW of its 110.45 mW  minor    The goal of at most 70 mW, and the expected  ECO 2's power figure against the estimate
      at TT on macro clock edges in cycles without          figure derived from the enables' duties      derived in its run record
      an access, and the estimate after ECO 2 is
      60.6 mW (the plan's figures, from sign-off's
      power report and activity of release 1.1).
E2-4  The read enables of both register files are  minor    Each enable's budget derived from that edge  The setup slack of each gate's enable at SS
      registered at S0, and a read gate's edge              (specification, section 16.2)                and FF in ECO 2's run record
      comes 60 ps plus the gate delay early.
E2-5  Hold at the macro data pins at FF is thin in minor    No write pin lands later at FF than that     Sign-off hold in both modes, and the worst
      release 1.1, +7.0 ps at ``tag_table_ram_3``           margin allows                                hold paths at the macros in ECO 2's run
      ``wdata_in[58]`` by the plan's figures.                                                            record
===== ============================================ ======== ============================================ ============================================

The ECO 2 layout e2 (ECO 2's run record, at commit cd9e24a) gave the
results below.

===== ==========================================================================================
Case  Result
===== ==========================================================================================
E2-1  ``make pnr-check-slew`` passed: at most 53.4 ps at a gate output and 40.2 ps at a macro pin
      at SS, 33.9 and 25.8 ps at TT, in both modes. ``make pnr-check-clock`` passed: every group
      within 10.8 ps of its SS offset and 12.1 ps of its derived FF offset.
E2-2  The build reached its final DEF through ``flow/eco2_finish.tcl``, whose check traced all 20
      pins through their gates to their multiplexers. ``make eco2-clock-check-bad`` failed the
      check with ``u_tag_table_ram_0.u_macro/rclk`` wired past its gate.
E2-3  60.23 mW at TT against an estimate of 60.60 mW from the enables' duties; the macros fell
      by 49.85 mW, as estimated.
E2-4  Every enable meets setup with at least 417.8 ps at SS (read gates 468.7 ps) and 709.8 ps
      at FF, and hold with at least 130.9 ps at FF.
E2-5  Sign-off hold +5.58 ps (functional) and +5.24 ps (shift) at FF, against +5.47 ps in e1.
      The worst data-pin hold at the macros rose from 9.5 to 22.4 ps at FF, because every
      write pin now lands earlier at FF.
===== ==========================================================================================

The reading did not simulate ECO 2's routed netlist, which did not exist
yet. The sign-off testbench runs on that netlist and the scan shift and
four-state checks of the ECO 2 layout are its gate-level runs. The slew of
``scan_en`` at the 20 new SE pins was not looked at. As at the block's
other 26 gates, ``scan_en`` is a constant in both timed modes, so its
changes between shift and capture are not timed.

6. Release 1.3: spare cells and a metal-only ECO
================================================

ECO 3 adds 690 spare cells in 46 clusters to release 1.2's final database,
each input tied low by its cluster's tie cell, and ECO 4 uses them for a
metal-only fix that answers unlisted AXI4-Lite addresses with SLVERR and
sets ``UNMAPPED`` in the new ``ERROR_STATUS`` register (specification,
section 17, and interface, section 15). The review of the plan gave the
cases below. Each is listed with its severity, the fix taken and the test
or run that carries it.

===== ============================================ ======== ============================================ ============================================
Case  Failing case                                 Severity Fix                                          Test or run
===== ============================================ ======== ============================================ ============================================
E3-1  The sign-off command counts every flop with  serious  The spare flops are excepted from the clock  ECO 3's sign-off, frozen check
      a clock pin as a clock sink, so the clock             tree keep by their name pattern, with the
      tree keep of ECO 3 finds the 46 tied spare            reason in ECO 3's sign-off configuration.
      flops as added sinks and fails.
E4-1  A configuration reset after the core_clk     serious  ``UNMAPPED`` is set at the core_clk half's   The testbench of ECO 4, with each reset at
      half has started an unlisted access leaves            start of the access. Both reset outcomes     each cycle of an unlisted access
      no answer, yet ``UNMAPPED`` is set, against           are written in the interface (section 15.3)
      the plan's rule that the flag is set when             and modelled in the reference model.
      the access is answered.
E4-2  The nearest core_clk leaf to a free spare    serious  The flop is clocked from the nearest leaf    The gate-level testbench on e4, the clock
      flop is often a ``DESC_STAGE`` clock gate's           that the test clock multiplexer reaches      and schedule check, and hold in both modes
      output, which gives no edge when an access            through buffers only, with no gate between
      starts, or a scheduled leaf, and the                  and no scheduled sink on it, and whose
      descriptor group already lands 12.1 ps off            registers keep their hold margin at FF
      its FF offset in e2, against a tolerance of           with the added load.
      15 ps.
E4-3  The plan gave 740 spares in clusters of 16,  minor    The figures and the cluster mix corrected    The ECO 4 run record, with the spares used
      where its mix holds 15 cells, so 46                   (specification, section 17.1)                and their distances
      clusters hold 690. It also understated the
      change, which it put at about 25 to 45
      gates from four to nine clusters, up to
      about 30 um from the nets they join.
E4-4  ``ERROR_STATUS`` is held by a non-scan flop, minor    The exception to the scan plan written and   The scan shift check on e4 with the
      and the project's scan checks see scan flops          listed as a coverage loss (specification,    exception
      only, so its absence from every chain would           section 17.5)
      pass unnoticed.
E4-5  An unaligned address of a listed register is minor    The rule stated on the word address          The testbench of ECO 4, with unaligned reads
      not itself in the map, so a rule on byte              (interface, section 15.1)                    of listed and unlisted words
      addresses answers a read of 0x0002, which
      reads ``ID``, with SLVERR.
===== ============================================ ======== ============================================ ============================================

The runs of e3 and e4 gave the results below. The sign-off figures of e3
come from the sign-off command's ``logic`` group run alone, and those of e4
from the whole sign-off run on the final e4 (ECO 4 run record, section 1).

===== ==========================================================================================
Case  Result
===== ==========================================================================================
E3-1  The exception is needed. With the spares excepted by the pattern ``spare_*``, ECO 3's
      frozen check passes with 46 excepted changes (``logic`` group on e3).
E4-1  ``UNMAPPED`` is set at ``op_start``. The testbench run ``unlisted_resets`` passes 84
      trials, each with one reset at one half cfg_clk cycle of an unlisted access, and the
      variant that sets the flag at the answer (``set_at_answer``) fails.
E4-2  The flop of ``ERROR_STATUS`` is clocked from ``clknet_leaf_146__013049_`` (37
      registers), which is ungated and unscheduled and is reached from the test clock
      multiplexer through buffers alone. Every leaf taken keeps 10 ps of hold at FF in both
      modes. The gate-level testbench on e4 passes, and hold at FF is met with +6.18 ps in
      functional and +5.73 ps in shift mode.
E4-3  The figures are corrected to 690 spares. ECO 4 uses 37 logic cells, 53 cells with
      buffering and hold, and 3 flops, from 9 clusters.
E4-4  The exception is written for three non-scan flops. The scan shift check on e4 lists them
      as in use, and it fails on them without the register map (``make eco4-scan-check-bad``).
E4-5  The rule is on the word address. The testbench run ``register_decode`` reads unaligned
      listed and unlisted addresses, and it passes.
===== ==========================================================================================

ECO 4 as laid out differs from the plan in the ways below.

* The decode is registered in the cfg_clk half (``unlisted_q`` and
  ``error_word_q``). With a combinational decode the next state of
  ``ERROR_STATUS`` was 8 to 10 weak spare gates from ``access_word`` on a
  one-cycle core_clk path, and it missed setup at SS by up to 0.47 ns on the
  first layouts. The registered cones are 3 to 5 gates deep. The interface
  is unchanged.
* Three spare flops are used where the plan had one. The two cfg_clk flops
  share a leaf that stands 16.5 and 16.6 um from them, because the cfg_clk
  tree has six leaves only.
* The plan's ``hit_memory``, ``hit_stage`` and ``hit_thread_first`` are not
  nets of the release's netlist, since synthesis merged them into write
  enables, so they are built from spares.
* The change takes 37 logic cells, and 53 spare cells with 7 buffers, two
  inverter pairs and 5 hold delay cells, against the plan's 25 to 45 gates.
  The buffering and hold come from the weak spares and their fixed places.
  The spares come from 9 clusters, and the farthest used spare is 48.8 um
  from the logic that it joins, against the plan's 30 um.
* 90 nets are routed. Fourteen of them lose their e3 wiring below M5 and
  are routed again whole: the nine tie nets of used clusters, within their
  clusters, the two old next-state nets that the patch cuts, and three
  reused nets with no stretch of wire to end a branch on. The other 20
  reused nets keep their e3 wires and gain a branch (ECO 4 run record,
  section 4).

The plan took the points below without a failing case that shows them to
be needed or enough. Each is given with what the runs showed of it.

* A touched net keeps its e3 wires and only its new branches are routed,
  with every shape on M5 and above kept. This held for the 20 reused nets
  that gained a branch. The 14 nets that lost their e3 wiring had none on
  M5 or above. The sign-off's frozen check, with the layers M5, M6, M7, V4,
  V5 and V6 unchanged, passed on the final e4 in the whole sign-off run
  (ECO 4 run record, section 5).
* The tie nets of ECO 3 are routed with every other wire held. ECO 3's
  held check found every one of the 57,130 start nets with the same pins
  and wiring (ECO 3 run record, section 3).
* The project's own equivalence proof of e4 pairs the used spare flops
  with their registers of the patched RTL by a committed name map. It
  passed on the final e4 in the whole sign-off run, and so did the proof
  of the next states of the five registers that the patch drives (ECO 4
  run record, section 7).
* The pin channel rule admits spares beside the macro input registers.
  ECO 4 uses spares of three clusters in pin channel 0, but no fix at a
  macro's inputs has been made, so the reason for the rule rests on
  reasoning alone.

7. Release 2.0: speed grade at 1.2 GHz
=======================================

Release 2.0 is release 1.3's function, the release RTL with the patches of
ECOs 1, 2 and 4, synthesized and laid out again in the release's outline
with core_clk at 833 ps and cfg_clk at 1,666 ps. trc_clk and scan_clk keep
their periods (interface, section 16). The review of the grade gave the
cases below. Each is listed with its severity, the fix taken and the test
or run that carries it.

===== ============================================ ======== ============================================ ============================================
Case  Failing case                                 Severity Fix                                          Test or run
===== ============================================ ======== ============================================ ============================================
G-1   Every core_clk port budget keeps its         serious  Each path is closed inside the first stage   The grade's port slacks per interface at SS
      absolute value at 833 ps, so each port's              behind its port, with the pins and the       and FF in its run record, and the sign-off's
      slack falls by 167 ps. ``rc_*`` fails by              budgets unchanged: synthesis at the grade's  slack check
      about 46 ps through ``rc_sop``, the                   clock with SLVT allowed, and the layout's
      checker's header start and lookup grant into          repairs, with an RTL stage only where these
      the timeout scan's registers. ``rq_ready``            fall short. The functional ``scan_out``
      fails by about 29 ps, since it enables about          budget is half the grade's period, 416.5 ps,
      400 output-stage registers. ``scan_out`` in           as it was half the period at 1.0 GHz.
      functional mode is at -2.7 ps against the
      project's own 500 ps.
G-2   The grade's netlist must fit the release's   serious  Synthesis at the grade's clock with SLVT     The floorplan check at every synthesis
      fixed outline at 53 % starting utilization.           allowed and the highest mapping effort,
      r20 started at 53.91 %, and the floorplan             which gives 11,565.5 um2 where the default
      check fails above 54.0 % with ECO logic               effort gave 11,627.5 um2
      counted, which leaves 0.09 points for a
      netlist made at 833 ps.
G-3   A read group scheduled 100 ps early at SS    minor    Each read group is scheduled at most 85 ps   The routed offsets at SS and FF by
      lands up to 15 ps earlier within the clock            early at SS, so that one that lands within   ``make pnr-check-clock`` with the grade's
      check's tolerance, and then breaks the                15 ps of its target stays within 100 ps of   schedule
      specification's bound of 100 ps from the              nominal.
      nominal insertion delay.
G-4   The grade's bench holds each reset low for   minor    The grade's revision of the interface        The reset runs of the grade's bench at
      40 core periods, 33.3 ns, below the 40 ns             specification states 40 core periods,        33.32 ns
      minimum of the interface (section 11.2), so           33.3 ns, which is 40 core_clk, 20 cfg_clk
      its reset runs test a length that the                 and 26 trc_clk cycles, derived from the
      interface does not allow.                             reset chains at the grade's clocks
                                                            (interface, section 16.3)
===== ============================================ ======== ============================================ ============================================

The grade's runs gave the results below.

===== ==========================================================================================
Case  Result
===== ==========================================================================================
G-1   On g02 every port closes with no RTL stage: ``rc_*`` in +23.5 ps and ``rq_*`` in +26.8 ps
      of setup at SS, ``rq_*`` out +93.4 ps and functional ``scan_out`` +78.2 ps; the worst
      hold at FF is +6.9 ps at ``s_axil_*`` in (grade run record, section 5). The sign-off's
      slack check passes with 45 of 45 items.
G-2   Synthesis at 833 ps gives 11,565.5 um2, and the grade's floorplan starts at 53.82 % with
      the logic of ECOs 1, 2 and 4 counted, below the check's 54.0 % (g01 and g02).
G-3   The read groups are scheduled 60 ps early at SS. On g02 they land at -51.0 to -59.6 ps at
      SS and -40.5 to -43.2 ps at FF, each within 9.0 ps of its intended offset (grade run
      record, section 4).
G-4   ``resets_core`` and ``resets_domains`` pass in the grade's bench at
      ``+period_ns=0.833 +trc_period_ns=1.25``, in the sign-off command's bench runs on g02's
      configuration. Every core reset of ``resets_core`` and every trace reset of
      ``resets_domains`` is 33.32 ns long, and the others are 33.32 ns or longer.
===== ==========================================================================================

8. Release 1.4 and release 2.1
==============================

Releases 1.4 and 2.1 carry the fixes of the two cases below
(specification, section 19). Releases 1.0 to 1.3 and 2.0 carry the fault
of R4-1, and release 2.0 was checked with the limits of R4-2.

===== ============================================ ======== ============================================ ============================================
Case  Failing case                                 Severity Fix                                          Test or run
===== ============================================ ======== ============================================ ============================================
R4-1  The timeout scan refuses the end of a        serious  The scan refuses a quarantine end only for   ``timeout_phase``, chained in the
      quarantine while any timeout event is                 the visited tag's own timeout event, found   ``+test=timeout`` run (figure
      outstanding. A run of timeouts at                     in the quarantine register, in the ring's    ``timeout_phase_cycles``)
      ``TIMEOUT.divider = 1`` that meets a                  entries by their valid flags or in the three
      quarantine end loses scan cycles with only            lookup stages (commit 04e7fff).
      one or two events waiting, and at
      ``THREADS`` 4 each tag's second timeout
      drifts 4 to 44 cycles off its first one's
      512-cycle phase. DR-22's fix left this
      case.
R4-2  The Gray pointer check fixes its spread      minor    Both limits from ``CORE_CLK_PERIOD_PS``, as  ``make gray-check-bad``: two copies of the
      limit at 500 ps and ``read_gray``'s                   the functional SDC takes it (commit          report, one past each limit
      receiving period at 1000 ps, so the 1.2 GHz           8d44b53)
      grade is checked against 500 ps and -750 ps
      instead of 416.5 ps and -583 ps.
===== ============================================ ======== ============================================ ============================================

The runs gave the results below.

===== ==========================================================================================
Case  Result
===== ==========================================================================================
R4-1  ``timeout_phase`` gives a worst phase difference of 44 cycles on release 1.3's scan and 0
      on the fixed scan, also in the sign-off command's run on r22.
R4-2  On g03 the check fails both copies (spread 436.5 ps over 416.5 ps, lead -603.0 ps not above
      -583.0 ps), and the check of commit 0b80685 passes both. Release 2.0's g02, rebuilt at
      0b80685, passes the corrected limits (spread 37.5 ps, lead -164.0 ps at SS).
===== ==========================================================================================
