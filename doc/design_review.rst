Design review
=============

Rows 1 to 14 are the findings raised against the architecture of ``lre_array`` before any
design work, from the customer's requirements and the architecture alone. Rows 15 to 20 are
a second set, raised after the interface specification had been written. Row 17 stayed open
at the RTL freeze, and its fix came later as a change to the engine's pipeline. Row 21 was raised
against the event port stage and the per-engine range registers, from the requirements, the
plan, the specification and the change itself; its other cases (event order, loss and
duplication under every ``evt_ready`` pattern, counter timing, reset in mid-traffic, credits
and the per-engine copies) were worked through in simulation and found sound. Row 22 was
raised against the skid buffer's second copy of its entry flags, from the change itself.
Rows 23 to 25 come from the timing of the top's first routed layout (run top-route-2), and
row 26 from that of its second (run top-route-3), each with the change to the top's RTL that
answers it. Rows 27 and 28 were raised against the engine's RTL as proposed for freeze, and
each failing case was run as a directed test of the engine before the change. Row 29 comes
from the top's final layout (run top-route-5) and changes the top's architecture: the event
merge becomes a tree. Rows 30 to 32 were raised by a review of that change against the
requirements and the specification. Rows 33 to 38 were raised by a review of the one-packet
range change (the walk floor and the forwarding between stages), each with a case run on the
engine; they reopen row 17 as partly fixed. Row 39 comes from the timing of the top's global
routes (run top-grt-18), with the change to the decoder that answers it, and row 40 from the
random frames of the comparison that checks that change. Rows 41 to 43 are faults of the
engine seen at the block's ports on the design of commit d691256, each with a case that
failed before its change and passes after it; run engine-route-9 lays out and signs off the
engine with all three. Row 44 is a fault of the first of those changes, found against the
design specification's context table, with a case that failed on commit 1e123ae and passes on
the engine of run engine-route-11.
Each finding came with a concrete case worked through the design; the table gives the fix
that the design now carries, or the reason that none does. A bench run is named by its
``+test=`` argument, and a Murphi model by its file name without the extension.

.. list-table::
   :header-rows: 1
   :widths: 3 38 7 34 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Every space numbers its packets from 0, and the slot was the packet number's low five
       bits. A server's first flight (Initial 0, Handshake 0, 1-RTT 0) put three records in
       one slot, so two of them ended as lost, and an ACK in one space could match another
       space's record.
     - serious
     - The slot is (packet number + 8 x space) mod 32 and the record's tag holds the space.
       A SEND onto a slot still in flight is held at the port and counted in ``HELD``.
     - ``+test=spaces``; ``lre_messages``
   * - 2
     - A lossless flow's First ACK Range grows to every packet received (10^6 after a
       second), so one frame held its engine for 125,001 cycles. A range of 2^32 packets or
       more wrapped the 32-bit arithmetic to N = 0.
     - serious
     - The decoder checks the frame in 62 bits and clips every range and gap to the 32
       packet numbers ending at Largest Acknowledged before it cuts numbers to 32 bits.
     - ``+test=decoder``
   * - 3
     - Flight bits were cleared per range in S4. A truncated or malformed frame left its
       first ranges acknowledged with no event, and two copies of one frame a cycle apart
       both counted the same packets, doubling the bytes and the RTT sample.
     - serious
     - Acked and lost masks are kept per frame and committed at the last descriptor, or
       dropped when it is flagged bad. A later frame of the same connection sees only
       committed masks.
     - the repeat cases of ``+test=one_cycle_range``, ``+test=decoder``; ``lre_pipeline``
   * - 4
     - With two range credits and a round trip of three cycles or more, a four-range frame
       took 5 cycles at best (800 ranges per 1,000 cycles) and 6 with any extra cycle (667),
       below the specification's 750.
     - serious
     - Each engine has an 8-entry range buffer, the hub counts its credits, and
       ``WALK_WIDTH`` is checked against the figure.
     - ``+test=workload`` (``ranges_per_kcycle``)
   * - 5
     - A descriptor walks its gap too, so an ACK of 4 packets after a drop of 12 takes two
       steps, not ceil(4/8) = 1, and a multi-range frame was seen by the next range 11
       cycles after its first range.
     - serious
     - The gap walk stays, because a record newer than Largest Acknowledged shares a slot
       inside the window and only its tag tells them apart. N is defined as the packet
       numbers a descriptor covers, and the 8-cycle bound is stated for a frame of one
       one-step descriptor.
     - ``+test=one_cycle_range`` (spacings 1 to 8); ``lre_pipeline``
   * - 6
     - With packets 40, 41 and 42 sent, 41 dropped and an ACK of [42] and [40], only the
       time threshold can declare 41 lost. The timer walk skipped S5 to S7, so the window was
       never reduced, the loss time never rewritten, and the space was walked on every pass.
     - serious
     - A timer walk runs through S5 to S7 as a frame that acknowledges nothing, and its
       event carries the window.
     - ``+test=time_threshold``; ``lre_messages``
   * - 7
     - S3 applied the time threshold with the RTT from before the frame. With smoothed and
       latest RTT at 10 ms and a new sample of 20 ms, a packet sent 20.1 ms earlier was
       declared lost on an 11.25 ms delay, where RFC 9002 gives 22.5 ms.
     - serious
     - The RTT estimator runs first, and the time threshold for the two packets just below
       the largest is settled after it with the new RTT.
     - ``+test=time_threshold`` (rising sample); reference model loss sets
   * - 8
     - A time-domain reset restarted the count from 0. From a held value of 0xC000_0000,
       ``now`` jumped 6.87 s forward and every packet in flight became lost. From
       0x2000_0000 it froze for 3.4 s. The reset also changed 31 Gray bits at once.
     - serious
     - ``now`` is a core-domain accumulator of bounded differences. It stands still while
       the synchronized time reset is seen and takes a new base after it. The time count
       holds at zero for 4 cycles after its reset.
     - ``+test=reset_alone``, ``+test=reset_minimum``; four-state simulation (not built
       yet)
   * - 9
     - About 1,120 bits must cross the west engine column horizontally, against 786 to
       1,049 channel and band tracks at 60% use.
     - serious
     - The engine routes signals on M2 to M5 only and shows M6 as its straps alone, so the
       top runs its horizontal buses on M6 over the engines.
     - Track budget in the Design specification, section "Top floorplan"; global-route
       overflow of the first top run (not run yet)
   * - 10
     - Four 42 um banks in a side column need 168 um against a 146 um engine. A taller
       engine made the top 423 by 564 um, far from square.
     - serious
     - Three banks stand in each side column (126 um). The other two banks and the
       per-space and context memories stand in facing pairs along the south edge.
     - Floorplan check in CI; engine floorplan script
   * - 11
     - The context and per-space memories have one port. A commit write and the next
       frame's first read met in one cycle when ACK frames arrive 5.6 cycles apart, and the
       timer scan and connection opens add accesses.
     - minor
     - Fixed priority (commit write, open, first read of a frame, timer read), with one
       cycle of stall for the loser.
     - ``lre_pipeline``; ``+test=connections``
   * - 12
     - After a core reset the timer scan read per-space entries of connections never
       opened, which are unknown in four-state simulation and stale in silicon.
     - minor
     - The scan reads only connections whose open bit is set, and reset clears every open
       bit.
     - ``+test=reset_alone`` (access in the first cycle after reset); four-state simulation
       (not built yet)
   * - 13
     - A third of a 498 um edge is 166 um, but the middle slot began at 174 um, so the
       keep-out either overlapped the channel or did not start a third of the way in.
     - minor
     - The keep-out's west edge is placed a third of the way in, within 2 um, with 7% of the
       outline's area. The channel beside it narrows to what is left.
     - Floorplan check in CI
   * - 14
     - Long horizontal buses were put on M4, whose capacitance the kit update raises. A
       500 um M4 run then takes about 360 ps, not 250 ps.
     - minor
     - Long buses run on M6 and M7. A long M4 wire is budgeted at its delay after the
       update.
     - Flat timing of ``lre_array`` and ``lre_array_eco`` (not run yet)
   * - 15
     - A connection with 32 packets in flight, all lost and no ACK coming, can never send
       again. Every new packet number finds its slot in flight, so the SEND is held and the
       engine's sent port blocks for good.
     - serious
     - The sent port takes a RETIRE command that frees a slot without an event. The sender
       retires an occupied slot before a probe or any packet that needs it.
     - ``+test=connections``; ``lre_messages``
   * - 16
     - A sender that skips a packet number whose slot holds an older packet of the same
       space leaves that packet below every later window, so it is never acknowledged and
       never declared lost.
     - serious
     - Sender rule 2 of the interface specification: no packet is sent 32 or more above an
       older in-flight packet of its space, and only slots held by another space may be
       skipped.
     - Sender-rule assertion of the bench; ``lre_messages``
   * - 17
     - A one-packet range covers the whole 32-number window, because its gap reaches the
       bottom. It holds the engine for 4 cycles at ``WALK_WIDTH`` 8, not one, and a
       following range of the same connection sees the context about 11 cycles after the
       first one entered, not 8.
     - serious
     - Walk control ends the walk 2 below the stored largest acknowledged of the frame's
       space, since by sender rules 1 and 2 nothing further below is in flight, so a
       one-packet range takes one step. It takes that largest from eight copies of recently
       stored ones (``lre_walk_floor``), and a frame without a copy walks its whole window.
       A second frame of the connection may start three cycles after the first, while the
       first is in S4 (four when the first leaves a packet to the time threshold). S2 and
       S3 remove the flight bits that the first frame clears in S6 and S7 and take its
       recovery state, the S3 frame registers follow its commit, and S5 takes the commit
       of its cycle. The committed context is in the second frame's registers at the end of
       cycle 7 after the first was in the range port in cycle 0, or of cycle 8 when the
       second arrives in cycle 5 or 6 (Design specification, section "Context
       visibility"). Partly fixed: this holds only for a first frame of one step with
       nothing else in the engine. A one-packet range of a pair without a walk-floor copy
       still takes 4 cycles and is seen after 11, one in recovery takes 2 and is seen after
       9, and waits for banks, memory ports or event slots add their cycles (rows 33 and
       34). Open.
     - ``+test=one_cycle_range`` (run one-cycle-range): 333 one-packet frames per 1,000
       cycles against the decoder's 333 (115 before), and one-packet frames of one
       connection 1 to 8 cycles apart at the offered rate, or one in 3 cycles when offered
       faster; ``lre_pipeline`` (forwarding), ``lre_messages`` (walk floor); engine
       ``+test=context_bound`` and ``+test=walk_cost`` fail (run range-review)
   * - 18
     - The recovery start is a 32-bit time compared with 32-bit send times, so the
       comparison reverses 2^31 ticks (13.7 s) after a window reduction.
     - serious
     - A recovery period closes once its start is 2^30 ticks old. The engine checks the
       connections with a period open in idle cycles.
     - ``make test-engine``, an engine-level directed test that drives ``now`` across
       2^31 ticks (the top-level bench cannot advance time that far); it fails with the
       ageing removed
   * - 19
     - An older ACK frame that arrives after a newer one wrote "no loss time" over the
       newer frame's loss time, so a packet that only the timer can declare lost stayed in
       flight.
     - serious
     - A frame whose Largest Acknowledged is not above the stored one keeps the stored
       largest and loss time. A timer walk that finds no loss leaves the window unchanged.
     - ``+test=time_threshold``
   * - 20
     - The sent record as first laid out needed 73 bits, and a bank word has 64.
     - serious
     - The record keeps 32 time bits, 14 size bits, one flag, and a tag of the space and
       packet-number bits 19 to 5. A frame whose Largest Acknowledged is 2^19 or more from
       the stored one is bad.
     - ``+test=connections`` (1,500-byte size, flag); ``+test=decoder`` (far
       frame)
   * - 21
     - The event port stage and the eight range registers add 798 core flip-flops. The top's
       core domain then holds 5,380, and its two chains of 2,690 exceed the limit of 2,500,
       so scan stitching stops the clock-tree stage.
     - serious
     - A third core chain, 36: ``scan_in`` and ``scan_out`` are 37 bits wide.
     - scan stitching in the clock stage, which stops on a chain over 2,500; ``make
       scan-shift-top``
   * - 22
     - The skid buffer's ready now keeps its own, inverted copy of the two entry flags. If
       the copies ever differ, the ready admits a beat while both entries are full, and a
       sent record or an ACK beat is overwritten in the primary entry without a trace.
     - serious
     - Both copies follow the same next-state equations from the same inputs and reset
       values, so they stay equal by induction from the first reset. Simulation checks it:
       every skid buffer stops the run (``$fatal``) in any cycle after the first reset where
       a flag and its copy agree instead of being complements. A copy reset to the wrong
       value stops ``+test=backpressure`` at 176 ns.
     - every bench run (17 of 17 in ``signoff`` bench); ``+test=backpressure``
   * - 23
     - One synchronizer output drove the core reset of every unit of the top and the
       ``core_rst_n`` port of all eight engines across the 540 um by 514 um die. On the top's
       first routed layout (run top-route-2), after the clock tree,
       ``u_core_reset_sync.synced_reg`` to ``ack_ready_reg`` failed setup by 489 ps, and the
       sent ports' ``in_ready`` registers by 370 ps, with 1.37 ns of buffers on the way.
     - serious
     - ``lre_reset_fanout`` registers the synchronized reset after the test bypass, once for
       each region: the ACK side, each sent port, the event side, the timebase's core side,
       the ``STATUS`` bit and each engine. Its 20 registers carry the ``keep`` attribute,
       and the synthesized top holds all 20. Every core unit and engine sees the reset one
       cycle later, all in the same cycle. The minimum core reset stays 4 cycles, because
       the register delays the start and the end of the reset alike.
     - ``+test=reset_alone``, ``+test=reset_minimum`` (core reset reach of 5 cycles, test
       bypass case); four-state simulation of the top; the top's routed layout of run
       top-route-3, where no reset path is among the failing ones
   * - 24
     - The counters' read value was a 34-to-1 selection of the core-domain counters on an
       index decoded from the AXI slave's read address register, and the path from a
       counter through the selection to ``s_axi_rdata`` had one core period. It failed by
       278.6 ps on the top's first routed layout (run top-route-2).
     - serious
     - The AXI slave registers the counter index at the read address handshake, and the
       counters register the selected counter every core cycle, reset to 0 with the
       counters. The index to the read register and the read register to ``s_axi_rdata``
       each get one core period, and a read keeps its latency. A read returns the counter's
       value in the core cycle after the address handshake, one cycle earlier than before
       (Interface specification, section "Configuration and status registers").
     - counter reads in every bench run, each held between the counter's values at the
       two ends of the read; ``+test=backpressure`` (a clear in the same cycle as an
       update)
   * - 25
     - ``u_ack_port`` stands at the west pins and fed ``u_decoder`` in the hub directly.
       On the top's first routed layout (run top-route-2),
       ``u_ack_port.primary[66]_reg`` to ``u_decoder.u_splitter.end_before[16]_reg`` failed
       by 526.9 ps: about 330 ps of wire and 720 ps of splitter logic.
     - serious
     - A second 84-bit skid buffer, ``u_ack_beat``, registers the beat beside the decoder.
       It adds 173 core flip-flops and one cycle of ACK latency, and keeps one beat per
       cycle, because its ready comes from a register. The top's three core chains stay
       under 2,500 flip-flops.
     - ``+test=workload`` (``ranges_per_kcycle``), ``+test=decoder``,
       ``+test=backpressure``; scan stitching in the clock stage, which stops on a chain
       over 2,500
   * - 26
     - The merge's round robin read each engine's event output register directly. On the
       top's second routed layout (run top-route-3), the grant from ``u_engine5``'s event
       valid to ``u_merge.pointer[2]_reg`` failed setup by 360.0 ps, the worst of 618
       failing endpoints: a wire across the die and the eight-way round robin in one core
       period.
     - serious
     - A link register for each engine (``lre_link_register``, 125 bits, one entry) stands
       between the engine's event port and the merge, its ready from a register. The wire
       and the round robin each get a cycle. Each event arrives one cycle later, an engine
       hands over at most one event in three cycles, and the order of one engine's events
       is kept. A simulation check stops the run if a link is ever ready while full; a
       copy whose ready follows the present flag instead of the next one
       (``in_ready <= !full``) stops ``+test=backpressure`` at 2,255 ns. After the tree of
       the first build with the links, the merge's grant register to its pointer failed by
       264.3 ps with both registers side by side: the grant also drives the links and the
       125-bit event selection. The round robin now reads its own copy of the grant, held
       inverted; a simulation check stops the run if the copies differ, and a copy that
       follows the grant uninverted stops ``+test=backpressure`` at 178 ns.
     - every bench run, the events of every engine checked in order against the model;
       ``+test=backpressure``; ``+test=workload`` (``ranges_per_kcycle``)
   * - 27
     - A timer probe of a connection held every sent-port command of that connection for its
       4 cycles, whether or not it found a loss time due, and a connection with a loss time
       in each space had three probes in a row. Commands at one every other cycle on such a
       connection, with no frame or walk of it in progress, waited 63 cycles at the port in
       600 commands (longest 8), against none on a connection without loss times.
     - minor
     - A SEND or RETIRE waits from the cycle in which the probe starts a walk, because
       neither changes what a probe reads. An OPEN still waits for every probe of its
       connection. A timer walk's first step waits for a command of its connection in the
       apply stage, so the walk reads the flight map after it (Interface specification,
       sections "Sent port" and "Where requests meet").
     - engine ``+test=probe_wait``
   * - 28
     - A timer probe waited for any command in the sent port's apply stage, although only an
       OPEN takes the context port, and a walk step waited for the ring bank of each SEND. An
       unbroken stream of 1,984 SEND, RETIRE or OPEN commands on other connections held
       connection 1's timer for the whole stream: its TIMER event came 1,959 cycles after
       its loss time, against 21 cycles with the port idle. A packet that only the time
       threshold can declare lost was declared late, or never while the commands went on.
     - serious
     - A probe waits only for an OPEN. While a frame or walk is in progress a SEND never
       follows another SEND, and an OPEN never follows another OPEN, so the walk and the
       probes get the banks and the context port at least every other cycle. The TIMER
       event of a due space is bounded at 1,000 cycles after its loss time (Interface
       specification, section "Timer").
     - engine ``+test=command_stream``
   * - 29
     - On the top's final layout (run top-route-5), all eight event links (8 x 125 wires)
       converged on the merge's one round robin in the hub below the keep-out. The router
       left 3,841 of its 10,066 violations in the hub, and the merge's grant register to its
       125-bit selection of the arriving event (``gen_event_link.out_ready`` to
       ``merged_data`` and the spares) failed setup by 227.9 ps through it.
     - serious
     - The merge is a tree of registered stages. Four pair stages
       (``u_merge.gen_pair[0..3].u_pair``) each take turns between two neighbouring engines
       (0 and 2, 1 and 4, 3 and 7, 5 and 6), add the engine number and hold one output
       register, and are placed at the channel crossings around ``u_engine3``. The last
       stage (``u_merge.u_final``), beside the event pins, takes turns between the pairs
       with an output register and two spares. Every stage keeps a registered grant with its
       own inverted copy, and selects between two or four inputs instead of eight. The merge
       still passes one event per cycle, and each engine one in eight when all are loaded.
       At most 15 events of other engines leave ahead of an event once its engine has handed
       it over, and an event leaves one cycle later than before. The top gains 523
       flip-flops, and its core chains hold about 2,392 each. Spares in the pair stages
       would have taken them over 2,500.
     - ``+test=backpressure`` (every engine loaded behind a held event port, then
       released: each engine's order, at most 15 events of others ahead of an event and 7
       at full load); every bench run, the events of every engine checked in order against
       the model; the layout is still to be routed with the tree
   * - 30
     - The flat netlist names a register after the net it drives, so each pair stage's grant
       is ``gen_event_link[k].u_event_link.out_ready_reg`` and the last stage's grants are
       ``u_merge.gen_pair[p].u_pair.out_ready_reg``. Fenced by name prefix, the grants stood
       at the far end of their wires: the last stage's grant for pair 3 at the south-west
       crossing, 520 um from the 128-bit select and the clock-gate enables that it drives.
       ``merged_valid_reg`` and ``merged_data[*]_reg`` were not fenced at all.
     - serious
     - The placement fences each link's grant and full flag with its pair stage, and the
       last stage's grants and output registers with the last stage, and stops when a
       stage's register is missing.
     - placement log of the next top build (``link regions`` lines); run top-clock-1
   * - 31
     - Between the stages a pair's valid crosses its wire into the last stage's round robin,
       and the last stage's grant crosses it back into the pair's round robin, each in one
       cycle. With the last stage at the event pins the south-west pair was 520 um away;
       about 170 um of wire into the single merge's round robin had failed by 326.6 ps
       (run top-route-4).
     - serious
     - The last stage stands in the channel between the two east crossings, at most about
       260 um from a pair stage, and its output registers reach the event port over a
       register-to-register wire. Registering the valid and grant at both ends would cut
       the wire out of the round robins, at the cost of a pair's throughput, and is not
       built; the placed and routed top decides.
     - open until the top with the tree is routed
   * - 32
     - The one-in-eight share at full load was stated only for the release after a stall.
       With seven engines loaded and the eighth joining later, the first eight events after
       it joined held engine 5 twice and engine 6 not at all.
     - minor
     - The Interface specification counts the share from the cycle in which the last
       engine's first event waits, after the events already granted (at most nine).
     - review simulation of the merge; the Interface specification, section "Events"
   * - 33
     - The 8-cycle bound fails when other work holds a bank or a memory port early. A SEND
       of another connection applied in the first frame's first-step cycle holds that step
       a cycle, the first frame commits in cycle 8, and the second frame sees the state 9
       cycles after the first entered. Two one-packet frames of other connections just
       ahead of the pair hold the second frame's first step with their commits until cycle
       7, and it reads the state after 9 cycles (10 to its frame registers). The
       specification said that a new frame waits only for a frame of its own connection or
       an event slot.
     - serious
     - The Interface specification lists every wait in its section "Throughput", and the
       Design specification states the bound with its conditions and the figures of these
       cases. The RTL is unchanged: a first step that went ahead of SEND writes and commits,
       or a second memory port, changes the pipeline and needs a review of its own. The
       miss stands in ``signoff/pending`` (``context_bound``).
     - engine ``+test=context_bound`` (``make test-context-bound``), fails: 7 of 11 cases
       within 8 cycles (run range-review)
   * - 34
     - ceil(N / 8) cycles and the bound hold only for some ranges. With nine connection and
       space pairs storing in turn, no pair keeps its walk-floor copy, every one-packet
       range walks the whole window in 4 steps, and a second frame sees the first after 11
       cycles. A frame in recovery takes an empty step first (2 cycles, seen after 9). A
       range of 8 new packets walks down to 2 below the copy, 11 numbers in 2 steps.
     - serious
     - The specifications state the conditions (a copy, out of recovery, the top at most
       8 x ceil(N / 8) - 3 above the copy, no wait) and the cost outside them. The RTL is
       unchanged, for the reason of row 33, and a copy for every connection was dropped for
       its size (run one-cycle-range). Open in ``signoff/pending``.
     - engine ``+test=walk_cost`` (``make test-context-bound``), fails (run range-review)
   * - 35
     - The walk floor's copies are replaced in the order in which pairs first stored one,
       and a pair that stores again keeps its place. The specification said "the last eight
       pairs": pairs 0 to 7 store, pair 0 stores again, pair 8 stores, and pair 0 has lost
       its copy after only one other pair stored since its last commit.
     - minor
     - The specifications state the order as built. Replacement by recency would cost an
       age order over the eight copies and gains nothing with nine pairs in turn.
     - engine ``+test=floor_order``: pair 1 walks 1 cycle, pair 0 4 cycles
   * - 36
     - After a peer acknowledges a packet never sent, the stored largest lies above every
       packet in flight. The specification said only that packets more than 31 below it
       are not examined, but every packet 3 or more below it outside the first step of a
       descriptor is passed over, packets sent later included: 14, 16 and 17 stay in flight
       for good in the review's case.
     - minor
     - The Interface specification, section "Walk floor", states the consequence. Such an
       acknowledgement is a protocol violation of the peer (RFC 9000, section 13.1), and
       the scheduler can retire the packets.
     - engine ``+test=unsent``: 18 to 25 acknowledged, 16 and 17 not, no TIMER event
   * - 37
     - A timer walk counted the numbers below its largest as if the space ended at 0, but
       packet numbers wrap at 2^32. With a stored largest of 1 it did not reach 2^32 - 1,
       the TIMER event's lost mask was 0x2 where 0x6 was due, and 2^32 - 1 stayed in flight
       with no loss time. With 0 it lost neither packet.
     - minor
     - A timer walk counts a whole window below every largest (``lre_walk``). The tag check
       passes over slots that were never sent.
     - engine ``+test=wrap``, which failed before the change and passes after it (run
       range-review)
   * - 38
     - The bound and the throughput section named neither event back-pressure, which holds a
       first step while all four event slots wait, nor an OPEN that holds the context port.
       With four events held for 4 cycles the second frame sees the state after 12 cycles,
       and an OPEN applied in the first step's cycle gives 9.
     - minor
     - Both are listed among the waits of the Interface specification, section
       "Throughput", and in the Design specification's table of cases.
     - engine ``+test=context_bound`` (the OPEN and event-slot cases)
   * - 39
     - The classifier decoded each field from its raw bytes and, in the same cycle, tested
       62-bit values for zero, counted the group's pair fields, selected among 63-bit
       subtractions of the pair count and added the clipped steps. On the top's global
       routes (run top-grt-18, SS), ``u_decoder.field_bytes[7]_reg`` to
       ``u_decoder.u_classifier.pairs_left[57]_reg`` took 1,317 ps through 33 cells
       against the 1,204.7 ps period and missed setup by 243.6 ps, and the path into
       ``u_decoder.step_prefix`` missed by 272.3 ps before repair.
     - serious
     - The splitter registers the decoded fields with their zero tests and clipped steps
       and the group's field counts. The classifier keeps the pair count as a low part, a
       high part that takes a borrow one 12-bit part a cycle, and a thermometer against 0
       to 3, and selects every next value one-hot among values formed from registers
       (Design specification, section "Decoder pipeline"). Latency and outputs at the
       decoder's ports are unchanged. The classifier's longest path in the synthesized top
       at SS with ideal clocks fell from 852.5 to 540.6 ps.
     - ``make test-decoder-equivalence`` (the decoder against its RTL of commit 56f54a2,
       every output in every cycle), the top bench, mutants and coverage (run
       decoder-depth); the top's layout with the change is not yet run
   * - 40
     - A last beat with ``ack_keep`` = 0xC0 keeps bytes but not byte 0. The splitter takes
       it as no byte, so no frame end enters the queue and the frame's information entry is
       never read. The next frame's bytes join the unfinished one, each later frame is
       decoded with the connection and space of the frame before it, and after two such
       beats ``ack_ready`` stays low until a reset. The Interface specification makes the frame
       bad and gives it a last descriptor with ``good`` = 0.
     - serious
     - The splitter counts a last beat that does not keep byte 0 as one byte, its byte 0, as
       it already did for a last beat that keeps no byte, so the beat carries the frame end
       and the frame is bad. The Interface specification, section "ACK stream", states this
       count. The decoder of commit 56f54a2 keeps the fault, so the decoder comparison keeps
       byte 0 on every last beat that keeps a byte.
     - top bench ``+test=decoder``, whose keep cases (alone ``+test=keep``) send two such
       beats, each followed by a frame of another engine and space, then every keep value on
       the last of two beats and on a frame of one beat. They failed before the change and
       pass after it (run keep-frame-end).
   * - 41
     - Connection A's peer acknowledges packet 5 in a one-beat frame every 1 to 8 cycles
       while a SEND of A, then SENDs of B, wait at engine k's sent port. The check stage
       held A's command while any frame of A was in flight, walk control kept starting new
       frames of A, and the first steps of other connections' frames took the flight-map read
       port in every cycle. No command was applied until the frames stopped (up to 3,035
       cycles); B's first ACK found no records and stored 25 as its largest, so B's packets
       10 to 18 were never reported.
     - serious
     - Once a command has waited at the head, walk control starts no new frame and the
       scan no probe of its connection, and a first step of another connection gives the
       flight-map read port to the command for a cycle. The Interface specification, sections
       "Sent port" and "Where requests meet", bounds the wait and states when a frame is
       sure to see a SEND. Throughput and the one-connection rate are unchanged.
     - engine long-time runs ``own_frames``, ``other_frames`` and ``port_stress``, and the
       bound's assertion in the engine's simulation; they run at both engine sign-off
       levels and in ``make test-engine-ports``
   * - 42
     - SENDs of packet 100 (ack-eliciting) and 101 (not) are acknowledged together 20
       ticks later. The engine took an RTT sample only when the largest acknowledged was
       itself ack-eliciting, so ``smoothed_rtt`` stayed at 200 ticks and a later frame
       declared nothing lost where RFC 9002, section 5.1, samples and declares 102 and 103
       lost.
     - moderate
     - The sample is taken when the largest is newly acknowledged and any packet that the
       frame newly acknowledges, in any step, is ack-eliciting; the flag is gathered over the
       frame's steps. The Interface specification, section "Loss recovery", step 2, states
       the RFC's condition.
     - engine long-time run ``rtt_sample``, at both engine sign-off levels and in ``make
       test-engine-ports``
   * - 43
     - A timer walk of a pair without a walk-floor copy took the place of the oldest of
       eight copies, so that pair's next frame walked its whole window: acked mask 0x3ff
       where the specification's own example gives 0xff, and 4 cycles a range where 1 would
       do.
     - moderate
     - Only a commit that stores a new largest writes a walk-floor copy (Interface
       specification, section "Walk floor").
     - engine long-time runs ``timer_floor`` and ``floor_order`` (with a timer walk), at
       both engine sign-off levels
   * - 44
     - A SEND of connection B is applied in the cycle of A's first step, which waits for the
       SEND's bank, and a RETIRE of B or an OPEN of C is right behind it. The command behind
       was refused the flight-map read port by the waiting step, took its turn in the next
       cycle and held the step, and an OPEN then held it once more in the apply stage. A's
       one-packet frame committed in cycle 9 or 10 where the design specification's context
       table gives 8.
     - moderate
     - Only a SEND waits for the read port, which a RETIRE or an OPEN never reads. A first
       step that has just waited a cycle for nothing but a command of another connection is
       not held by the next one: a SEND's turn passes, and an OPEN, or a SEND whose bank the
       step needs, waits a cycle in the apply stage (Interface specification, sections
       "Throughput" and "Where requests meet").
     - engine long-time run ``behind_send``, at both engine sign-off levels and in ``make
       test-engine-ports``
