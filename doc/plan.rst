Design specification
====================

``lre_array`` is the QUIC loss-recovery engine array of the load-test appliance, built on
ASAP7 for ``core_clk`` at 830.08 MHz. It holds eight copies of one hardened partition,
``lre_engine``, one for each 100 GbE test port, and a small amount of shared logic. Each
engine keeps a ring of 2,048 sent-packet records for 64 connections, walks the records
against the ACK ranges that the top steers to it, declares losses by the packet and time
thresholds of RFC 9002, and updates each connection's RTT estimate and NewReno window. The
top decodes ACK frames, steers their ranges to the engines, merges the engines' events, holds
configuration and counters behind AXI4-Lite, and brings the timebase in from ``time_clk``.

This document gives the structure, pipeline, clocking, floorplans, power, timing budgets,
test and verification of both levels. What you see at the ports and registers is in the
Interface specification, which this document does not repeat, and what you need to place the
block on a die is in the Integration notes.

Architecture
------------

The top level ``lre_array`` places the engines ``u_engine0`` to ``u_engine7`` and these
units of its own.

.. list-table:: Units of ``lre_array``
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Instance
     - Job
   * - ``lre_skid_buffer``
     - ``u_ack_port``, ``u_ack_beat``, ``u_sent_port``
     - registered ACK and sent-record ports, with ready taken from a register; the ready
       keeps its own copy of the two entry flags, so that it stands at the input port while
       the entries, their clock gates and the flags that drive them stand at the consumer.
       ``u_ack_beat`` registers the ACK beat a second time beside the decoder, one cycle
       more of latency at full throughput
   * - ``lre_ack_decoder``
     - ``u_decoder``
     - parses ACK and ACK_ECN frames (``lre_field_splitter``, ``lre_field_classifier``,
       ``lre_range_builder``), checks them in 62 bits, clips them to the 32-number window
       and sends at most one range descriptor per cycle
   * - ``lre_range_steer``
     - ``u_steer``
     - one descriptor register for each engine, loaded only with that engine's
       descriptors, and one credit counter per engine that starts at 8
   * - ``lre_link_register``
     - ``gen_event_link[k].u_event_link``
     - one event register per engine ahead of the merge, one entry, its ready from a
       register
   * - ``lre_event_merge``
     - ``u_merge``
     - the event merge, a tree of registered stages over the eight links (section "Event
       merge")
   * - ``lre_event_pair``
     - ``u_merge.gen_pair[0..3].u_pair``
     - round robin over the links of two neighbouring engines, engine number added, one
       output register
   * - ``lre_event_final``
     - ``u_merge.u_final``
     - round robin over the four pair stages, an output register with two spares
   * - ``lre_output_stage``
     - ``u_event_port``
     - registered event port of two entries, with ready towards the merge taken from a
       register
   * - ``lre_counters``
     - ``u_counters``
     - ``FRAMES``, ``BAD_FRAMES`` and the per-engine ``ACKED``, ``LOST``, ``HELD`` and
       ``DROPPED`` counters, in the core domain
   * - ``lre_axi_regs``
     - ``u_registers``
     - AXI4-Lite slave and configuration registers, in the ``cfg_clk`` domain
   * - ``lre_timebase``
     - ``u_timebase``
     - 32-bit time count and its Gray code in the ``time_clk`` domain, and ``now`` in the
       core domain
   * - ``lre_reset_sync``
     - ``u_core_reset_sync``, ``u_cfg_reset_sync``, ``u_time_reset_sync``
     - one reset synchronizer for each clock
   * - ``lre_reset_fanout``
     - ``u_core_reset_fanout``
     - one register of the synchronized core reset for each region of the die: the ACK side
       (``u_ack_port``, ``u_ack_beat``, ``u_decoder``, ``u_steer``), each sent port, the
       event side (``u_merge``, ``u_event_port``, ``u_counters``), the core side of
       ``u_timebase``, the ``STATUS`` bit and each engine; 20 in all, kept apart in synthesis

.. list-table:: Units of ``lre_engine``
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Instance
     - Job
   * - ``lre_range_buffer``
     - ``u_range_buffer``
     - registered range port and the 8-entry descriptor buffer (stage P)
   * - ``lre_walk``
     - ``u_walk``
     - walk control (S1): takes descriptors, forms the steps of ``WALK_WIDTH`` packet numbers
       down to the walk floor and the bank addresses, starts timer walks
   * - ``lre_walk_floor``
     - ``u_walk_floor``
     - eight copies of a stored largest acknowledged (connection, space and its low 22
       bits) and the walk floor of the head descriptor's window
   * - ``lre_lane_setup``
     - ``u_lane_setup``
     - S2: lane positions, expected tags and the connection's flight-map row
   * - ``lre_compare_row``
     - ``u_compare_row``
     - S3: compares the eight bank words with their lanes, loads the frame's context and
       per-space state on its first step and keeps them up with the commits of its
       connection
   * - ``lre_step_accumulate``
     - ``u_step_accumulate``
     - S4: byte sum, the frame's pending acked and lost masks, RTT sample
   * - ``lre_frame_update``
     - ``u_frame_update``
     - S5 to S7: RTT estimator, time threshold, NewReno, commit and event
   * - ``lre_event_queue``
     - ``u_event_queue``
     - four event slots and the registered event port
   * - ``lre_sent_port``
     - ``u_sent_port``
     - registered sent port with two entries, slot check and apply stage
   * - ``lre_timer_scan``
     - ``u_timer_scan``
     - loss-time and recovery-age scan of open connections in idle cycles
   * - ``lre_flight_map``
     - ``u_flight_map``
     - in-flight bits of the 2,048 records, one clock-gated row of 32 per connection
   * - ``lre_ring``
     - ``u_ring``
     - the eight ring banks ``u_ring.gen_bank[0..7].u_bank``
   * - ``lre_sram_256x64``, ``lre_sram_64x256``
     - ``u_space_memory``, ``u_context_memory``
     - per-space memory and connection context memory

Every memory sits behind a wrapper (``lre_sram_256x64`` around ``fakeram_256x64``,
``lre_sram_64x256`` around ``fakeram7_64x256``), every clock gate behind ``lre_clock_gate``,
and every synchronizer behind ``lre_sync`` or ``lre_reset_sync``.

Decoder pipeline
----------------

The decoder takes a beat from ``u_ack_beat`` into its byte queue and works on up to three
variable-length fields a cycle (a group) in three registered stages.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work and registers
   * - Splitter
     - ``lre_field_splitter`` keeps a queue of 16 bytes with a frame-end flag per byte and
       takes up to three whole fields from its head, never past a frame end. It decodes
       each field and registers, per field, the valid flag, length code, value (62 bits),
       whether the value is 0 and whether it is below 16, the step that the field adds to
       the window (its value clipped at 32, plus 2 for a Gap, 0 for a header field), the
       final flag, kind, rank and odd flag. Per group it registers whether a count field was
       taken and whether it is field 0, how many ACK Range and ECN fields were taken (a
       thermometer), the kind of the frame's final field, the truncation and keep errors,
       and the connection and space.
   * - Classifier
     - ``lre_field_classifier`` gives each field its role against the frame's parse state,
       checks the order and the frame's end, adds the steps of the group as prefix sums,
       scales ACK Delay and registers the group's step (roles, prefix sums, values of the
       fields with a role, Gap count, Largest Acknowledged, ACK Delay, error flags). Its
       parse state is the number of pair fields left and the ECN fields left.
   * - Builder
     - ``lre_range_builder`` places the field boundaries in the window below Largest
       Acknowledged, forms at most two ranges per group into its emission registers and
       keeps a queue of four descriptors. Its registered ``hold`` stops all three stages
       while the queue has three entries or more.

The number of pair fields left is held as 32 x ``pairs_high`` + ``pairs_low`` -
``pairs_owed``, with ``pairs_above`` a thermometer of it against 0 to 3, so that a group's
roles need no wide comparison. A group subtracts its pairs from ``pairs_low`` alone. A borrow
out of ``pairs_low`` is taken from the 58-bit ``pairs_high`` one 12-bit part a cycle over the
next five cycles, and its zero flag follows a cycle later. ``pairs_low`` restarts at 28 or
more after a borrow and falls by at most 3 a group, so the high part is settled at least two
cycles before a group can depend on it. A count field loads twice its value, and
``pairs_owed`` holds the one pair field that may follow the count in its own group.

The decode, zero tests and clipping stand ahead of the splitter's output registers, and
every next value of the parse state is chosen one-hot among values formed from registers.
The classifier's longest path in the synthesized top at SS with ideal clocks is 540.6 ps,
against 852.5 ps when it decoded the fields itself (run decoder-depth).

Engine pipeline
---------------

A descriptor that enters the range port at clock edge 1 moves through the stages below, one
cycle each. Stage Sk works in cycle k + 1.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - P
     - 1
     - The port register holds the descriptor. With the buffer empty it is the head at once,
       otherwise it joins the 8-entry buffer. Walk control takes the head into its
       descriptor registers, and on a frame's first descriptor the floor from
       ``u_walk_floor``.
   * - S1
     - 2
     - Walk control sends one step: the next ``WALK_WIDTH`` packet numbers of the
       descriptor's span, from the top down. The step that reaches the floor is the
       descriptor's last. It forms the eight bank addresses, which are registered at the
       memory pins, and reads the connection's flight-map row. The first step of a frame
       also addresses the context and per-space memories.
   * - S2
     - 3
     - The memories read. Lane setup registers, per bank, the lane's position, the expected
       tag, the flight-map slot, the in-flight bit less the bits that a commit of the step's
       connection clears in this cycle, and whether the lane lies in the range or in its
       gap.
   * - S3
     - 4
     - Compare row, straight from the memory outputs: a lane is present when its in-flight
       bit is set, an older frame of its connection in S6 or S7 does not clear it, and the
       record's tag matches. A present lane in the range is acknowledged, a present lane in
       the gap at least 3 below the largest is lost. When that older frame opens a recovery
       period, no lane counts as sent after the recovery start. The first step loads the
       frame's context, per-space state and ``now``, or the commit of its connection in
       this cycle, and the frame registers take every later commit of the connection.
   * - S4
     - 5
     - Byte sum of the acknowledged sizes (an adder tree of eight 14-bit sizes), the
       frame's pending acked and lost masks, the RTT sample when the largest is acknowledged
       and any step of the frame acknowledges an ack-eliciting packet (a flag kept over the
       steps), and the send times of the two packets just below the largest.
       The frame's last step passes a frame summary on, with the frame registers or the
       commit of its connection in this cycle.
   * - S5
     - 6
     - RTT estimator, window growth, and the frame's Largest Acknowledged against the stored
       one.
   * - S6
     - 7
     - Loss delay from the new RTT, the window after a reduction, and the flight-map slots of
       the masks.
   * - S7
     - 8
     - Time threshold of the two packets below the largest, the window reduction, new loss
       time. Commit clears the flight bits, writes the context and per-space memories and
       the flags, and puts one event in the event queue. A frame flagged bad commits
       nothing and gives an ERROR event.

A timer walk enters at S1 with the stored largest acknowledged and acknowledges nothing, so
it passes S5 to S7 like a frame. Its floor is 2 below its largest, so it takes one step.

Tables
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Table
     - Size
     - Held in
   * - Flight map
     - 64 x 32 bits
     - flip-flops, one gated row per connection; set by SEND, cleared by a commit, RETIRE
       or OPEN
   * - Open bits
     - 64
     - flip-flops, cleared by reset, set by OPEN
   * - Largest stored
     - 64 x 3
     - flip-flops, whether a space has a largest acknowledged
   * - Loss armed
     - 64 x 3
     - flip-flops, whether a space has a loss time
   * - Recovery open
     - 64
     - flip-flops, whether a recovery period is open
   * - Pending masks
     - 2 x 32 bits
     - S4 registers of the frame in progress, with its byte sum and RTT sample
   * - Frame state
     - 213 + 64 bits
     - S3 registers, the context and per-space row read by the frame's first step, then
       each commit of its connection
   * - Walk floor
     - 8 x 31 bits
     - flip-flops, connection, space and largest acknowledged bits 21:0 of eight pairs that
       stored one, rewritten in place by their pair, replaced in the order in which the pairs
       got their copies, dropped by an OPEN of their connection
   * - Update stages
     - S5, S6, S7
     - gated registers of the frame summary, the context and the new state
   * - Event queue
     - 4 x 125 bits
     - flip-flops behind the event port

Memory ports and stalls
~~~~~~~~~~~~~~~~~~~~~~~

Every memory has one port. A ring bank serves a SEND write or a walk read in a cycle. The
context and per-space memories serve, in this order: the commit write, the initialization of
an OPEN (context only), the first read of a frame, and a timer probe. The loser waits a
cycle. The one exception keeps a first step from waiting two cycles in a row for commands of
other connections, as the last paragraph of this section describes.

.. list-table:: Stalls
   :header-rows: 1
   :widths: 40 60

   * - A step or command waits
     - While
   * - A walk step
     - the SEND in the apply stage writes one of the step's banks
   * - The first step of a frame or timer walk
     - a frame of its connection is in S2 or S3, or in S4 with a packet 1 or 2 below its
       largest left to the time threshold; a command of its connection is in the sent port's
       apply stage; the context or per-space port is taken by a commit (a frame in S6) or an
       OPEN; all four event slots are spoken for; or a SEND that lost the flight-map read
       port to a first step in the cycle before takes it
   * - The first descriptor of a frame
     - a command of its connection waits at the sent port's head or is in its apply stage,
       or a timer probe is in progress
   * - A sent-port command
     - a frame or walk of its connection is between walk control and commit (a timer walk
       from the probe's result), or a commit updates the flight map in this cycle
   * - A command in the apply stage, in addition
     - an OPEN while a commit is in S6; an OPEN, or a SEND whose bank a first step needs,
       for one cycle when that step has just waited a cycle for nothing but a command of
       another connection
   * - An OPEN, in addition
     - a timer probe of its connection is in progress, or an OPEN is in the apply stage
   * - A SEND, in addition
     - a frame's first step takes the flight-map read port; its slot is in flight (held at
       the port and counted once); or a SEND is in the apply stage while a frame or walk is
       in progress
   * - A timer probe
     - walk control is busy or the range buffer is not empty, a commit or an OPEN takes the
       memory port, a frame of its connection is in S2 to S7, or a command of its connection
       waits at the sent port's head

The event queue has four slots and a frame takes its slot at its first step, so a commit
never waits for ``evt_ready``.

Two registered flags of the sent port keep frames from holding its commands for good. The
first marks a head command that has waited, a held SEND excepted. While it is set, walk
control takes no first descriptor and the scan issues no probe of that command's
connection, so the command waits only for the frames and walks that had already started.
The second (``check_turn``) marks a SEND that lost the flight-map read port to a first step
while nothing else held it. In the next cycle the first step waits and the SEND reads the
port. A held SEND sets neither flag until a commit of its connection, which may have freed
its slot. The wait at the head that results is bounded in the Interface specification,
section "Sent port". Only a SEND reads its row of the flight map, so a RETIRE or an OPEN
never waits for the read port.

A registered flag of walk control (``first_waited``) keeps commands from holding a first step
twice in a row. It marks a pending first step that waited the cycle before for nothing but a
command of another connection: the bank that an applied SEND writes, the context port that an
applied OPEN writes, or a SEND's turn at the read port. A frame of its own connection, a commit
on the memory ports or a missing event slot clears it. While it is set, a SEND's turn does not
hold the step, and an OPEN, or a SEND whose bank the step needs, waits a cycle in the apply
stage (``command_yield``) while the step goes. A command that the apply stage holds for a commit
has taken nothing, so an OPEN that waits for the commits ahead of it still holds the first
steps until it is applied.

Context visibility
~~~~~~~~~~~~~~~~~~

The customer's bound is that a second range of a connection sees the context updated by a
first one-cycle range at most 8 cycles after the first entered the registered range port,
memory read included. Counting the cycle in which the first range is in P as cycle 0, it is
in S7 in cycle 7, and its commit is final at the end of that cycle, 8 cycles after it
entered. A second frame that is in P by cycle 4 holds the committed state from that same
edge on; one that arrives in cycle 5 or 6 reads it from the memory a cycle later.

The second frame's first step waits only while the first frame is in S2 or S3, so it can go
while the first frame is in S4, three cycles behind it. Its compare in S3 then meets the first
frame in S6 or S7, when every flight bit that frame clears is known, apart from the packets 1
and 2 below its largest, which S7 settles by the time threshold. A first frame with such a
packet therefore holds the second frame's first step for its S4 as well. The first frame's
results reach the second frame on four paths:

- S3 removes from the in-flight bits of a step of the same connection the bits that a frame
  in S6 clears (its acked and lost masks) and the bits that the S7 commit clears, and counts
  no lane as sent after the recovery start when either frame opens a recovery period.
- S2 removes the bits that the S7 commit clears, and walk control keeps the frame's row up
  with the commits of its connection, for the steps that reach S3 after the commit.
- The frame registers of S3 take each commit of their frame's connection, and a first step
  that reaches S3 in the cycle of such a commit loads the commit in place of its memory read,
  which left the memory before the write.
- The last step of a frame passes the commit of its connection in that cycle to S5, in place
  of the frame registers.

A frame in S6 holds the context and per-space ports for its commit, so a first step that
would go then goes a cycle later, beside the commit, and reads the written rows. In that cycle
S1 takes the flight-map row with the commit's cleared bits removed, and treats the connection
as in recovery when the commit opens a recovery period.

.. list-table:: Second frame of one connection after a one-step frame in P in cycle 0
   :header-rows: 1

   * - Second frame in P in cycle
     - Its first step issues in cycle
     - Committed state in its registers at the end of cycle
     - Path
   * - 1 to 4
     - 4 or 5 (5 when the first frame leaves a packet to the time threshold)
     - 7
     - commit into the frame registers, or into S5
   * - 5 or 6
     - 7
     - 8
     - memory read beside the commit
   * - 7
     - 8
     - 9
     - memory read
   * - 8
     - 9
     - 10
     - memory read

From cycle 7 on, the second frame waits for nothing, and its own port-to-read latency sets
the figure. A memory read counts as done at the end of the cycle after the first step, when
the row stands at the memory's output. The first-step cycles follow from the stalls above,
and the top bench's ``+test=one_cycle_range`` shows them in the spacing of the two frames' events (3, 3, 3, 4, 6,
6, 7 and 8 cycles for frames 1 to 8 cycles apart, run one-cycle-range).

Later descriptors of one frame see the earlier ones through the pending masks.

These figures hold only when the first frame takes its first step in cycle 1 and walks one
step, and when nothing but the first frame holds the second frame's first step. The first
frame walks one step when its pair has a walk-floor copy, its connection is not in recovery,
and its range ends at most 5 above the copy (see "Cycle costs"). Each cycle that its first
step waits, for a bank that a SEND writes, for a commit or OPEN on the memory ports or for an
event slot, and each further step of its walk, makes its commit and the second frame's view
one cycle later. The second frame's first step waits in the same way, and then reads the
state from the memory. The engine bench's ``+test=context_bound`` and ``+test=walk_cost``
measure the cases below from the event port (run range-review), and ``+test=behind_send``
the row of commands behind a SEND, over leads of 0 to 6 cycles (run engine-faults-2). The
customer's bound of 8 cycles is missed in each case but the first, and the miss is open.

.. list-table:: Committed state of a one-packet frame in a second frame of its connection,
   both entering back to back, the first in P in cycle 0
   :header-rows: 1

   * - Other work
     - First frame commits in cycle
     - State seen, cycles after the first entered
   * - none
     - 7
     - 8
   * - a SEND of another connection applied in cycle 1
     - 8
     - 9
   * - a SEND of another connection applied in cycle 1, with a SEND, a RETIRE or an OPEN of
       another connection right behind it
     - 8
     - 9
   * - an OPEN of another connection applied in cycle 1
     - 8
     - 9
   * - one-packet frames of two other connections just ahead
     - 7
     - 9, the second frame's first step held by three commits until cycle 7
   * - four events waiting at the port, ``evt_ready`` low until cycle 4
     - 11
     - 12
   * - no walk-floor copy of the pair (four steps)
     - 10
     - 11
   * - connection in recovery (two steps)
     - 8
     - 9

Cycle costs
~~~~~~~~~~~

Walk control ends a frame's walk at the step that reaches the walk floor, 2 below the stored
largest acknowledged of the frame's space (Interface specification, section "Walk floor"). By
sender rules 1 and 2 no packet further below can be in flight once a frame with that largest
has committed, so nothing that the walk skips could be acknowledged or lost. The floor comes
from ``u_walk_floor``, which keeps eight copies of stored largest values, each with its
connection and space. A commit that stores a new largest (``commit_new_largest``) rewrites its
pair's copy in place, or else replaces the copy that was first given to a pair among the
eight, so the order of replacement is the order of first storing and not of recent use. A
timer walk's commit writes the per-space entry with the largest unchanged, so it writes no
copy. Otherwise a timer walk of a pair whose copy had been replaced would take the copy of
another pair. A frame of a pair without a copy walks its whole window, and with nine or more
pairs storing in turn every frame does. A copy may trail commits still in the pipeline, by
three frames at most, so it holds 22 bits of the largest: the distance from a frame's Largest
Acknowledged to the copy then stays below 4 x 2^19 for every frame that can commit, and the
floor is never placed above the stored largest's. A timer walk's floor is 2 below its own
largest, so it takes one step.

A descriptor that covers N packet numbers above the floor (its range and the gap below it)
holds walk control for ceil(N / ``WALK_WIDTH``) cycles, at least one, when none of its steps
waits (Interface specification, section "Throughput", lists the waits). A range of N packets
meets the customer's ceil(N / 8) only when its pair has a copy, it is not in recovery, and its
top is at most 8 x ceil(N / 8) - 3 above the copy. A range of 8 new packets just above the
copy walks 11 numbers in two steps. The descriptors of a frame tile at most 32 numbers, and
ceil(a) + ceil(b) <= ceil(a + b) + 1, so a frame of d descriptors costs at most
ceil(32 / ``WALK_WIDTH``) + d - 1 cycles.

.. list-table::
   :header-rows: 1

   * - Frame
     - ``WALK_WIDTH`` 8
     - ``WALK_WIDTH`` 4
   * - 1 descriptor of up to 8 numbers
     - 1
     - 2
   * - 1 one-packet range, at most 5 above the copy of its space's largest
     - 1
     - 2
   * - 1 range of 8 new packets just above the copy
     - 2
     - 3
   * - 1 one-packet range of a pair without a copy
     - 4
     - 8
   * - 1 descriptor over the whole window
     - 4
     - 8
   * - 4 descriptors tiling the window
     - at most 7
     - at most 11

A frame in recovery takes one empty step more. Frames of one connection follow each other
every 3 cycles at most (see "Context visibility"), so one-packet frames of two beats, which the
decoder sends every 3 cycles, retire at the decoder's rate of 333 per 1,000 cycles on one
connection.

In the workload run the decoder sends at most one descriptor a cycle, round robin over the
engines, so one engine receives at most one four-range frame in 32 cycles. Even at
``WALK_WIDTH`` 4 an engine finishes such a frame in 11, so the array's figure
(``ranges_per_kcycle``, at least 750) is set by the decoder and the credits, not by the walk.

Memory layouts
~~~~~~~~~~~~~~

A packet's slot is (packet number + 8 x space) mod 32 within its connection. Its bank is
the packet number's low three bits (equal to the slot's), and its row in that bank is
connection x 4 + slot bits 4:3.

.. list-table:: Ring bank word (``lre_pkg::record_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - send time (``now`` at the write)
   * - 45:32
     - size in bytes
   * - 46
     - ack-eliciting
   * - 48:47
     - space (tag)
   * - 63:49
     - packet-number bits 19:5 (tag)

.. list-table:: Per-space memory word, row connection x 4 + space
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - largest acknowledged
   * - 63:32
     - loss time

Rows with space 3 are unused. Whether a row holds a value is kept in the largest-stored and
loss-armed bits, so an OPEN writes no per-space row.

.. list-table:: Context memory word, row = connection (``lre_engine_pkg::context_t``)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - smoothed RTT, ticks
   * - 55:28
     - minimum RTT, ticks
   * - 83:56
     - latest RTT, ticks
   * - 84
     - RTT sample taken
   * - 116:85
     - congestion window, bytes
   * - 148:117
     - slow-start threshold, bytes
   * - 180:149
     - recovery start, ticks
   * - 212:181
     - congestion-avoidance byte count
   * - 255:213
     - zero

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Clock
     - Period
     - Source
     - Loads
   * - ``core_clk``
     - 1,204.7 ps
     - south pin, trunk to four taps
     - engines, hub, counters, ``now``, port registers of the streams
   * - ``cfg_clk``
     - 2,409.4 ps
     - south pin, ``core_clk`` divided by 2 outside the block, rising edges aligned
     - ``lre_axi_regs``, in the south band
   * - ``time_clk``
     - 6,400 ps
     - south pin, asynchronous
     - time count and Gray register, in the south band

The engine has only ``core_clk``. ``cfg_clk`` arrives as its own pin because the chip's clock
unit divides it, so the SDC creates it on that pin with twice the period and the same rising
edge, and the paths between the two are timed as synchronous. The ``cfg_clk`` tree in the
south band is balanced to the arrival of ``core_clk`` at the core registers that it
exchanges data with (the counters' read register and ``TIME`` read by AXI, the configuration
outputs, the counter read index and the counter clear).

A counter read crosses twice. The AXI slave registers the counter index at the read address
handshake, from ``s_axi_araddr``, at a ``cfg_clk`` edge that is also a ``core_clk`` edge. The
counters select the counter on that index and register it at the next ``core_clk`` edge, and
the slave registers the read data at the following ``cfg_clk`` edge. Each of the two paths
gets one core period. The selection as one path from the counters to ``s_axi_rdata`` failed
by 278.6 ps on the routed top (run top-route-2).

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Crossing
     - Structure
     - Timing
   * - Time count into core
     - Gray register in the time domain, ``lre_sync`` of 32 bits in the core domain whose
       first stage sees only the Gray register, then decode and the ``now`` accumulator
     - ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period and
       ``set_false_path -hold``; the bits' skew stays far below the 6,400 ps between Gray
       steps
   * - Time reset into core
     - the time-domain reset output through a second ``lre_sync`` in the core domain
     - as above
   * - Reset pins
     - ``lre_reset_sync``, two stages in the domain's own clock
     - ``set_max_delay`` with ``set_false_path -hold``
   * - Core to cfg
     - the counters' read register, ``TIME`` and ``STATUS`` read straight by the AXI slave
     - synchronous, one ``core_clk`` period from a core edge to the next ``cfg_clk`` edge
   * - Cfg to core
     - configuration registers (static), the counter read index and the counter clear, a
       cfg pulse that the core takes once
     - synchronous, one ``core_clk`` period

Clock gates
~~~~~~~~~~~

Clock gates are instantiated in the RTL through ``lre_clock_gate`` (``ICGx2_ASAP7_75t_R``).
Their test enable is ``scan_en``, so every gate passes the clock during shift. The engine
has about 90 of them: one per flight-map row, the range buffer entries, the pipeline stage
registers, the event slots and the memory write data. The flow adds none.

Scan shift
~~~~~~~~~~

In the mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and every clock runs at 100 MHz
(10,000 ps). ``test_mode`` bypasses every reset synchronizer, so scan controls the resets.

Engine clock tree
~~~~~~~~~~~~~~~~~

The engine's tree starts at its ``core_clk`` pin. The tree builder clusters up to 20
nearby registers within 40 um under each LVT leaf buffer, and every clock gate roots a
tree of its own. Root nets take the plain routing rule. The builder's double spacing on
root nets put the 128 root nets of the 64 flight-map rows side by side, since each row's
32 flip-flops span the whole flight map, and the detailed router left 48 violations among
them (run engine-route-4). Clock gates and clock buffers are padded by 8 sites on each side.

The builder does not balance a gate's tree against the ungated registers either. On the
current RTL the compare row's gated groups came 40 to 95 ps before the ungated registers,
which cost the frame registers' setup 110 ps (run engine-route-6). After the tree the flow
therefore puts a chain of ``BUFx2`` delay cells at the clock input of each gate whose
registers arrive more than 10 ps before the ungated mean. Gated groups that arrive late,
such as the flight-map rows, are left as they are. On the global routes, the flip-flops of
a clock net that see more than 65 ps of slew at SS get a buffer of their own, since the
frame-context group spans two logic gaps and the builder's clusters do not see the memories
between them.

The port registers (every register behind an input or ahead of an output, the first and
last flip-flop of each scan chain included) must arrive within 60 ps of each other. The
tree builder balances by cluster, not by role, so after the tree the flow puts a chain of
``BUFx2`` delay cells ahead of each leaf's early port registers, up to a target 15 ps below
the 95th percentile of their arrivals. Each scan chain begins and ends on a flip-flop of
the ungated tree, since a gated chain end came out 30 to 45 ps from the rest.

The top's clock plan needs the engine's insertion delay, the clock arrival at the engine's
registers from its ``core_clk`` pin. The timing views give the range over every register
(rise ``min_clock_tree_path`` 271.9 ps and ``max_clock_tree_path`` 411.5 ps in the slow
view of run engine-route-9). Paths across the boundary start and end at the port registers, so their mean is the
figure to balance an engine by. The views stage writes them for each corner, in a session
of its own, to ``views/lre_engine_ROLE_port_clock.txt``. The figures of run engine-route-9,
on the final layout with extracted wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - SS
     - 322.0
     - 361.2
     - 330.1
   * - TT
     - 243.7
     - 281.1
     - 252.0
   * - FF
     - 197.7
     - 235.2
     - 207.6

``core_clk`` trunk
~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the south edge at x = 262.46 um, the middle of the edge, and runs as an
H on M7 and M6 with double width and double spacing (a non-default rule of 0.064 um width and
0.080 um spacing on both layers). It goes north on M7 over ``u_engine6`` to the centre of
``u_engine3``, splits east and west on M6 over ``u_engine3`` to the middle of the two
vertical channels, and splits again north and south on M7 to the four channel crossings
around ``u_engine3``. Every tap is 250.80 + 85.49 + 81.60 = 417.89 um from the pin, so the taps
are balanced by construction. The tree builder then builds each tap's own tree (named to it
by net), balanced to the latest engine clock pin plus the engine's insertion delay from its
timing view.

.. list-table:: Taps (floorplan coordinates of the top, in um)
   :header-rows: 1

   * - Tap
     - Position
     - Engines
     - Distance to the engines' clock pins
   * - north-west
     - 176.98, 332.40
     - ``u_engine0``, ``u_engine2``
     - 242.7, 91.5
   * - north-east
     - 347.95, 332.40
     - ``u_engine1``, ``u_engine4``
     - 242.7, 91.5
   * - south-west
     - 176.98, 169.20
     - ``u_engine5``, ``u_engine6``
     - 91.5, 91.5
   * - south-east
     - 347.95, 169.20
     - ``u_engine7``, ``u_engine3``
     - 91.5, 242.7

When you place the engine's pins, put its clock pin at the middle of its north edge (79.49
um from its west edge). A clock pin then lies 85.49 um east or west of its tap and 6 um
(middle and south rows) or 157.2 um (north row, and ``u_engine3``) north of it.
``cfg_clk`` and ``time_clk`` get small trees in the south band.

As built, the trunk refines this plan in three points (``flow/lre_array/clock.tcl``;
runs/top-cts-1.rst and runs/top-cts-2.rst):

- The H's branch points lie over ``u_engine3``, where no buffer can stand, and the port
  cannot drive about 420 um of wire to each tap unbuffered (engine clock pins at about
  1,021 ps in the first run). The trunk is buffered at the pin, in the south band, and in
  the channel south of ``u_engine3``, which feeds the four tap buffers.
- At each tap, each engine gets a driver of its own, and the top's registers of that
  quadrant a root of their own, under which the tree builder builds their tree.
- The tree builder does not balance its trees against the engines' insertion delay. After
  the trees are built, a chain of buffers ahead of each engine driver, each register root and
  ``cfg_clk`` brings every root to the latest: an engine counts as its clock pin plus the
  ``max_clock_tree_path`` of its slow view, a register root as the mean arrival of its
  registers. ``cfg_clk`` is balanced to ``core_clk`` in the same step.

The engine's clock pin was placed by the pin placer with the other ports, at 140.03 um from
its west edge rather than at the middle of its north edge, so the distances in the table
above do not hold; the balance step does not depend on them.

Engine floorplan
----------------

Outline
~~~~~~~

The outline is fixed in the floorplan script at the core that the synthesis of the frozen
RTL gave at 54% starting utilization, with an aspect ratio of 140 to 149. A later netlist
keeps it, and the floorplan stage prints its starting utilization against 54%. The core is
set on a grid of 0.432 um across (the M4 pin tracks of the macros) and 2.16 um up (8 rows),
and sits inside the outline with margins of 0.864 um and 2.16 um.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Quantity
     - Value
     - Derivation
   * - ``fakeram_256x64``
     - 702.24 um2
     - 16.72 x 42.0 um
   * - ``fakeram7_64x256``
     - 1,556.10 um2
     - 33.25 x 46.8 um
   * - Macro area
     - 7,876.26 um2
     - 9 x 702.24 + 1,556.10
   * - Standard-cell area after scan swap
     - 5,479 um2
     - synthesis of the frozen RTL, 38,444 cells
   * - Core area at 54%
     - 24,732 um2
     - (7,876.26 + 5,479) / 0.54
   * - Core width
     - 162.432 um
     - (24,732 x 149 / 140)^0.5 = 162.24, up to the 0.432 um grid
   * - Core height
     - 151.200 um
     - 24,732 / 162.432 = 152.26, to the 2.16 um grid
   * - Starting utilization
     - 54.4%
     - 13,355 / (162.432 x 151.200)
   * - Outline
     - 164.160 x 155.520 um, 25,530.2 um2
     - core and margins, against the goal of at most 25,600 um2
   * - Side column
     - 126.0 um
     - 3 x 42.0, under the core height

Macros
~~~~~~

Every macro has its pins on one long edge, on M4. Orientation R0 puts them on the west edge,
MY on the east edge. Each side column stands from the north edge down, so that the space
above the south row stays open to the middle. The south row holds three facing pairs across
logic gaps: the west column's lowest bank and bank 6, bank 7 and the per-space memory, and
the context memory and the east column's lowest bank. Backs that face no pins abut.

The gaps are not equal. Every wire of the middle and east gaps leaves through the gap's north
end. Bank 7 and the per-space memory bring 278 pins into the middle gap, and the per-space
logic is placed there as well. With three gaps of 15.2 um the global router overflowed at
the middle gap's north end, and the detailed router left 40 violations there (run
engine-route-4). The context memory brings 521 pins into the east gap, and at 14.7 um its
north end ran full, so that the global router sent a clock net of the frame update 250 um
round bank 5 (run engine-route-5). At 16.86 um about 500 nets still had to leave the east
gap through its north end, against about 590 vertical tracks after the global router's
reserve, and the router cut through the context memory's north-east corner with the rest
(runs engine-route-6 and engine-route-7). Bank 6 faces bank 2 only along its upper half,
and its gap held almost no cells. The west gap is therefore 10.06 um, the middle gap
16.54 um and the east gap 18.59 um.

The middle gap carries a partial placement blockage that caps its density at 40% during
global placement, so that it holds the two facing memories' logic and little else. Left
open, the placer filled 28% of it with frame-update and step-accumulate registers whose buses
all left through the gap's mouth, and the global router overflowed 520 gcells there and
along the south memories' top edges (run engine-route-8). With the cap the gap holds 11% and
global routing has no overflow (run engine-route-9). The detailed placer would take the cap
for a hard blockage, so it is removed once global placement ends.

.. list-table:: Macro positions (lower-left corner in the core, um)
   :header-rows: 1
   :widths: 34 26 8 32

   * - Macro
     - Position
     - Orient
     - Pins face
   * - ``u_ring.gen_bank[0..2].u_bank``
     - 0; 108.00, 64.80, 21.60
     - MY
     - east, the compare row
   * - ``u_ring.gen_bank[3..5].u_bank``
     - 145.584; 108.00, 64.80, 21.60
     - R0
     - west, the compare row
   * - ``u_ring.gen_bank[6].u_bank``
     - 26.784, 0
     - R0
     - west, bank 2 across the west gap
   * - ``u_ring.gen_bank[7].u_bank``
     - 43.632, 0
     - MY
     - east, the per-space memory across the middle gap
   * - ``u_space_memory``
     - 76.896, 0
     - R0
     - west, bank 7 across the middle gap
   * - ``u_context_memory``
     - 93.744, 0
     - MY
     - east, bank 5 across the east gap

The flight map and the compare row fill the middle, between the columns and above the south
row. Walk control and lane setup sit near the ring banks' address pins, and the update stages
(``u_frame_update``) next to the context memory's pins. Each logic gap holds the pin escape
of the two macros that face across it and the hold buffers of their inputs. Tap cells keep
1.08 um from every macro. The rows keep 2.16 um from the context memory's pin edge, and
above the memory they also keep 2.16 um clear of its top for the 5.4 um nearest its pin
corner, so that the pin escape and the wires that turn from the east gap to the update
logic above the memory find no cells there.

Pins and layers
~~~~~~~~~~~~~~~

Every port is on the north edge, on M5, between the two bank columns with 4 um to spare on
each side (115.8 um): 354 inputs and 135 outputs, 489 pins, at least two tracks apart.
Signals and the clock route on M2 to M5. M6 carries only the power straps, which are the
engine's supply pins, and the engine's abstract shows M6 as those straps alone so that the
top routes over it.

Top floorplan
-------------

Slots
~~~~~

The eight engines and the keep-out fill a 3 by 3 grid of slots of 158.98 by 151.20 um (the
engine's outline), with 12 um channels between slots and 12 um bands along the edges.

.. list-table::
   :header-rows: 1

   * - Slot
     - West (x 12.00 to 170.98)
     - Middle (x 182.98 to 341.95)
     - East (x 353.95 to 512.93)
   * - North (y 338.40 to 489.60)
     - ``u_engine0``
     - keep-out, hub below it
     - ``u_engine1``
   * - Middle (y 175.20 to 326.40)
     - ``u_engine2``
     - ``u_engine3``
     - ``u_engine4``
   * - South (y 12.00 to 163.20)
     - ``u_engine5``
     - ``u_engine6``
     - ``u_engine7``

Every engine is placed R0, so every copy has its clock pin in the same place.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Derivation
   * - Width
     - 524.93 um
     - 3 x 158.98 + 2 x 12 + 2 x 12
   * - Height
     - 501.60 um
     - 3 x 151.20 + 2 x 12 + 2 x 12
   * - Area
     - 263,304 um2
     - 524.93 x 501.60, aspect 1.05
   * - Keep-out area
     - 18,431 um2
     - 7% of the outline
   * - Keep-out west edge
     - x = 174.98 um
     - 524.93 / 3
   * - Keep-out
     - 158.98 x 115.94 um
     - as wide as a slot; x 174.98 to 333.95, y 385.66 to 501.60 (touches the north edge)
   * - Channel west of the keep-out
     - 4.00 um
     - 174.98 - 170.98; a third of 3w + 48 lies 4 um past the west slot for any slot
       width w
   * - Hub
     - 158.98 x 47.26 um
     - x 182.98 to 341.95, y 338.40 to 385.66
   * - Hub area
     - 7,514 um2
     - 158.98 x 47.26, plus 831 um2 in the 8 um strip east of the keep-out

The keep-out has a hard placement blockage and routing blockages on M1 to M7. The hub is
meant for the decoder and the steering, the four channel crossings around ``u_engine3`` for
the merge's pair stages, the east band beside the event pins for its last stage and the
event port, and the south band for the AXI slave, the counters' read path and the timebase.
The top's own logic (35,124 cells and about 4,670 um2 as synthesized at commit 5821040) is
spread over the hub, the crossings and the two bands.

The placer is not fenced to these areas. With the hub's and the band's registers held in
inclusive regions, global placement diverged and left 5,124 of the top's cells over the
engines, against 359 with no regions (runs/top-place-2.rst); the units then gather where
their pins and the engines' pins draw them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ACK stream (86), sent records (8 x 98)
     - 870
   * - East
     - events
     - 130
   * - South
     - AXI4-Lite (112), clocks, resets, ``scan_*``, ``test_mode``
     - 160
   * - North
     - none
     - 0

Each sent stream's pins are placed at the height of its engine's row. In the north row,
``u_engine1``'s sent stream and then the ACK stream stand below the keep-out's south edge,
level with the hub that they pass, and ``u_engine0``'s stream above it; shared evenly over
the whole row, ``u_engine1``'s stream entered above that edge and turned down over
``u_engine0`` to pass under the keep-out (top-route-8).

Horizontal track budget
~~~~~~~~~~~~~~~~~~~~~~~

Horizontal buses run on M6 over the engines, between the engines' M6 straps. A VDD and VSS
pair of 0.288 um straps 0.096 um apart, with signal spacing on both sides, takes 13 tracks of
0.064 um, and there is one pair every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Quantity
     - Value
     - Derivation
   * - M6 tracks over one engine row
     - 2,362
     - 151.20 / 0.064
   * - Taken by straps
     - 182
     - 14 pairs x 13
   * - Free
     - 2,180
     - 2,362 - 182
   * - Budget at 60%
     - 1,308
     - 0.6 x 2,180

The global router sees these tracks only if the engine's full-area obstruction on M5 stands
in the top as routing blockages of its own. Read as part of the engine's abstract, that
obstruction cost the router about 60% of M6 over the engines (3.7 million M6 resources
against 6.7 million), and the buses detoured through the hub and the channel below it. The
top's floorplan therefore reads a copy of the abstract without that rectangle and blocks the
same area on M5, and the final stage gives the engine's master its rectangle back
(``runs/top-capacity-1.rst``).

The bits that must cross the boundary between the west column and the middle column:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Bus
     - Bits
     - Derivation
   * - Five sent streams (``u_engine1``, 3, 4, 6, 7)
     - 490
     - 5 x (96 + valid + ready)
   * - ACK stream, west pins to the hub
     - 86
     - 64 + 8 + 9 + 2 + valid, ready, last
   * - Outputs of the north-west and south-west pair stages, east from their crossings
     - 260
     - 2 x (128 + valid + ready)
   * - Count pulses of ``u_engine0``, 2, 5
     - 12
     - 3 x 4
   * - Descriptors to the west column's range registers
     - 80
     - 77 + 3 load enables
   * - ``now``
     - 32
     -
   * - Total
     - 960
     - 73% of one row's budget, 24% of three

The north row carries 268 bits (sent to ``u_engine1``, ACK, ``u_engine0``'s pulses,
descriptors) and the south row at least 232 (sent to ``u_engine6`` and ``u_engine7``,
``u_engine5``'s pulses, ``now``). The two pair outputs run to the east edge at the height of
the event pins. If both take the middle row, it carries 460 bits (with the sent streams of
``u_engine3`` and ``u_engine4`` and ``u_engine2``'s pulses), 35% of a row's budget.

The channels serve pin access, repeaters and short connections. A 12 um channel has 250
horizontal M4 tracks and 187 on M6, 437 in all (M2 is left to the cells), so 60% is 262.
Each horizontal channel carries the descriptors and ``now`` along the engines whose north
edges face it, with their load enables and return pulses: 77 + 32 + 3 x 3 = 118 bits, 27% of
its tracks. Sent streams reach a channel only to drop to their pins. An event link whose
engine's pins face a channel runs along it to its crossing, at most one link in each part of
a channel: 118 + 127 = 245 bits, 56% of its tracks.

Vertical buses run on M7. Between the north and middle rows, at most 549 bits cross
vertically (count pulses of six engines 24, the outputs of the two southern pair stages 260
where the last stage stands above the channel, descriptors and load enables 95,
configuration 138, ``now`` 32). With the top's M7 straps (0.544 um, a pair every 21.6 um)
7,722 of the 8,202 M7 tracks across the die are free. The crossing uses 7% of them, 12% of
the 60% budget. M8 and M9 carry power only.

Repeaters over the engines
~~~~~~~~~~~~~~~~~~~~~~~~~~

A long wire between the hub, the bands and the channels crosses an engine, where no row
lies, so the repair stages' buffers on it are moved to just outside the engine's nearest
edge before legalization. An edge whose landing place lies inside the core and outside
every block and blockage, with 25 um of room beyond it, comes first; then one with a free
landing place; then the nearest. Off a placement blockage (the keep-out and the strip), a
cell lands as deep beyond the edge as it lay inside, scaled to the 25 um of room, so that
the shed cells do not stand in one row under the keep-out's south edge (490 cells there on
top-grt-27, 283 on top-grt-28). Taken by distance where no edge had that room, buffers over ``u_engine0``'s north part went into the strip closed
beside the keep-out, and the detailed placer piled them at the strip's south end, where
``top-route-6`` left 36,472 of its 62,890 first-pass markers (``runs/top-route-7.rst``).

Setup is repaired on the global routes twice: once on the routes as placed, and once
more on the routes of the legalized cells, since the move off the engines lengthens the
wires that the first repair sized (``top-grt-25`` ended at -263.9 ps after one repair,
``top-grt-27`` at -51.9 ps after two).

Power
-----

The static IR-drop limit of 3% per rail is shared as 0.8% inside the engine and 2.2% in the
top, because the drops add.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - Engine
     - M1 and M2 rails on every row, M5 vertical straps (0.12 um, a pair every 5.4 um), and
       M6 horizontal straps (0.288 um, a pair every 10.8 um), which are the supply pins. M5
       straps (a pair every 2.7 um) cross each macro's M4 supply pins in a macro grid.
   * - Top
     - M1 and M2 rails in the hub, bands and channels. M7 vertical straps (0.544 um, a pair
       every 8.64 um) over the bands and channels, and over each engine M7 pairs of 0.544 um
       straps laid out from the engine's centre line, every 5.76 um, which join the engines'
       M6 straps. M8 horizontal and M9 vertical straps (1.6 um, a pair every 6.4 um on
       each), fed by a bump for each rail every 50 um.

The M2 to M7 stacks and the M6 to M7 vias use a cut pitch of 0.078 and 0.08 um, which
meets the deck's V6 spacing of 45 nm, and the M8 to M9 vias one of 0.114 um.

Top grid
~~~~~~~~

Each engine draws 41.15 mW on the workload at TT (run engine-route-4), 58.8 mA at 0.7 V,
and the top's own logic about 15 mW, so the array draws about 490 mA on each rail. The top's
2.2% is 15.4 mV. The bumps of a rail stand 50 um apart in both directions, so each feeds a
cell of 2,500 um2, 5.8 mA over an engine.

The sign-off drop analysis draws each engine's current from the middle of each of its M6
straps, 14 straps of about 4.2 mA for each rail. That current reaches the M7 grid through
the nearest M6 to M7 vias, along M6 at 1.32 ohm/um. With the die's M7 pitch the nearest
strap of the west column lay 4.3 um from that point, which alone dropped about 7 mV, and the
grid read 3.05% and 3.07% (run top-route-5). The M7 pairs over each engine therefore start
from its centre line: the VDD strap ends 0.1 um west of it and the VSS strap starts 0.1 um
east of it. The kit allows M7 0.64 um wide at most (M7.W.2), so the straps are 0.544 um, as
over the channels, and a pair every 5.76 um carries the copper that 0.8 um straps every
8.64 um did; with their spacing they take 22% of the M7 tracks over the engines, against 21%.

Between the bumps the current runs along M9 and M7, since M8 runs across. A bump's 5.8 mA
leaves along its M9 strap in both directions over 25 um, and with one 1.6 um strap under
the bump (0.25 ohm/um) that is a drop of about 9 mV before M7 shares it. The kit allows M9
2.0 um wide at most (M9.W.5), so the M9 straps are 1.6 um, a pair every 6.4 um as on M8:
a bump's 16 um pad then spans two or three straps of its rail, and each rail has as much
M9 as with 6.4 um straps every 25 um. M8 and M9 carry no signals, so the straps cost no
tracks.

Each bump is modelled as its 16 um pad: points of 1.6 um every 4 um along each strap of its
rail that the pad covers, across the covered width (``scripts/bump_sources.tcl``,
``make bump-sources``).

.. list-table:: Static drop with every engine at 41.15 mW, grid on the floorplan (run top-grid-1)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M7 at the die's pitch, M9 1.6 um (top-route-5)
     - 3.05%
     - 3.07%
   * - M7 pairs centred on each engine
     - 1.85%
     - 2.32%
   * - centred, 0.8 um straps, M9 3.2 um
     - 1.70%
     - 2.04%
   * - centred, 0.8 um straps, M9 6.4 um, bumps over their pads (built until top-route-8)
     - 1.56%
     - 1.84%
   * - centred, 0.544 um straps every 5.76 um, M9 1.6 um every 6.4 um, each pad over the
       straps it covers (built from top-place-39; run top-grid-2, on its floorplan)
     - 1.41%
     - 1.76%

Sign-off on the first routed layout of the built grid (run top-route-8, each engine at
engine-route-7's 41.55 mW) reads 1.57% on ``VDD`` and 1.82% on ``VSS``, and its grid check
passes with the M6 to M7 connection at its own cut pitch. Its DRC showed that those straps
broke the kit's maximum widths: 0.64 um on M7 (M7.W.2, 281 markers) and 2.0 um on M9
(M9.W.5, 43) (``runs/top-route-7.rst``); the grid of the last row of the table replaces them,
and sign-off on its first routed layout (run top-route-10) reads 1.44% on ``VDD`` and 1.82% on
``VSS`` (``runs/top-route-9.rst``), and on top-route-12 1.99% and 1.82%
(``runs/top-route-12.rst``).

The top's 2.2% leaves the engine's own 0.8% for the inside of each engine (0.58% in run
engine-route-4).

Every figure below is an estimate at 0.7 V. The macro figures are the
specification's, and the logic figures come from switched capacitance (P = a C V^2 f).

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 14 24

   * - Load
     - Count
     - mW each
     - mW per engine
     - mW in the array
   * - ``fakeram_256x64``
     - 9
     - 1.2
     - 10.8
     - 86.4
   * - ``fakeram7_64x256``
     - 1
     - 2.5
     - 2.5
     - 20.0
   * - Engine logic, clock: 7 pF of flop pins and tree, half of it gated off
     -
     -
     - 1.4
     - 11.4
   * - Engine logic, data: 30,000 nodes of 1 fF at 10% activity
     -
     -
     - 1.2
     - 9.8
   * - Engine leakage
     -
     -
     - 0.2
     - 1.6
   * - Top logic, buses and trunk
     -
     -
     -
     - 6.0
   * - Total
     -
     -
     - 16.1
     - 135.2

The array draws about 193 mA at 0.7 V, 0.51 W/mm2 over the outline. With 11 x 11 bump
sources per rail (50 um apart over 524.93 x 501.60 um), each source carries about 1.6 mA.
The engine's 1% is 7 mV for about 23 mA.

Timing budgets
--------------

Setup is judged at SS (0.63 V, 100 C) with 5% OCV and 36 ps of uncertainty, hold at FF
with 8 ps.

Top ports
~~~~~~~~~

Every top port is registered next to its pin, so the inside of each budget is a short
path from the pin to the port register.

``evt_ready`` reaches only the event port stage (``u_event_port``): the valid and spare
registers, the clock gate of the output register and the register that marks an event as
gone for the counters. The stage's ready towards the merge is a register, so the merge's
grant and output logic never wait on the pin. The stage adds one cycle between
the merge and ``evt_valid``. The counters take the event from the output register at the
edge where it leaves, and a read sees it as the Interface specification, section
"Configuration and status registers", states.

The ACK port (``u_ack_port``) stands at the west pins and the decoder in the hub. A beat
that went straight from the port to the decoder's field splitter spent about 330 ps on the
wire and 720 ps in the splitter, and failed by 526.9 ps on the routed top (run
top-route-2). A second skid buffer (``u_ack_beat``) therefore registers the beat beside the
decoder, so that the wire and the splitter each get a cycle. It adds one cycle of latency to
the ACK path and keeps full throughput, because its ready also comes from a register.

Each engine's event port reaches the merge through a link register of its own
(``lre_link_register``, 125 bits). With the engine's event output register feeding the
round robin directly, the grant from ``u_engine5`` across the die to the merge's pointer
failed by 360.0 ps on the routed top (run top-route-3): the wire and the eight-way round
robin shared one cycle. The link takes the wire and the round robin its own cycle. Its
ready is a register, held as the complement of its full flag, so the ready can stand at the
engine's pins and the flag beside its pair stage; in reset and the cycle after it both are 0.
It holds one event, so an engine hands over at most one event in three cycles (the pair
stage answers a valid with a registered grant); the workload (1,000 ranges per 1,000 cycles
in four-range frames) needs one event in about 32 cycles per engine. A two-entry skid buffer
in each link would have taken 1,016 more flip-flops and a fourth core chain.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - External delay
     - Left inside
   * - ACK stream
     - ``core_clk``
     - 540 ps
     - 628.7 ps
   * - Sent records
     - ``core_clk``
     - 480 ps
     - 688.7 ps
   * - Events
     - ``core_clk``
     - 600 ps
     - 568.7 ps
   * - AXI4-Lite
     - ``cfg_clk``
     - 1,325 ps
     - 1,048.4 ps

The inside figure is the period less the external delay and the setup uncertainty. The port
registers of each clock are kept within 30 ps of their mean clock arrival.

Event merge
~~~~~~~~~~~

The merge (``lre_event_merge``) is a tree of registered stages. Four pair stages
(``lre_event_pair``) each take turns between the links of two neighbouring engines and add
the engine number, and a last stage (``lre_event_final``) takes turns between the four pairs
and feeds ``u_event_port``. The pairs are the ``EVENT_PAIRS`` table of ``lre_array``, and
they are the engines that share a tap of the clock trunk.

.. list-table::
   :header-rows: 1

   * - Stage
     - Inputs
     - Placed
   * - ``u_merge.gen_pair[0].u_pair``
     - ``u_engine0``, ``u_engine2``
     - row channel above ``u_engine2``, to the west column channel
   * - ``u_merge.gen_pair[1].u_pair``
     - ``u_engine1``, ``u_engine4``
     - north band above ``u_engine1``, to the east column channel
   * - ``u_merge.gen_pair[2].u_pair``
     - ``u_engine3``, ``u_engine7``
     - south row channel above ``u_engine7``, to the east column channel
   * - ``u_merge.gen_pair[3].u_pair``
     - ``u_engine5``, ``u_engine6``
     - south row channel above ``u_engine5`` and ``u_engine6``
   * - ``u_merge.u_final``
     - the four pair stages
     - along the hub's south edge, from the middle column's centre to its east end

Each stage is placed by its region in ``flow/lre_array/regions.tcl``, after global
placement. A pair stage stands in the row of its two links that holds fewer links (the lower
row on a tie), in the rows above that link, and each of its output registers is set midway
between the two link registers of its bit. Each bit of the last stage is set at the mean of
its four pair stages' bits, and the multiplexers in front of these registers follow the
registers that they feed. Set at the centre of a 30 um strip at each crossing, a pair
stage's registers were legalized into one pile and its 378 wires overflowed the global
router there (run top-grt-18); with both north pairs in the row channel below the hub, that
channel's overflow more than doubled (top-grt-19). The 3.9 um strip between ``u_engine0`` and
the keep-out is closed to cells and signal wires, so that the north-west pair's output and
``u_engine1``'s sent stream reach the hub over ``u_engine0`` (top-grt-20, record
``runs/top-pairs-1.rst``). A pair stage whose fewer-links row lies west of the keep-out and
level with it stands by its other link instead: from the north band above ``u_engine0``,
the north-west pair's output had no way to the hub but over ``u_engine0``, repair's buffers
on its straight line stood over the keep-out and were shed in one row under its south edge,
and the route piled up where the strip meets the channel (126 of that row's buffers were on
the pair's output and 23 on ``u_engine2``'s link up to it; top-route-8,
``runs/top-route-9.rst``).

A single round robin over the eight links stood in the hub below the keep-out, where all
eight links (8 x 125 wires) converged. On the routed top of run top-route-5 the router left
3,841 of its 10,066 violations in the hub, and the grant's 125-bit selection failed setup by
227.9 ps through it. In the tree each link runs from its engine's pins to the nearest
crossing, four 128-bit buses run from the crossings to the east edge, and no part of the
event path passes the hub. A pair stage selects between two inputs and the last stage
between four, where the single merge selected between eight.

Every stage answers a valid with a registered grant, and its round robin reads its own copy
of the grant, held inverted (``idle``), beside the pointer. The grant register drives the
inputs' ready, the selection of the arriving event and the clock gates of the registers that
take it. The last stage grants only while its output register and two spares have room for
the event in transfer and one more, so it passes one event per cycle. It never grants one
input in two cycles running, because the input's valid still shows the event in transfer.

A pair stage holds one event, in its output register. It grants only when that register
empties in the same cycle and no event is in transfer, so the last stage's grant, a
register at the east edge, reaches the pair's round robin over the wire in one cycle. The
pair offers its event to the last stage from the transfer cycle on: the last stage's grant
is registered, so its own transfer reads the pair's output register a cycle later, once it
is loaded. A pair therefore passes one event in two cycles, as many as the last stage takes
from one input. Two spares in each pair stage would have added 1,024 flip-flops and taken the
three core chains to about 2,734 each, over the limit of 2,500.

.. list-table:: Event path from an engine's event port, idle merge, ``evt_ready`` high
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - transfer at the engine's event port into its link
   * - 1
     - the pair stage's grant is registered
   * - 2
     - the event is in the pair's output register, the last stage's grant is registered
   * - 3
     - the event is in the last stage's output register (``merged_valid``)
   * - 4
     - the event is in the event port's output register (``evt_valid``)
   * - 5
     - the event leaves

The tree adds one cycle to the single merge, whose event left at edge 4.

The bound on events of other engines ahead of one event (Interface specification, section
"Events") is 15. When an engine hands over its event, the event port holds at most 2 events
and the last stage at most 3, the one in transfer included. The pair stage may hold an older
event of the same engine, which leaves after at most 3 events of the other pairs. The pair's
round robin then serves the partner engine once, after at most 3 more events of other
pairs, and serves this event next, after at most 3 more: 2 + 3 + 3 + 3 + 1 + 3 = 15. When
every engine has events waiting, each pair is ready whenever the last stage comes round
to it, so the last stage serves the pairs in turn and each pair serves its engines in turn,
which gives each engine one event in eight.

The tree holds 931 flip-flops, against 408 in the single merge: 132 to 134 in each pair
stage (engine-number bits that are equal in both engines of a pair are constants) and 399 in
the last stage. The top's 7,491 flip-flops (synthesis of commit 5821040, 6,968 before) hold
7,177 on ``core_clk``, so each of the three core chains holds about 2,392, under the limit of
2,500.

Engine ports
~~~~~~~~~~~~

Every engine input and output is registered at the port, and the top registers the other
end as well, apart from the sent streams' ready, which passes the top's skid-buffer logic
first. A path across the boundary therefore runs from one register to another, and the input
or output delay of the engine's SDC is the share of it that the top may use.

.. list-table:: Top's share of the slowest path across the boundary
   :header-rows: 1
   :widths: 60 12 28

   * - Part
     - ps
     - Basis
   * - Launch clock-to-output (``SDFHx1`` at SS, about 3 fF)
     - 100
     - Liberty
   * - Wire from a west port register to ``u_engine1``'s pins, under the keep-out
     - 250
     - about 500 um repeated on M6 and M7
   * - Skew between the two registers
     - 30
     - port register limit
   * - 5% late derate
     - 19
     -
   * - Total
     - 399
     -

The engine's own share is an input buffer (25 ps), about 10 um of wire (10 ps), the port
register's setup (40 ps), room for hold buffers (30 ps) and the uncertainty (36 ps), about
140 ps. Outputs are alike: the engine's ``sent_ready`` reaches the top's skid buffer by the
west edge over the same 500 um and then passes its select logic (about 100 ps), about 440 ps
with derate.

The engine's constraints give the outside 50% of the period (602.4 ps) in both directions,
above the top's 399 to 440 ps: the top keeps 160 to 200 ps of margin on its slowest paths,
and the engine keeps 602.4 - 36 = 566 ps for paths that need about 100 ps. The
minimum input and output delay is 0, the shortest path (hub to ``u_engine3``, about 40 um),
so the engine takes care of its own hold at the ports.

Memories
~~~~~~~~

The memories have only a typical view, so their 218 ps clock-to-output is derated by 10% to
239.8 ps, and their 50 ps setup and hold likewise. Their inputs need about 50 ps of hold at
every corner, a few buffers on each, which sit in the pin gaps.

.. list-table:: Budget of the compare row (memory output to S3 register)
   :header-rows: 1

   * - Item
     - ps
   * - Period less setup uncertainty
     - 1,168.7
   * - Memory clock-to-output with 10% derate
     - -239.8
   * - Setup of the S3 register
     - -40
   * - Skew from the memory clock to the S3 registers
     - -50
   * - Wire from the farthest bank, about 60 um of M4 and M5 at 1.45 times
     - -45
   * - ECO setup margin
     - -80
   * - Left for logic, before 5% derate
     - 714
   * - Left for logic
     - 680

Long wires
~~~~~~~~~~

A repeated M6 or M7 wire takes about 250 ps per 500 um (0.5 ps/um), and the kit update
leaves those layers as they are. A long wire on M4 is budgeted at 1.45 times that, 0.725
ps/um or 362 ps per 500 um, its figure after the update. The longest hub-to-engine wire is
about 370 um (to ``u_engine5`` and ``u_engine7``), 185 ps, and the longest port-to-engine
wire about 500 um, 250 ps, so no pipeline register is needed between the hub and an engine.

The descriptor register is not kept in the hub. One register that drives all eight engines
spreads each bit over the die (``range_data[66]_reg`` into ``u_engine5``, ``u_engine0`` and
``u_engine2`` missed by 761 to 803 ps after the top's clock tree), so ``u_steer`` keeps one
copy for each engine, loaded through its own clock gate only when a descriptor is sent to
that engine. Each copy drives only its engine and is placed beside it, so the long wire runs
from the decoder's queue to the copy. The copy takes the place of the shared register, so a
descriptor still reaches the engine's range port in the cycle after the decoder hands it over,
and the credit count does not change.

ECO margin
~~~~~~~~~~

The kit update adds 12% to M2 to M5 capacitance. If up to 40% of a path's delay is wire load
on those layers, the path slows by about 5%. Swapping banned SLVT cells of drive 1 or below
costs about 2% more. Together that is about 7% of 1,168.7 ps, so every level keeps at least
80 ps of setup slack at freeze. Flat timing reads hold inside an engine 4 to 6 ps worse than
the engine alone, so the engine keeps 6 ps of hold margin. At the top the same share showed
at the engines' inputs: flat timing missed hold by 6.9 ps at FF into ``u_engine4``'s ``now``
copy where the engine's view showed it met (top-route-8). The top's flow therefore times hold
at the engines' clock pins with 18 ps of uncertainty, the constraints' 8 ps and 10 ps more;
sign-off reads the constraints alone.

Resets
------

What each reset does, and its minimum length, are in the Interface specification, section
"Clocks and resets". Each reset pin enters ``lre_reset_sync`` in its own domain: two
flip-flops (``lre_sync``) clocked by that domain, and a multiplexer that passes the pin
straight through when ``test_mode`` is 1. The output is a synchronous, active-low reset.
Every flip-flop with a reset uses it synchronously, because no ASAP7 scan flop has an
asynchronous reset. Only control state is reset (valids, pointers, credits, counters and the
open, armed and recovery bits). The flight map, the memories and the datapath registers are
not, since an OPEN initializes a connection.

The synchronized core reset, after the test bypass, passes ``lre_reset_fanout``: one
register for each region of the die, placed near the units it serves. A single driver
reached every core unit and engine across the 540 um by 514 um die through a chain of
repair buffers, and missed timing by 489 ps after the clock tree (run top-route-2). Each region register
drives a local net instead, so the wire across the die is a register-to-register path of
its own. Every core unit and every engine takes the reset through exactly one region
register, so all of them see it in the same cycle. The registers carry the ``keep``
attribute, because synthesis otherwise merges equal registers into one. The core reset
reaches each engine as ``core_rst_n`` from its region register and is registered once more
at the engine's port. The time reset is synchronized in the time domain for the count, and its
synchronized value passes through a second ``lre_sync`` in the core domain, which tells the
``now`` accumulator to stand still and take a new base.

Scan
----

Each engine has 4 chains, each in one domain (``core_clk``). An engine holds 7,670 scan
flip-flops (synthesis of the walk floor and forwarding change, 7,390 before it), so an engine
chain holds about 1,920 and two of them together would exceed the 2,500 limit. The top therefore gives every engine chain a scan port
of its own: chain 4k + c is chain c of ``u_engine<k>``, chains 0 to 31. The top's own
flip-flops form chains 32, 33 and 36 (core), 34 (cfg) and 35 (time): the top's 7,491
flip-flops (synthesis of commit 5821040) hold about 7,177 on ``core_clk``, more than two chains
of 2,500, so each core chain holds about 2,392. ASAP7's ``SDFH`` has only an
inverted output, so chains invert. No chain ends on the first stage of a synchronizer.

The flow stitches the chains once the clock tree is built, leaf by leaf of the tree: a shift
hop between two flip-flops on one leaf needs no hold buffer. Stitched by location before the
tree, 70% of the engine's hops crossed leaves and hold repair put 6,850 delay cells on them;
stitched by leaf, repair inserted 378 buffers in all (runs/engine-route-2.rst).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Engine scan flip-flops
     - 7,670
     - flow synthesis of the engine
   * - Longest engine chain
     - about 1,920
     - 7,670 / 4
   * - Top chains
     - 36
     - 32 engine chains and 4 of the top's own
   * - Limit
     - 2,500
     - specification

Sizes
-----

The first estimates were 22,000 cells per engine and 12,000 for the top's own logic. At
RTL freeze (commit 0057a81) the flat synthesis gives the sizes below, and the planned sizes
of the specification are corrected to them: 38,500 cells per engine and 34,200 for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size at freeze
     - Cells, flat synthesis
     - Flip-flops
   * - ``lre_engine`` at ``WALK_WIDTH`` 8
     - 22,000
     - 38,500
     - 38,444
     - 7,390
   * - ``lre_array`` own logic
     - 12,000
     - 34,200
     - 34,137
     - 6,968

The units' shares come from a synthesis that keeps the hierarchy (``make unit-sizes``,
``scripts/unit_sizes.tcl`` and ``scripts/unit_sizes.py``). It maps each unit as the flow
does but cannot optimize across unit boundaries, so its totals are 8.8% (engine) and 11%
(top) above the flat figures. Read the counts as shares.

.. list-table:: Units of ``lre_engine``, hierarchical synthesis of the frozen RTL
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``u_flight_map``
     - 13,516
     - 32%
   * - ``u_frame_update``
     - 11,094
     - 27%
   * - ``u_compare_row``
     - 4,031
     - 10%
   * - ``u_step_accumulate``
     - 3,664
     - 9%
   * - ``u_range_buffer``
     - 2,449
     - 6%
   * - ``u_walk``
     - 1,744
     - 4%
   * - ``u_event_queue``
     - 1,655
     - 4%
   * - ``u_timer_scan``
     - 1,224
     - 3%
   * - ``u_sent_port``
     - 1,216
     - 3%
   * - ``u_lane_setup``
     - 1,088
     - 3%
   * - ``u_bank_write_data``, ``u_ring`` and memory wrappers
     - 139
     - under 1%
   * - Total
     - 41,820
     -

.. list-table:: Units of ``lre_array``'s own logic, hierarchical synthesis of the frozen RTL
   :header-rows: 1

   * - Unit
     - Cells
     - Share
   * - ``u_decoder``
     - 15,031
     - 40%
   * - ``u_counters``
     - 8,755
     - 23%
   * - ``gen_sent_port[0..7]`` (333 each)
     - 2,664
     - 7%
   * - ``u_timebase``
     - 2,263
     - 6%
   * - ``gen_event_link[0..7]`` (263 each)
     - 2,104
     - 6%
   * - ``u_merge``
     - 2,157
     - 6%
   * - ``u_steer``
     - 1,672
     - 4%
   * - ``u_registers``
     - 1,628
     - 4%
   * - ``u_ack_port`` and ``u_ack_beat`` (474 each)
     - 948
     - 2%
   * - ``u_event_port``
     - 690
     - 2%
   * - reset synchronizers and fan-out
     - 84
     - under 1%
   * - Total
     - 37,996
     -

The flight map (2,048 gated flip-flops and their row logic) and the frame update (RTT
estimator, NewReno and the commit) are over half of the engine. At the top, the decoder's
62-bit range arithmetic and the 34 counters of 32 bits are almost two thirds of the logic.

``WALK_WIDTH`` (in ``lre_pkg``, 4 to 8) moves the size most: it sets the number of compare
lanes, the byte-sum tree and the pending-mask logic. It is 8. The workload figure does not
depend on it (see "Cycle costs"), but a one-packet range takes twice as long at 4. At the
first synthesis the value that comes nearest 22,000 cells per engine is chosen. If you
change it, run ``+test=workload`` again to confirm the throughput, and
``+test=one_cycle_range``, whose figure depends on it.

Verification
------------

The specification and the reference model (``model/lre_ref_model.sv``) came before the RTL.
One self-checking bench of ``lre_array``, written from the specification by someone other
than the RTL's author, checks every output against the model.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Covers
   * - ``+test=workload``
     - four-range frames round robin over the engines, windows kept full; prints
       ``FIGURE ranges_per_kcycle`` (at least 750) and gives the activity for power
   * - ``+test=spaces``
     - coalesced three-space first flight and ACKs in each space
   * - ``+test=decoder``
     - huge and wrapped ranges, Largest Acknowledged above 2^32, negative numbers, truncated
       and over-long frames, bad type, keep and space, a frame 2^19 from the stored largest,
       groups of three fields whose steps together leave the window, then the keep cases:
       last beats that keep bytes but not byte 0, each followed by a frame of another engine
       and space, and every keep value on the last of two beats and on a frame of one beat.
       ``+test=keep`` runs the keep cases alone.
   * - ``+test=one_cycle_range``
     - first the event latency from reset: a one-beat frame of one range and one step on
       every engine, which prints ``FIGURE event_latency_cycles`` and fails unless it is the
       Interface specification's 23 cycles, and two frames of one further step each, which
       take one cycle more. Then the repeat cases (repeated frames, truncated frames after
       good descriptors, a second range of a connection at every spacing from 1 to 8
       cycles), then one-packet
       frames over windows of 32 records: bursts at the decoder's rate on eight connections
       and on two spaces of one, which print ``FIGURE one_range_frames_per_kcycle`` (at
       least the decoder's 333), streams of one connection at every spacing from 1 to 8
       cycles, gaps left to the packet threshold, older, repeated and far frames, a far
       frame followed by a window in flight on every engine, and losses by the time
       threshold in back-to-back frames. ``+test=repeat`` runs the repeat cases alone.
   * - ``+test=time_threshold``
     - loss found by the timer alone, rising RTT sample, reordered older frame
   * - ``+test=connections``
     - opens during traffic, ranges for closed connections, RETIRE after a lost window,
       held SEND, size and flag kept
   * - ``+test=reset_alone``
     - each reset alone in mid-traffic, and an access on each port in the first cycle after
   * - ``+test=reset_minimum``
     - the resets at their minimum lengths, alone and together, from random states and in
       each cycle of a transfer between clocks
   * - ``+test=backpressure``
     - back-pressure on every stream and the register tests; then, on each engine in turn,
       SENDs of one connection while frames of four other connections wait behind a held
       event port and while they come back to back, and OPENs of other connections among
       frames 4 and 7 cycles apart. Every sent-port handshake must come within 58 cycles,
       from the Interface specification's bound on the wait at the head. The design check
       allows 12 runs, so this part runs after the back-pressure tests
   * - ``+test=random``
     - random mixed traffic from a seed

Two Murphi models run under ``make model``: ``lre_messages`` (records, ranges and events
of one engine with two connections and a four-slot window) and ``lre_pipeline`` (the engine
pipeline cycle by cycle with its tables, stalls and port priorities). Their sizes, run times,
what they leave out and what they found are in the models' own document.

The project's own scripts cover what the ``signoff`` command does not: the floorplan check
(utilization, keep-out, pin sides, macro orientation, chains, routing layers), a shift
simulation through every scan chain, a short four-state simulation in which no control
output is unknown after reset, flat timing of the top with both netlists and every engine's
parasitics, and the SLVT share of each level (at most 35%).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - What runs
   * - CI, on every landing
     - ``signoff run --only lock,design,bench`` for each level, with mutants from the first
       landing whose bench passes and coverage from RTL freeze; ``signoff run --early`` on
       each level; the flow of ``lre_engine`` through global placement, which fails on an
       unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected
       supply; the floorplan check
   * - ``make signoff``
     - every level from a clean checkout to GDS, the ECO levels included, then ``signoff
       run`` on each, the scan, four-state, flat-timing, SLVT and banned-cell scripts, and
       the hand-off views (``make views``)
   * - ``make model``
     - the two Murphi models, outside CI

Kit update ECO
--------------

The kit update comes after freeze. It bans every SLVT combinational cell of drive strength 1
or below, and it raises M2 to M5 wire capacitance by 12% with resistance unchanged. The
ECO's own setup applies both to the installed kit at build time, as don't-use lists and
scaled layer RC for placement, routing and extraction.

The ECO is taken on the frozen databases as two levels, ``lre_engine_eco`` and
``lre_array_eco``. Each keeps the floorplan, pins, macros and clock roots of its frozen
level, swaps every banned cell for an allowed one, repairs timing at the new RC and routes
incrementally. The frozen RTL and scripts stay as they are, so that make rebuilds the frozen
databases, and any RTL or test change is a patch that make applies to a copy. Each ECO level
has its own sign-off configuration with the same limits and a table of what must stay
frozen. The ECO is done when no level holds a banned cell and each signs off at the new RC
against the same targets.

Margins kept for it from the first floorplan:

- long buses on M6 and M7, which the update leaves unchanged;
- M4 wires budgeted at their delay after the update;
- 54% starting utilization, which leaves room to upsize cells;
- at least 80 ps of setup slack at freeze.

Kit update views
~~~~~~~~~~~~~~~~

``make kit-eco`` writes the update into ``build/kit_eco`` from the installed kit, and nothing
of it is committed. ``scripts/kit_eco.tcl`` reads every cell group of the SLVT Liberty at SS
and lists as banned each cell that has no ``ff``, ``latch`` or ``statetable`` group, drives
an output with a function, and is named with drive ``x1`` or a fractional ``xp`` size: 93
cells, ``TIEHIx1``, ``TIELOx1`` and the ``HB*xp67`` delay cells among them. The same script
writes copies of the kit's layer RC (``setRC.tcl``) and extraction rules
(``rcx_patterns.rules``) with the capacitance of M2 to M5 multiplied by 1.12. In the rules
this is the coupling and fringe columns of every table of those layers; the resistance
tables and the other layers stay as they are. The average signal wire of the layer RC file
lies on M2 to M5 at both levels, so its capacitance takes the same factor. It also writes
the SLVT Liberty of SS, TT and FF without the banned cells' groups (``lib/``), found by the
same query, for the corners of a level that uses SLVT.

``make check-kit-eco`` checks these files against the kit by other means: the banned list
against the SLVT cell LEF and the kit's names of sequential cells, each Liberty copy against
the kit's cells less those that the LEF bans, and the scale as the ratio of every scaled
value to the kit's, with every other value unchanged.

The update needs no RTL or test change, so no patch is applied and both ECO levels sign off
the frozen synthesized netlists.

ECO stages
~~~~~~~~~~

``make eco-engine`` and ``make eco-top`` run the ECO of a level on the frozen level's
``6_final.odb`` and write the level's outputs to ``build/lre_engine_eco`` or
``build/lre_array_eco``. A start stage (``flow/stages/eco_start.tcl``) records every frozen
cell's master and place and extracts the frozen layout with the scaled rules in a session of
its own, since extraction drops the router's patches from the wires that it reads. Then come
one or more rounds of two stages each (``eco_rounds``): three at the engine, the last of them
a swap round, and one at the top. The repair stage (``flow/stages/eco.tcl``, with the level's views in ``flow/LEVEL/eco.tcl``)
does the following:

#. It reads the database of the round, the frozen layout in the first and the routed layout
   of the round before in a later one, with the Liberty of every flavor that it holds, the
   banned list as don't-use, and the scaled layer RC.
#. It swaps each banned cell for its twin of the level's first flavor (LVT), which has the
   same footprint and pins, so that neither its place nor its wires change. The count is in
   ``reports/eco_banned_ROUND.txt``.
#. It removes the fill, estimates every net from placement, and then reads the extraction
   of the round's layout over those estimates. Each net that repair changes is then timed by
   its own estimate, and every other net by its extraction.
#. It repairs slew, capacitance and fanout, gives a buffer halfway from the driver to the
   loads that are still over 300 ps at SS, and gives the largest clock buffer to the driver
   of each clock net whose registers are over 63 ps at SS, which is about 58 ps at TT.
#. It repairs setup with a margin of 25 ps in the first round and 20 ps in the second, and
   hold with 6 ps. Buffer removal is skipped, so every cell of the frozen level stays.
   A swap round does none of this. It moves the cells of the paths under a margin of 15 ps
   to LVT, which keeps every pin and wire, and times them again on the extraction after
   each pass. Repair estimates the nets of each cell that it touches from placement, which
   is shorter than the wires that such a net keeps, so only a swap round reads the routed
   layout exactly.
#. It legalizes the new and resized cells with every other cell locked. A cell swapped to
   another flavor keeps its footprint and pins, so it stays locked and keeps its wires.

The routing stage (``flow/stages/eco_route.tcl``) routes globally and then in detail only the
nets that are new, whose pins changed or that reach a resized or moved cell, and the nets
of the last route's violations, the frozen route's in the first round. Every other net keeps its wires and
loses its guides, so that the router leaves it as it is. The router can stop with DRT-1231
on a pin among the frozen wires of other nets. ``scripts/eco_route.sh`` then routes that
pin's net as well, in a new attempt, up to six times. The stage fills the rows, connects the
supplies, and extracts at the new RC. The last round writes ``6_final`` and the change log
``reports/eco_changes.txt``: each cell that was added, removed, resized or moved against the
frozen layout, and whether it drives a clock net. ``scripts/eco_except.tcl`` writes the
frozen check's except list from the log (``signoff/lre_engine_eco.except.toml``), one reason
for each cell.

The top's ECO reads the engine ECO's abstract and models from
``build/lre_engine_eco/views`` and merges the engine ECO's GDS. It first checks that the new
abstract has the size and pins of the engine that the frozen top holds. Hold repair stays off
at the top, as in its frozen flow.

``make check-banned`` reads the final netlist of every level, frozen and ECO, against the
banned list, and fails on a missing or empty list, a netlist that can't be read, or any banned
instance.

Sign-off of the ECO levels
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/lre_engine_eco.toml`` and ``signoff/lre_array_eco.toml`` include the locked limits
of their level, which are those of the frozen level, and carry the frozen level's checks.
Their corners extract with the scaled rules. The engine uses no SLVT cell, so its
configuration names no Liberty and sign-off reads no SLVT Liberty. The top's layout takes
SLVT cells in repair since run top-grt-19 (2% of its cells), so the top's ECO must replace
the banned ones among them, and its corners read the kit's LVT and RVT Liberty with the
build's SLVT copy, in which a banned cell cannot be timed. The ``[frozen]`` table compares
the final layout with the frozen ``6_final.odb`` and keeps the ports, pin shapes and order,
outline, logic, clock tree and placement, except for the cells that the generated list
names. The top's ECO level takes the engine ECO's views and the engine ECO's sign-off run.

On the pre-closure engine of run engine-route-4 (run eco-engine-2, ``runs/eco-1.rst``) the
ECO found no banned cell, since the engine uses LVT and RVT only. The new RC took setup from
+17.2 ps to -19.2 ps, and repair brought it to +10.8 ps after routing, with 24 cells added,
73 resized and one moved. Its sign-off fails on routing, DRC, LVS and slew, as the frozen
level's does, and on the clock slew of one pin.

On the engine layout of run engine-route-6 (run eco-engine-3, ``runs/eco-2.rst``), the
ECO again found no banned cell. The new RC took setup from +17.7 ps to -38.8 ps; repair
resized 30 cells and added 4, and reached +10.1 ps on the frozen routes, but the reroute of
100 nets left -23.4 ps at sign-off, with hold at +6.8 ps. Its sign-off also fails on 4
resized cells that legalization moved, which the except list does not name. Its repair timed
each net that it changed by wire load models with no wire.

With repair on placement estimates of the changed nets and a second round on the first
one's extraction (run eco-engine-4, ``runs/eco-3.rst``), setup went from -38.8 ps to +24.3 ps
after the first repair, -127.5 ps after its route, +17.5 ps after the second repair and
+2.0 ps at sign-off, with hold at +8.8 ps. The ECO added 13 cells, resized 130 (most of them
flavor swaps) and moved 8, the upsized clock driver among them. The 8 slew pins and the clock
slew are mended (50.6 ps at TT). Sign-off reads SIGNOFF OPEN on 5 router violations and 3
LVS shorts: one of them lies on engine-route-6's own nets at the context memory's pins, and
the other four are the ECO's own, two beside a resized buffer that legalization moved under
a clock wire.

Run eco-engine-5 ran the second round again at 20 ps with the nets of the first round's
violations, which left 1 router violation and -15.1 ps, and then a swap round, whose 55
swaps to LVT took setup to +21.2 ps with every wire kept. Its sign-off reads SIGNOFF OPEN
with 29 checks passed: setup +21.2 ps, hold +8.0 ps, clock slew 50.8 ps at TT, no slew pin
and no LVS short. The one open item is a routing marker that engine-route-6 has too, M3
spacing between ``u_s7``'s gated clock net and the context memory's north-east corner. The
ECO added 14 cells, resized 194 (most of them flavor swaps) and moved 10, which the
generated except list names.

On the engine's signed-off layout, engine-route-7, the same stages (run eco-engine-6,
``runs/eco-4.rst``) took setup from -9.5 ps at the new RC to +19.6 ps, with hold at +9.4 ps
and no router violation. The third round found nothing to swap. The ECO added 8 cells,
resized 25 (16 of them flavor swaps) and moved 4, and its sign-off reads SIGNOFF PASS. On
the layout of the repaired RTL, engine-route-9, the same stages (run eco-engine-7,
``runs/eco-5.rst``) took setup from -21.4 ps to +24.4 ps with hold at +9.4 ps; the ECO added
10 cells, resized 19, swapped 64 to another flavor and moved 11, and its sign-off reads
SIGNOFF PASS.

The top's ECO has not run on a routed top of the current floorplan. A dry run on a copy of
top-route-5, with 20 cells moved onto their banned SLVT twins, replaced all 20 by their LVT
twins, and its repair placed 674 SLVT cells, none of them banned. The top's sign-off corners
could not time the planted cells, and the banned-cell check failed on them.
