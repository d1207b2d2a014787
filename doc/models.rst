Protocol models
===============

The engine's protocol and its pipeline are model-checked with two Murphi
models in ``model/``. The message model, ``lre_messages.m``, holds the send
scheduler, the peer, a timer and one engine that takes each ACK frame as one
atomic action. The pipeline model, ``lre_pipeline.m``, holds the engine cycle by
cycle, from the range buffer to the commit in S7, with all of its tables. Both
are written from the interface specification and the engine architecture.

Running the models
------------------

You run every model with ``make -C model model``. It needs the model checker
``rumur`` (Debian package ``rumur``) and a C compiler. The target generates
each verifier's C code into ``build/model/``, compiles it with ``cc -O2 -mcx16``
and runs it on 4 threads (``THREADS``) for at most 300 s. The target fails on a model error,
an assertion or invariant that fails, a ``cover`` statement that is never hit,
a time-out, or a log without a verdict. Each passing run leaves a one-line
summary in ``build/model/NAME.result`` and its full log beside it.

The pipeline model runs in two sizes. ``lre_pipeline`` is the file with one
connection, less eleven ``cover`` statements that need a second connection.
``lre_pipeline_two`` is derived from it by changing three constants
(``CONNECTIONS`` 2, ``NUMBERS`` 2, ``REOPENS`` 0).

Rumur's own deadlock check is turned off, because the environment (peer, hub,
scheduler) can always act. Progress is checked by the models' own properties,
described below.

Results
-------

These figures come from one run of ``make -C model`` on 4 threads, on the pipeline with the
walk floor, the forwarding of the design specification's section "Context visibility", and
the sent port's flags, the turn at the flight-map read port and the apply-stage wait of its
section "Memory ports and stalls". The run took 2 min 12 s in all on a loaded machine,
compilation included.

.. list-table::
   :header-rows: 1

   * - Verifier
     - Size
     - States
     - Rules fired
     - Time
   * - ``lre_messages``
     - 2 connections, window and ring of 4 slots, spaces 2 slots apart;
       connection 0 sends 2 packets in space 0 and 5 in space 1,
       connection 1 sends 1 packet in space 0
     - 2,070,470
     - 9,549,893
     - 32 s
   * - ``lre_pipeline``
     - 1 connection, 1 space, ``WALK_WIDTH`` 2, window 4, 3 packets,
       one re-open, at most 2 frames inside the engine
     - 2,000,585
     - 5,855,597
     - 13 s
   * - ``lre_pipeline_two``
     - 2 connections, 1 space, ``WALK_WIDTH`` 2, window 4; connection 0
       sends 2 packets and connection 1 none, each with at most 2 frames
       inside
     - 7,346,021
     - 28,808,486
     - 71 s

Message model
-------------

Contents
~~~~~~~~

The scheduler keeps a ledger of every packet it sent. It sends OPEN once per
connection, sends in increasing order within a space, keeps sender rules 1
to 3 (rule 3 is proposed below), may skip a number whose slot holds another
space's packet, and retires the oldest packet of a space once that space can
send no further (its probe timeout). It takes events from a one-entry event
queue and checks each against its ledger.

The sent port holds two commands. A command is applied as it arrives, unless
an earlier command is still held; a SEND into a slot in flight is held there.
The packet is delivered to the peer or lost when its record is written.

The peer builds a frame from any packet that it has received within its
window as the frame's largest, acknowledges any received subset of the
window (the largest always), and may send the frame bad instead. Because the
peer may use an older largest at any time, reordered and repeated frames are
covered without a network queue. The engine tiles the frame into descriptors,
walks them against the ring and commits the frame in one step: steps 1, 4, 5,
7 and 8 of the specification's loss recovery. Time is abstract: when a gap
packet 1 or 2 below the largest is found, the step chooses whether its loss
time has passed, with the packet 2 below never younger than the packet 1
below. The timer walks any space with a loss time, with the same choice.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - An event may name only a packet that the scheduler has in flight, or
       has retired and not yet seen ended. A commit may end only a present
       packet. No packet is both acknowledged and lost. A RETIRE may end only
       the packet it names.
   * - Data
     - A packet is present only when its slot is in flight and its record
       holds the frame's space and tag. Any mismatch reaches the scheduler
       as an event for a packet it does not have in flight.
   * - Order
     - Events leave one engine in commit order through one queue; the
       scheduler checks each against the ledger state at that point.
   * - Window claim
     - Every packet in flight of a frame's space lies inside that frame's
       window or above its largest.
   * - Loss-time claim
     - After every commit and walk, a packet left in flight at or below the
       stored largest is 1 or 2 below it, and the space has a loss time. A
       reordered older frame therefore never erases the newer loss time.
   * - Walk floor
     - For every good frame, no packet of its window more than 2 below the
       stored largest of its space is present, so the engine's walk may stop
       there. It is the loss-time claim seen from the next frame.
   * - Progress
     - In every state the scheduler is done, or one of its own actions (open,
       send, skip, retire, take an event, or the engine applying a held
       command) is possible. Each lowers the work left, so the scheduler can
       always finish without help from the peer. This covers the
       whole-window loss, where only a RETIRE lets the space go on.

The ``cover`` statements show that the runs reach a RETIRE that finds its
packet already ended, an event for a retired packet, a retire past a lost
window, skipped numbers, slots holding another space's or another lap's
packet, older frames that commit and keep the newer loss time, and timer
losses.

What it leaves out
~~~~~~~~~~~~~~~~~~

- RTT, congestion window and send times: the time threshold is a choice.
- Re-opening a connection; each connection is opened once.
- Packet-number wrap and the decoder's distance check of 2^19: numbers run
  from 0 and never wrap, and tags are exact.
- The third space. Connection 1 sends a single packet so that the run stays
  under five minutes; it only shares the sent port and the event queue.
- Frames older than the peer's current window of 4.
- Event back-pressure beyond one queue entry.

Pipeline model
--------------

Contents
~~~~~~~~

Each rule firing named ``clock`` is one ``core_clk`` cycle. Between cycles the
hub may put one descriptor into the registered range port (within its
credits) and the scheduler may put one command into the sent port. The cycle
then moves every stage at once, from S7 back to the port.

.. list-table::
   :header-rows: 1

   * - Stage or table
     - In the model
   * - P
     - registered range port, range buffer of 2 entries, sent port of 1 entry
   * - S1
     - walk control over the head descriptor, ``WALK_WIDTH`` numbers per step
       down to the walk floor, bank reads, the flight row read by a frame's
       first step and kept up with the commits of its connection, first read
       of the context and per-space memories, timer read and timer walk
   * - S2, S3
     - step tokens with the tags and flight bits read in S1; S2 removes the
       bits that the S7 commit of this cycle clears, S3 those that an older
       frame of the connection in S6 or the S7 commit clears
   * - Frame registers
     - the context version and per-space entry of the frame whose first
       step passed S3 last, loaded from the read of S1 or from the commit of
       their cycle, and taking every commit of their connection
   * - S4
     - pending acked, lost and time-candidate masks of the frame; the last
       step takes the frame registers, or the commit of its cycle, to S5
   * - S5, S6
     - RTT step and window step on the values passed to S5; S6 settles the
       time threshold
   * - Same connection
     - a frame's first step waits while an older frame of its connection is
       in S2 or S3, or in S4 with time candidates; a timer read waits while
       one is between its first read and its commit
   * - S7
     - commit: flight bits cleared, context and per-space entry written
   * - Memories
     - context and per-space entry per connection, one port, held by a frame
       in S6 for its commit and by an OPEN; a first read or a timer read
       then waits, and one beside the commit reads the written entry
   * - Banks
     - ``WALK_WIDTH`` banks; a SEND takes its bank first and the walk step
       that needs it waits
   * - Sent port, check
     - a command waits while a frame or walk of its connection is between
       its first read and its commit. Once it has waited, no frame or timer
       read of its connection starts. A SEND also waits for the flight-map
       read port in every cycle in which a first step of another connection
       is due and the turn does not hold it, whether or not that step then
       goes, and it then takes the turn. A RETIRE or an OPEN reads no row
       and never waits for the port.
   * - Turn
     - the first step due in the next cycle waits and the SEND reads the
       port, unless that step waited the last cycle for nothing but
       commands of other connections (``first_waited``). The step then reads
       the port, and the SEND loses it again and keeps its turn.
   * - Sent port, apply stage
     - a SEND into a bank of a first step of another connection, or an OPEN
       beside the first step of such a frame, holds the step, except that it
       waits a cycle (``command_yield``) when the step has ``first_waited``
       set and nothing else holds it. An OPEN there also waits for the memory
       port of a commit.

This follows the specification's rule for two frames of one connection, as
the design specification's section "Context visibility" builds it. The
last-result registers of S5 and S6 that the architecture first described are
not in the model; findings 3 to 5 below were found with them. The model's walk
floor is 2 below the per-space entry at the first step, or the bottom of the
window. The engine's copy of the entry may be older or missing, which only
lengthens the walk.

The context is abstract. The memory holds a version that every commit and
every OPEN advances, and each frame carries the version it read. A ghost
count gives each frame, at its first read, the number of updates that must
come before it.

The engine checks a command at the head in one cycle and applies it from the
apply stage in a later one, while it checks the next command. The model's sent
port holds one command, which it checks and applies in the same cycle, except
where the apply stage changes what a first step of another connection does.
A SEND that passes its check through its turn while the step that the turn
held needs its bank, and an OPEN that lets such a step go from the check stage
or waits for a commit, stand in the apply stage for at least one cycle
(``command_checked``) and are applied from there. Two choices stand for the
cycle before a command reached the head:

- A SEND or OPEN new at the head that would hold a first step of another
  connection may have passed its check in the last cycle and stand in the
  apply stage already (``ahead``). A SEND cannot have done so in a cycle in
  which the read port served a first step. The model checks nothing else of
  that cycle, so the choice also allows some orders that the engine cannot
  produce.
- A SEND that arrives right behind a RETIRE or OPEN that left the apply stage
  beside a first step may have been checked beside it and lost the read port
  (``behind``). This is the only way in which the model reaches a SEND with a
  turn beside a step that has ``first_waited`` set, because with one entry it
  never checks one command while it applies another.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership and data
     - At commit, every lane of the acked and lost masks is in flight and its
       record holds the frame's tag, and no lane is both.
   * - Order and forwarding
     - The context version used in S5 and in S6 equals the frame's ghost
       count, so every frame sees every earlier commit of its connection,
       including a second frame that enters within 8 cycles of a one-step
       frame. So does the version behind the recovery state that S3 uses:
       the commit of its cycle, the frame in S6, the memory for a first step,
       or the frame registers. S3 never meets an older frame of its
       connection in S6 that has time candidates. Once a connection is idle,
       the memory version equals the ghost count.
   * - Stale memory
     - The flight map, records and memories are undefined until OPEN, so a
       read of a connection that was never opened stops the run.
   * - Sent-port wait
     - No frame and no timer walk of a connection starts while a command of
       that connection waits at the head, so the command waits only for the
       work that had started when it arrived.
   * - Read port
     - A RETIRE or an OPEN never waits for the flight-map read port, and a
       RETIRE that nothing of its connection holds is applied. A SEND loses
       the port only in a cycle in which the port serves a first step of
       another connection, and it never reads its own row in such a cycle.
       No first step goes while the port serves a SEND, and none reads the
       row beside a SEND that is checked and applied in that cycle.
   * - Waits for commands
     - A SEND loses the read port at most two cycles in a row. No first step
       waits two cycles in a row for nothing but commands of other
       connections (the turn, the bank of a SEND, the memory port of an
       OPEN).
   * - Deadlock
     - In a cycle where nothing moves, no stage holds a token and a frame is
       not waiting for the hub, nothing may wait in the buffer, the sent
       port or walk control.

The ``cover`` statements show sent-port commands waiting for a frame, walk
control holding a frame behind a command of its connection, SENDs losing
the flight-map read port to a first step (one that something else holds,
one that waited for commands while the SEND kept its turn, and one beside
the command ahead of the SEND), the turn holding a first step, a SEND taking
its turn into the apply stage and waiting a cycle there, an OPEN letting a
first step go from the check stage and waiting in the apply stage for a
commit, commands waiting a cycle for a first step that waited for commands,
a first step going beside a RETIRE of another connection, walk steps
waiting for a SEND's bank, first reads waiting for a memory write,
frames waiting for an older frame of their connection, first steps that go
beside an older frame of their connection in S4 and in S5, first reads beside
a commit of their connection, S3 taking the masks of a frame in S6, lane
setup taking a commit, frame registers loading a commit in place of the
memory read and taking a later commit, and timer walks. The two-connection
size has frames of one step only, so its derivation drops the cover of lane
setup, which needs a later step. The one-connection size has no first step of
another connection and drops the eleven covers of the read port, the turn and
the apply stage.

At the two-connection size the SENDs of connection 0 meet the frames of
connection 1, two of which can be inside at a time. A SEND can therefore lose
the read port to a first step that waits for the older frame of its
connection, and its turn then holds that step alone. Connection 1 sends
nothing, so its frames are the only first steps that a SEND meets.

What it leaves out
~~~~~~~~~~~~~~~~~~

- One space only: the context and the per-space entry are read and written
  together. The three per-space writes of an OPEN are therefore not modelled
  (see the open point below).
- No slot is reused by a later packet (3 packets in 4 slots), so tag
  mismatches are checked in the message model only. For the same reason no
  largest reaches 3, and losses by packet threshold (step 4 and the S4
  lost mask) are checked in the message model only; losses here come from
  the time threshold in S6.
- A range buffer of 2 entries and a sent port of 1 entry, where the design has
  8 and 2, credits that return at once, and an event port that is always
  ready.
- At most 2 frames of each connection inside the engine, and versions
  counted modulo 4.
- RTT, window, send times and ``now``; the time threshold is a choice in S6.
  The recovery state is part of the abstract context: the model checks which
  version S3 uses, not the values.
- The walk floor never ends a walk early at these sizes, because no window
  holds more than 3 packets below its largest. Its soundness is checked in
  the message model instead.
- Reset, counters, recovery-period ageing and the decoder.
- The specification's limit of four frames waiting for their events, since
  the event port is always ready.
- Most of the sent port's apply stage. Outside the cases described above, a
  command is applied in the cycle of its check. The model never checks a
  command while another is applied, except through ``behind``, so it leaves
  out the wait of a SEND behind a SEND in the apply stage while a walk is in
  progress, and the apply stage's wait for a commit that updates the flight
  map. The slot of a held SEND is read without the flight-map read port.
- A command and the first step of a frame of its own connection can go in
  one cycle, the command first, because a frame holds its connection's
  commands only from its first step.
- The first step of a timer walk reads no memory, because the model's timer
  read already did, so neither a commit nor an OPEN holds it.
- The bound on a command's wait. The model checks that nothing of its
  connection starts behind it, that a SEND loses the read port at most two
  cycles in a row, that a first step waits at most one cycle for commands of
  other connections, and that nothing deadlocks. The engine bench measures
  the bound (``+test=own_frames``, ``+test=other_frames``,
  ``+test=port_stress``).

Findings
--------

Each finding below is given with its trace in short form, whether the
specification or the model was wrong, and a testbench case at the top level.
Findings 3 to 5 were found with the forwarding that the architecture
describes (last-result registers of S5 and S6, forwarded by connection) and
an earlier wording of the specification. The specification now makes a
frame wait for the commit of an older frame of its connection, which removes
all three; the model carries that rule and passes.

1. Held SEND stops the sent port for good (specification)
   OPEN connection 0; SEND space 1 numbers 0, 1 and 2 (slots 2, 3 and 0),
   number 0 delivered, 1 and 2 lost; SEND space 0 number 0 (slot 0) is held
   behind space 1 number 2; OPEN connection 1 fills the port. No frame can
   end space 1 number 2, and a RETIRE of it cannot enter the port, so both
   connections stop. The specification allows the SEND because it only says
   that such a number may be skipped. Testbench case: send Handshake 2 into
   the slot of Initial 0 while Initial 0 is in flight; check that
   ``sent_ready`` stays low, ``HELD`` counts 1, and that an ACK of Initial 0
   releases the SEND after its commit.

2. RETIRE ends another space's packet (specification)
   OPEN connection 0; SEND space 1 numbers 0 and 1, space 0 numbers 0 and 1
   (number 0 lost); a frame of space 0 with largest 1 acknowledges 1 and
   finds 0 past its loss time; before the scheduler takes that event it
   sends space 1 number 2 into slot 0, now free, and then retires space 0
   number 0 at its probe timeout. The RETIRE clears the flight bit of space 1
   number 2, whose acknowledgement is then never reported. Testbench case:
   the same sequence at the top level, checking that the RETIRE clears
   whatever record holds the slot and that no later event names space 1
   number 2.

3. A younger frame acknowledges a packet that an older frame declares lost
   (architecture)
   SEND 0 and 1; frame A with largest 1 acknowledges 1 and keeps 0 as a gap
   lane 1 below the largest; frame B with largest 0 follows one cycle later.
   B's compare in S3 sees 0 in flight, since A settles its time threshold
   only in S6. A finds 0 past its loss time and commits it lost; B then
   commits 0 as acknowledged, and the commit finds it no longer in flight.
   Testbench case: send packet 0, send packet 1 2 ms later, send an ACK of 1
   (largest 1, First ACK Range 0) 0.1 ms after packet 1 and an ACK of 0
   (largest 0) on the next frame slot; expect 1 acknowledged and 0 lost in
   the first event, and empty masks in the second.

4. Forwarding misses a commit behind another connection's frame
   (architecture)
   Connection 0 frame A, connection 1 frame B and connection 0 frame C, each
   of one step, enter two cycles apart. C reads the memories before A's
   commit write. When C reaches S5, A has committed and both last-result
   registers hold B's result, so C uses its stale read. Testbench case: the
   same three frames on one engine with two open connections; the window in
   C's event must count the bytes of both A and C.

5. A re-opened connection forwards its previous life (architecture)
   OPEN, SEND 0, frame A of largest 0, OPEN again (it waits for A), then a
   frame B. B's S5 takes A's result from the last-result register instead of
   the fresh context. Testbench case: acknowledge a packet, re-open the
   connection while that frame is in the pipeline, send and acknowledge a
   packet; the window in the last event must grow from ``INIT_CWND``.

6. A timer walk reads a context that a frame is about to change
   (specification)
   OPEN, SEND 0 to 2, a frame of largest 2 leaves a loss time, a frame of
   largest 0 follows; the timer reads the connection while the second frame
   is in S5, and the walk then uses that read after the frame's commit. The
   specification's wait covers two frames of one connection but not a timer
   read, so the model applies the same wait to timer reads. Testbench case:
   leave a packet to the timer and deliver an ACK of the connection in the
   cycles just before the loss time; the TIMER event's window must include
   that ACK's update.

7. Two timer walks of one window (model)
   A timer walk whose single step leaves walk control in a cycle let the
   model read the timer again in that same cycle; both walks declared the
   packet lost. The specification reads the timer only in an idle cycle,
   which the model had not kept, so the model was corrected. Testbench case:
   leave one packet to the timer alone; exactly one TIMER event may name it.

8. Model errors found on the way: a tag type too narrow for 6 packet
   numbers; the ledger marked retired after a RETIRE that had already ended
   its packet; S5 reading a result register that S6 had written in the same
   cycle; a deadlock check that counted a frame waiting for the hub's next
   descriptor. Each was a fault of the model and was corrected there.

Decisions and proposed specification wording
--------------------------------------------

The models kept the specification where it was definite and decided the
points below. Each is worded for the interface specification.

Sender rule 3 (Sent port, Sender rules; findings 1 and 2)
   "3. The scheduler never offers a SEND for a packet number whose slot
   holds, by its own records, a packet in flight of any space. It skips the
   number when the occupant belongs to another space, or retires the
   occupant first. A held SEND stops every command behind it, a RETIRE of the
   occupant included, so the hold only guards against a scheduler fault."

RETIRE racing a commit (Sent port, RETIRE)
   "A RETIRE can find its packet already acknowledged or lost by a frame
   that committed before the RETIRE was applied. The engine then changes
   nothing, and that frame's event reports the packet. The scheduler must
   accept this one report for a packet that it has retired." RETIRE keeps
   clearing whichever packet holds the slot, since with rule 3 the slot can
   hold no other packet and the clear needs no bank read.

Record before acknowledgement (Sent port, SEND)
   "The scheduler offers a SEND before the packet leaves, so that its record
   is written before an ACK of it can arrive. A frame that acknowledges a
   packet whose record is not yet written does not see the packet." The
   message model delivers a packet only once its record is written.

Read in the commit cycle (Where requests meet, two frames of one connection)
   The specification lets the second frame's first step go in the cycle of
   the first frame's commit and read the committed state, while the port
   rule gives that cycle to the commit write. The model takes the commit's
   write data as the read, without the port, for a frame of the same
   connection only: "In the cycle of a commit, a first read of the same
   connection takes the values being written and needs no memory port; a
   first read of another connection waits a cycle." The engine as built
   registers the commit's address a cycle early, from S6, so the model now
   holds the port in that cycle, and a first read beside the commit, of any
   connection, reads the written entry.

Timer reads (Loss recovery, Timer; finding 6)
   "A timer read of a connection waits, like a frame's first step, while a
   frame of that connection is between its first read and the stage before
   its commit."

Idle cycle (Loss recovery, Timer; finding 7)
   "An idle cycle is one in which the range buffer is empty and walk control
   is idle: it takes no step, holds no descriptor or frame that waits for its
   next one, and drops nothing."

OPEN (Where requests meet, OPEN and ranges)
   "A frame uses the connection's state as it is at the frame's first read."
   This replaces "when its first descriptor leaves the range buffer", which
   is later than the read for a frame of several descriptors.

Sent-port wait
   "The wait covers the commit cycle itself: a command of the connection is
   applied at the earliest in the cycle after the commit."

Time threshold
   Both models treat the time threshold as a choice, with one rule kept: the
   packet 2 below the largest is never found younger than the packet 1
   below, since it was sent first.

Open point
~~~~~~~~~~

An OPEN writes three per-space entries, one per cycle, on a single port. A
frame of that connection whose first read falls between those writes would
see a half-opened connection. The pipeline model holds one space and does not
show this case. A proposed rule is that first reads and timer reads of a
connection wait until its OPEN has written every entry.

Planted faults
--------------

Each fault below was planted in a copy in a build folder, never in
``model/``, and each failed as expected. The first table holds the faults
planted in the pipeline model before the forwarding, the second those
planted after it.

.. list-table::
   :header-rows: 1

   * - Model and size
     - Planted fault
     - Result
     - States to the failure
   * - message
     - tag left out of the presence check
     - "event names a packet the sender has no longer outstanding": the
       record of space 1 number 4 answered for number 0, retired a lap before
     - 34,154
   * - message
     - an older frame rewrites the loss time
     - invariant "loss time covers packets left in flight" fails
     - 3,093
   * - message
     - sender rule 3 removed (the specification as it stood)
     - findings 1 and 2
     - 129 and 3,417
   * - pipeline, one connection
     - a frame does not wait for an older frame of its connection
     - "S5 uses a stale context"
     - 1,134
   * - pipeline, two connections
     - the same
     - "S5 uses a stale context"
     - 5,006
   * - pipeline, one connection
     - the read in the commit cycle returns the memory before the write
     - "S5 uses a stale context"
     - 10,066
   * - pipeline, two connections
     - the same
     - "S5 uses a stale context"
     - 2,125
   * - pipeline, one connection
     - sent-port wait removed
     - "commit ends a packet that is not in flight": a re-open cleared the
       flight bits under a frame in the pipeline
     - 11,983
   * - pipeline, one connection
     - timer reads do not wait (finding 6)
     - "S5 uses a stale context"
     - 174,419

.. list-table::
   :header-rows: 1

   * - Model and size
     - Planted fault
     - Result
     - States to the failure
   * - message
     - the walk floor 1 below the stored largest instead of 2
     - "the walk floor passes over a packet in flight", on a packet 2 below
     - 3,766
   * - pipeline, one connection
     - a first step goes beside an older frame in S4 that has time candidates
     - "compare meets an older frame before its time threshold"; with that
       assertion removed, "commit ends a packet that is not in flight"
     - 21,740; 5,038
   * - pipeline, one connection
     - a first step goes beside an older frame in S3
     - "S3 uses a stale recovery state"
     - 2,453
   * - pipeline, one connection
     - the first step waits for nothing
     - "S3 uses a stale recovery state"
     - 4,299
   * - pipeline, two connections
     - the same
     - "S3 uses a stale recovery state"
     - 1,705
   * - pipeline, one connection
     - S3 keeps the flight bits that an older frame in S6 clears
     - "commit ends a packet that is not in flight"
     - 30,320
   * - pipeline, one connection
     - lane setup keeps the flight bits that the commit of its cycle clears
     - "commit ends a packet that is not in flight"
     - 135,898
   * - pipeline, one connection
     - the frame registers do not take the commits of their connection
     - "S5 uses a stale context"
     - 3,746
   * - pipeline, one connection
     - a first read goes while a frame in S6 holds the memory port
     - "S3 uses a stale recovery state"
     - 9,725
   * - pipeline, one connection
     - a first read beside a commit returns the memory before the write
     - "S5 uses a stale context"
     - 48,491
   * - pipeline, two connections
     - the same
     - "S5 uses a stale context"
     - 14,702
   * - pipeline, one connection
     - sent-port wait removed
     - "S3 uses a stale recovery state": an OPEN applied under a frame in the
       pipeline
     - 541
   * - pipeline, one connection
     - timer reads do not wait
     - "S3 uses a stale recovery state"
     - 162,988
   * - pipeline, one connection
     - walk control starts a frame behind a command of its connection that
       waits (engine bench ``+test=own_frames``)
     - "a frame starts while a command of its connection waits"
     - 430
   * - pipeline, one connection
     - a timer read does not wait for a command of its connection
     - "a timer walk starts while a command of its connection waits"
     - 67,695
   * - pipeline, two connections
     - a RETIRE or an OPEN waits for the read port and takes the turn, as a
       SEND does
     - "a RETIRE or an OPEN waits for the flight-map read port"; without
       it, "a RETIRE waits while nothing of its connection holds it";
       without both, no property fails and only the cover "first step goes
       beside a RETIRE of another connection" is not hit
     - 78; 482; 7,355,923 (all)
   * - pipeline, two connections
     - no ``command_yield``
     - "a first step waits two cycles in a row for commands of other
       connections": a SEND that took its turn holds the step again from
       the apply stage
     - 20,216
   * - pipeline, two connections
     - the turn holds a first step that has ``first_waited`` set
     - "a first step waits two cycles in a row for commands of other
       connections": a SEND right behind an OPEN
     - 1,223
   * - pipeline, two connections
     - a SEND is checked in a cycle in which the read port serves a first
       step
     - "a SEND reads its flight-map row beside a first step of another
       connection"
     - 101
   * - pipeline, two connections
     - a SEND waits for the read port only while the first step can go
     - "a SEND reads its flight-map row beside a first step of another
       connection"
     - 2,392
   * - pipeline, two connections
     - no turn after a lost read port
     - "a SEND loses the flight-map read port three cycles in a row"
     - 4,772
   * - pipeline, two connections
     - the turn is taken, but the first step is not held
     - "a first step goes while the flight-map read port serves a SEND"
     - 8,469

The missing ``command_yield`` is found only because a SEND that takes its
turn into a bank of the step stands in the apply stage for a cycle, and the
turn that holds a step with ``first_waited`` set only through ``behind``. In
copies that apply such a SEND at once, or that have no ``behind``, these
faults pass and only the covers of those two devices are not hit.

Sizes were chosen by their run time. The one-connection pipeline with 4
packets (so that the packet threshold of 3 is reached) has 24,548,385 states
and took 278 s on a loaded machine, too close to the limit; with 5 packets
(a reused slot) it did not finish in 400 s. Both are therefore left out. A
copy with three connections, which is the two-connection size with a
connection 2 that, like connection 1, sends nothing, and with one frame of
largest 0 at a time for each of them, passes with 19,093,882 states in
270 s. It is left out too. With a RETIRE or an OPEN that waits for the read
port, and without the two assertions on RETIRE and OPEN, this copy passes as
well (19,353,194 states in 275 s), and only the cover of a first step beside
a RETIRE is not hit.
