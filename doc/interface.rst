Interface specification
=======================

The loss-recovery engine array (``lre_array``) keeps a record of every QUIC packet that the
appliance sends on its eight test ports, matches the peers' ACK frames against those records,
declares packets lost by the packet and time thresholds of RFC 9002 (section 6.1), and keeps
each connection's RTT estimate and NewReno congestion window (RFC 9002, sections 5 and 7). This
document states what you see at the ports and registers of ``lre_array`` and of its hardened
partition ``lre_engine``, fully enough to build a model or a testbench from it. The floorplan,
clocking and pipeline are in the Design specification.

Conventions
-----------

Packet numbers inside the block are 32 bits wide and compared in serial-number arithmetic: a is
below b when ``(b - a) mod 2^32`` lies in 1 to 2^31 - 1. Times are counts of the 6.4 ns
timebase tick (``now``) and are compared the same way. All buses are little-endian: bit 0 is
the least significant bit, and byte 0 of a stream beat is ``data[7:0]``.

A transfer on a valid/ready port happens in every rising edge of its clock at which both valid
and ready are high. Valid never depends on ready. Once valid is high, the data and valid are
held until the transfer. Ready may fall without a transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Reset
     - Domain holds
   * - ``core_clk``
     - 1,204.7 ps
     - reference
     - ``core_rst_n``
     - decoder, steering, merge, counters, ``now``, the eight engines
   * - ``cfg_clk``
     - 2,409.4 ps
     - ``core_clk`` divided by 2, rising edges aligned, timed as synchronous
     - ``cfg_rst_n``
     - AXI4-Lite slave and configuration registers
   * - ``time_clk``
     - 6,400 ps
     - asynchronous to both
     - ``time_rst_n``
     - 32-bit time count and its Gray code

In the scan shift mode (``scan_en`` = 1, ``test_mode`` = 1) every clock runs at 100 MHz.

Each reset is active low. You may assert and release it at any time, with no relation to its
clock. It reaches its domain through a two-stage synchronizer in that domain, so ``cfg_rst_n``
and ``time_rst_n`` act on the second or third rising edge of their clock after each pin change.
The flip-flops of their domain, and with them ``s_axi_awready``, ``s_axi_wready``,
``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``, take their reset state at the next
edge, and an AXI transfer taken at that edge is dropped with everything else in progress.
The synchronized core reset then passes one more register on its way to each region of the
die, so ``core_rst_n`` acts on the third or fourth rising edge of ``core_clk``. It acts in the
same cycle in every core unit and at the ``core_rst_n`` port of every engine. The top's core
flip-flops, and with them ``ack_ready``, every ``sent_ready`` and ``evt_valid``, take their
reset state at the next edge, and a beat or command taken at that edge is dropped with
everything else in progress. The engines' flip-flops follow one edge later (see "Engine
ports"). A release is counted the same way: the reset ends on the same edges after the pin
rises, the flip-flops leave their reset state at the next edge, and ``ack_ready``, every
``sent_ready`` and the AXI ready outputs rise at that edge.
``test_mode`` = 1 bypasses every reset synchronizer, so that scan controls the resets
directly, and the configuration and time flip-flops take their reset state at the first
rising edge of their clock after the pin change. The core reset still passes its region
registers, so in test mode it acts on the first rising edge of ``core_clk`` after the pin
change, and the top's core flip-flops take their reset state at the second. ``ack_ready`` and
``sent_ready`` are therefore still 1 after the first edge and fall only after the second.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - two synchronizer stages, the region register, the engine's registered reset port, and one cycle of reset at every core flip-flop
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - two synchronizer stages, one cycle of reset at every configuration flip-flop, and an AXI transfer in progress
   * - ``time_rst_n``
     - 4 ``time_clk`` cycles
     - two synchronizer stages in the time domain, and at least three ``core_clk`` edges of the synchronized time reset, which the core sees through its own two-stage synchronizer

A pin held low for 4 cycles gives at least 3 cycles of synchronized reset, even when the first
stage takes the assertion a cycle late and the release on time. The core reset's region
register and the engine's port register delay the start and the end of the reset by the same
cycle, so they do not shorten it, and 4 ``core_clk`` cycles still give every core flip-flop at
least 3 cycles of reset.

The clocks must run during reset. The resets are independent: you can hold any set of them
low and release them in any order.

What each reset does alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n``
   Every core-domain register with a defined reset value returns to it. Every connection is
   closed, every buffer, pipeline stage, credit and event is dropped, every counter reads 0 and
   ``now`` restarts from 0. The flight map and the memories are not cleared: a connection's
   state is initialized by its open command, so stale contents are never read. While the core
   reset is seen, ``ack_ready``, every ``sent_ready`` and ``evt_valid`` are 0. AXI transfers
   still complete: a read of a counter returns 0, a read of ``TIME`` returns 0, and a write to
   a counter has no effect.

``cfg_rst_n``
   The configuration registers return to their reset values, which the engines use at once.
   While the configuration reset is seen, ``s_axi_awready``, ``s_axi_wready``,
   ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, and a transfer in progress
   is dropped without a response. When the reset acts on a counter write whose address and
   data have both been taken and whose response has not completed, the write may or may not
   clear the counter. Its response is dropped. Traffic on the core ports goes on.

``time_rst_n``
   The time count returns to 0 and holds there for 4 ``time_clk`` rising edges after the
   reset is released, and reads 1 after the fifth, so that its Gray code then changes one bit
   at a time. ``now`` never steps back
   and never jumps: it holds its value while the core sees the synchronized time reset and for
   two ``core_clk`` cycles after, then takes the next sample as its new base and goes on from
   its held value. Nothing else changes. A time reset costs ``now`` the ticks it misses.

``now``
-------

``now`` is a 32-bit core-domain count of 6.4 ns ticks. In each ``core_clk`` cycle it adds the
difference between the two latest synchronized samples of the Gray-coded time count, limited to
3. Because a tick is 5.3 core cycles, the limit never binds in normal operation. After a core
reset, ``now`` stays 0 for three ``core_clk`` cycles and then follows the time count. ``now`` wraps
after 2^32 ticks (27.5 s). Every engine registers ``now`` at its port, one cycle behind the top.

Top level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``cfg_clk``, ``time_clk``
     - in
     - 1
     -
     - clocks
   * - ``core_rst_n``, ``cfg_rst_n``, ``time_rst_n``
     - in
     - 1
     - async
     - resets, active low
   * - ``ack_valid``, ``ack_ready``
     - in, out
     - 1
     - core
     - ACK stream handshake
   * - ``ack_data``
     - in
     - 64
     - core
     - frame payload, byte 0 in bits 7:0
   * - ``ack_keep``
     - in
     - 8
     - core
     - valid bytes of the beat, contiguous from byte 0
   * - ``ack_last``
     - in
     - 1
     - core
     - final beat of the frame
   * - ``ack_cid``
     - in
     - 9
     - core
     - bits 8:6 select the engine, bits 5:0 the connection; held for the whole frame
   * - ``ack_space``
     - in
     - 2
     - core
     - packet-number space (0 Initial, 1 Handshake, 2 application data); held for the whole frame
   * - ``sent_valid``, ``sent_ready``
     - in, out
     - 8
     - core
     - one handshake per engine
   * - ``sent_data``
     - in
     - 768
     - core
     - engine k's record in bits 96k+95 to 96k
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - core
     - event stream handshake
   * - ``evt_data``
     - out
     - 128
     - core
     - event
   * - ``s_axi_*``
     - 
     - 
     - cfg
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37
     - 
     - scan chains: chain 4k+c is chain c of engine k, 32, 33 and 36 are the top's core chains, 34 its cfg chain, 35 its time chain; outside shift mode ``scan_in`` is not used and ``scan_out`` has no meaning, so do not sample it

Every input and output of the top is registered at the port, so no path runs from an input
to an output without a register. The external delays are the specification's: 540 ps on the
ACK stream, 480 ps on the sent records, 600 ps on the events and 1,325 ps on the AXI4-Lite
port, in and out, ready signals included.

Engine ports
------------

Every copy of ``lre_engine`` has the same ports. Every input and output is registered at the
port, with one exception: ``evt_ready`` drives the load enable of the event output register
through one gate, because a registered copy would learn of a transfer a cycle late and send
the event twice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, registered at the port
   * - ``range_valid``
     - in
     - 1
     - a range descriptor is on ``range_data`` this cycle
   * - ``range_data``
     - in
     - 77
     - range descriptor
   * - ``range_credit``
     - out
     - 1
     - one pulse for each descriptor that leaves the engine's 8-entry range buffer
   * - ``range_dropped``
     - out
     - 1
     - one pulse for each descriptor dropped because its connection is not open
   * - ``sent_valid``, ``sent_ready``
     - in, out
     - 1
     - sent-port handshake; ``sent_ready`` is registered
   * - ``sent_data``
     - in
     - 96
     - sent-port command
   * - ``sent_held``
     - out
     - 1
     - one pulse for each send command that finds its slot in flight and is held
   * - ``sent_dropped``
     - out
     - 1
     - one pulse for each sent-port command that is dropped
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1
     - event handshake; ``evt_ready`` may be registered by the receiver
   * - ``evt_data``
     - out
     - 125
     - event, without the engine number
   * - ``cfg_init_cwnd``
     - in
     - 24
     - initial congestion window, bytes
   * - ``cfg_min_cwnd``
     - in
     - 24
     - minimum congestion window, bytes
   * - ``cfg_max_datagram``
     - in
     - 14
     - maximum datagram size, bytes
   * - ``cfg_init_rtt``
     - in
     - 28
     - initial RTT, ticks
   * - ``cfg_max_ack_delay``
     - in
     - 24
     - peer's maximum ACK delay, ticks
   * - ``cfg_granularity``
     - in
     - 24
     - timer granularity, ticks
   * - ``now``
     - in
     - 32
     - timebase
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, one clock domain each

The range port has no ready signal. The hub keeps one credit counter per engine, starts it at
8 after reset, spends a credit on each descriptor it sends and gets one back with each
``range_credit`` pulse, so the engine's buffer never overflows. A descriptor that arrives with
the buffer full is a protocol error of the hub and is lost.

The engine's reset needs ``core_rst_n`` low at one rising edge of ``core_clk``: every engine
flip-flop with a reset value takes it at the next edge. Until then the ports show their state
from before the reset, so a descriptor or command taken at either of these two edges is
dropped with everything else in progress, and an event taken at either edge is one from
before the reset. In the cycle after the second edge,
``sent_ready`` and ``evt_valid`` are 0, and from then on nothing of the traffic before the reset
comes out: no event and no pulse on ``range_credit``, ``range_dropped``, ``sent_held`` or
``sent_dropped``. A command offered in that first cycle is taken when ``sent_ready`` rises in the
next.

The ``cfg_*`` inputs are static. They come from the configuration registers in the ``cfg_clk``
domain and are timed as synchronous paths into ``core_clk``. A change takes effect in every
engine within 3 ``core_clk`` cycles, counted from the ``cfg_clk`` edge at which the slave has
taken both the write's address and data. An OPEN transferred on the top's sent port 3 or more
cycles after that edge uses the new ``INIT_CWND``. One transferred 3 or more cycles before it
uses the old value if it does not wait at the sent port. Any other OPEN uses either. If you
change a value while traffic flows, each frame uses either the old or the new value, and the
order is free.

ACK stream
----------

One ACK frame (RFC 9000, section 19.3) is one packet on the ACK stream, starting with its type
byte in byte 0 of the first beat. ``ack_keep`` marks the valid bytes of a beat and must be
contiguous from byte 0. Every beat but the last has all eight bytes valid. ``ack_cid`` and
``ack_space`` must hold for the whole frame.

The decoder accepts frame types 0x02 (ACK) and 0x03 (ACK_ECN), each in a one-byte type field.
It reads Largest Acknowledged, ACK Delay, ACK Range Count and First ACK Range, then each ACK
Range (Gap and ACK Range Length), then the three ECN counts of an ACK_ECN frame, all as
variable-length integers (RFC 9000, section 16). It checks the frame in 62-bit arithmetic. A
frame is bad when any of these holds:

- the type is neither 0x02 nor 0x03, or ``ack_space`` is 3;
- the frame ends before its last field, or has bytes after it;
- a beat other than the last has a byte that is not kept, or ``ack_keep`` is not contiguous
  from byte 0, or the last beat keeps no byte;
- a range reaches below packet number 0 (First ACK Range above Largest Acknowledged, or a
  Gap or ACK Range Length that makes a smallest packet number negative);
- its engine (``ack_cid[8:6]``) sees its Largest Acknowledged as 2^19 or more away from the
  stored largest acknowledged of that connection and space (the engine checks this one).

The decoder then clips every range and gap to the window of 32 packet numbers that ends at
Largest Acknowledged (fewer when Largest Acknowledged is below 31), and cuts packet numbers to
their low 32 bits. Ranges wholly below the window give no descriptor but are still parsed and
checked.

Range descriptors
~~~~~~~~~~~~~~~~~

The decoder sends each frame to its engine as one or more range descriptors, one per cycle at
most, and never interleaves two frames. The descriptors of a frame tile its window from the top
down: each covers one acknowledged range and the gap below it, and the last one's gap reaches
the bottom of the window. A descriptor therefore covers ``range_length + gap_length`` packet
numbers, from ``high`` downwards.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``connection``
     - ``ack_cid[5:0]``
   * - 7:6
     - ``space``
     - ``ack_space``
   * - 39:8
     - ``high``
     - highest packet number of the range, low 32 bits
   * - 44:40
     - ``range_length_m1``
     - acknowledged packets in the range, minus 1
   * - 49:45
     - ``gap_length``
     - unacknowledged packet numbers below the range that this descriptor also covers
   * - 50
     - ``first``
     - first descriptor of the frame; its ``high`` is the frame's Largest Acknowledged
   * - 51
     - ``last``
     - last descriptor of the frame
   * - 52
     - ``good``
     - with ``last``: 1 if the frame passed every check of the decoder
   * - 76:53
     - ``ack_delay``
     - with ``first``: ACK Delay in ticks, ``(ACK Delay << ACK_DELAY_EXP) * 625 / 4`` rounded down, saturating at 2^24 - 1

Descriptors leave before the frame ends, so only the last one says whether the frame was
good. A frame that fails a check, or ends early, still gets a last descriptor with ``good`` =
0, issued after the frame's final beat. Descriptors already issued stand, and the fields of the
bad last descriptor other than ``connection``, ``space`` and the flags carry no meaning. A bad
frame issues at most one descriptor for each of its ranges that reach into the window, a range
whose Gap was read before the frame failed included, and a single one when it ends before its
First ACK Range. A frame that fails the type or ``ack_space`` check gets only one descriptor, with ``first`` =
``last`` = 1, ``good`` = 0 and ``high`` = 0. A beat's bytes are taken up to its first byte
that is not kept. A last beat that does not keep byte 0 (``ack_keep`` of 0x00 or 0xC0, for
example) counts as one byte, its byte 0, so that the frame still ends with that beat. Either
makes the frame bad, and the next beat starts a new frame with its own ``ack_cid`` and
``ack_space``.

Sent port
---------

Each engine has its own sent port, ``sent_valid[k]``, ``sent_ready[k]`` and
``sent_data[96k+95:96k]`` at the top. A command is one of three kinds.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 SEND, 1 OPEN, 2 RETIRE, 3 reserved
   * - 7:2
     - ``connection``
     - connection within the engine
   * - 9:8
     - ``space``
     - packet-number space, 0 to 2
   * - 41:10
     - ``packet_number``
     - low 32 bits of the packet number (SEND, RETIRE)
   * - 55:42
     - ``size``
     - bytes on the wire (SEND)
   * - 56
     - ``ack_eliciting``
     - the packet is ack-eliciting (SEND)
   * - 95:57
     - reserved
     - ignored

SEND
   Records a sent packet. Its slot within the connection is ``(packet_number + 8 * space) mod
   32``, so the three spaces start 8 slots apart. The engine writes the record (send time,
   size, flag, space and packet-number bits 19 to 5) into the slot's ring bank and sets the
   slot's in-flight bit. The send time is ``now`` as the engine sees it in the cycle of the
   write. If the slot still holds a packet in flight, the command is held at the port
   (``sent_ready`` stays 0) until the slot is freed by an acknowledgement, a loss or a
   RETIRE, and the ``HELD`` counter of the engine counts it once.

OPEN
   Opens the connection, or opens it again. The engine writes the connection's context with
   the configured initial values (window ``INIT_CWND``, slow-start threshold unlimited, no
   RTT sample, smoothed RTT ``INIT_RTT``, no recovery period), clears its 32 in-flight bits,
   marks each of its three spaces as having no acknowledgement yet and no loss time, and sets
   its open bit. Records still in flight are forgotten without an event.

RETIRE
   Clears the in-flight bit of the slot of (``space``, ``packet_number``), whichever packet
   occupies it, without an event. The send scheduler issues it before a probe or any other
   packet that needs an occupied slot, for example after it has decided by its own probe
   timeout that the packet in the slot is gone.

A SEND or RETIRE for a connection that is not open, a command with ``space`` = 3, and a command
of kind 3 are dropped, counted in ``DROPPED``, and change nothing.

The port takes one command per cycle into a buffer of three. How many commands the port takes
behind a held SEND before ``sent_ready`` falls is free. The command at the head waits only for
a frame or walk of its own connection, for its slot (a held SEND), for the flight-map read port
while a frame's first step needs it (a SEND only), and for a cycle while a commit updates the
flight map. A RETIRE or an OPEN reads no flight-map row, so it never waits for that port. In
the apply stage, an OPEN, or a SEND whose bank a first step needs, waits a cycle for a first
step that has just waited a cycle for nothing but a command of another connection. In addition,
an OPEN waits for a timer probe of its own connection and never follows another OPEN, and while
a frame or walk is in progress a SEND never follows another SEND. Any other command, a SEND or
RETIRE on a connection whose loss times are not yet due included, is applied in the cycle after
it reaches the head.

Once the command at the head has waited a cycle, no frame and no timer probe of its connection
starts until it has been applied, and a SEND that lost the flight-map read port to a first step
takes the port in the next cycle, or in the cycle after when that step has just waited for a
command. When no SEND is held, the command therefore leaves the head at most 10 cycles after it
reached it, or at most 2 cycles after the commit of the last frame or timer walk of its
connection that had started by then, whichever is later. A timer walk counts as started from
its probe. The longest case is an OPEN behind another OPEN, because an OPEN in the apply stage
waits until the commits of the frames that took their first step before it have passed.

Sender rules
~~~~~~~~~~~~

The block relies on three rules that the send scheduler keeps:

1. Within one space, packet numbers are sent in increasing order.
2. No packet of a space is sent while a packet of the same space that is 32 or more below it
   is still in flight. A packet number whose slot is occupied by another space's packet may be
   skipped (QUIC allows gaps in packet numbers). A packet number whose slot is occupied by an
   older packet of the same space must not be skipped: the scheduler waits for the older
   packet to be acknowledged or declared lost, or retires it.

3. The scheduler never offers a SEND for a packet number whose slot holds, by its own records,
   a packet in flight of any space. It skips the number when the occupant belongs to another
   space, or retires the occupant first. It offers the SEND before the packet leaves, so that
   the record is written before an ACK of it can arrive.

Rule 2 makes sure that every packet in flight stays inside the 32-number window of any later
ACK frame of its space, so that it is either acknowledged or declared lost. A record whose slot
is in flight is held at the port rather than written over, so a scheduler that breaks rule 3
stalls its own engine's sent port but never corrupts a record. A held SEND stops every command
behind it, a RETIRE of the occupant included, so the hold only guards against a scheduler
fault: without rule 3, a connection whose packet in the slot is never acknowledged stops the
port for good.

A RETIRE can find its packet already acknowledged or lost by a frame that committed before the
RETIRE was applied. The engine then clears the slot, which is already free, and that frame's
event reports the packet, so the scheduler must accept this one report for a packet that it
has retired. Because of rule 3, the slot cannot hold a newer packet at that time.

Loss recovery
-------------

Each engine keeps, for each of its 64 connections, a context (RTT state and congestion
control) and, for each of the three spaces, the largest acknowledged packet number and a loss
time. It processes each frame as a whole: nothing a frame does is visible until its last
descriptor commits, and a frame whose last descriptor has ``good`` = 0 changes nothing.

For a frame with Largest Acknowledged ``L`` in space ``s`` of connection ``c``, the engine
examines every packet number ``p`` of the frame's descriptors that lies less than 32 below
``L``, except those that cannot be present (see "Walk floor" below). The packet ``p`` is
present when its slot is in flight and the slot's record holds space ``s`` and the same bits
19 to 5 of the packet number. Then, in this order:

1. Acknowledgement. A present packet inside a range is acknowledged. The acknowledged bytes
   are the sum of the sizes of the acknowledged packets, ack-eliciting or not, that were sent
   after the start of the recovery period (all of them when no recovery period is open). A
   packet sent in the same tick as the start is not after it.
2. RTT sample. If this frame acknowledges the packet ``L`` and at least one ack-eliciting
   packet (``L`` itself or any other), then ``latest_rtt = now - send_time(L)`` (RFC 9002,
   section 5.1). On the connection's first sample, ``min_rtt`` and
   ``smoothed_rtt`` take that value. Before the first sample ``latest_rtt`` is 0 and
   ``smoothed_rtt`` is ``INIT_RTT`` (RFC 9002, appendix A.4). On later samples ``min_rtt`` takes the smaller value, the
   ACK delay is limited to ``MAX_ACK_DELAY``, and it is taken off ``latest_rtt`` when the
   result is still at least ``min_rtt``; ``smoothed_rtt`` becomes ``(7 * smoothed_rtt +
   adjusted_rtt) / 8``, rounded down (RFC 9002, section 5.3). RTT values saturate at 2^28 - 1.
3. Window growth. When ``cwnd`` is below ``ssthresh``, ``cwnd`` grows by the acknowledged
   bytes (slow start). Otherwise the acknowledged bytes are added to a byte count, and when
   the count reaches ``cwnd``, ``cwnd`` is taken off it and ``cwnd`` grows by
   ``MAX_DATAGRAM``, at most once per frame (RFC 9002, section 7.3). This step runs for every
   good ACK frame, even one that acknowledges nothing new, so a carried byte count can grow
   the window. ``cwnd`` and the byte count saturate at 2^32 - 1.
4. Loss by packet threshold. A present packet in a gap with ``p <= L - 3`` is lost.
5. Loss by time threshold. The loss delay is ``max(9/8 * max(smoothed_rtt, latest_rtt),
   GRANULARITY)``, with the RTT values after step 2 and the product rounded down. A present
   packet in a gap with ``p = L - 1`` or ``p = L - 2`` is lost when ``now - send_time(p)`` is
   at least the loss delay. Otherwise its loss time is ``send_time(p) + loss delay``.
6. Window reduction. If any packet is lost and the latest-sent lost packet was sent after the
   start of the recovery period (or no recovery period is open), a new recovery period starts
   now: ``ssthresh = max(cwnd / 2, MIN_CWND)``, ``cwnd = ssthresh``, the byte count is cleared
   (RFC 9002, section 7.3.2). Persistent congestion (section 7.6) is not detected.
7. Commit. The in-flight bits of the acknowledged and lost packets are cleared. If ``L`` is
   above the stored largest acknowledged (or none is stored), ``L`` is stored and the space's
   loss time becomes the earliest loss time of step 5, or none. If ``L`` is not above the
   stored one, the stored largest acknowledged and loss time are kept, because the frame is
   older than one already committed and its window does not cover the newer packets.
8. Event. The engine issues one ACK event.

Because the recovery start and the send times are 32-bit times, they are compared correctly
only within 2^31 ticks (13.7 s). The engine therefore closes a recovery period once its start
is 2^30 ticks (6.9 s) old: in idle cycles it checks the connections that have a recovery
period open and closes those that have aged. A closed period makes every packet count as sent
after it.

Walk floor
~~~~~~~~~~

Once a frame with Largest Acknowledged ``S`` has committed in a space, every packet of that
space that is still in flight and not above ``S`` is ``S - 1`` or ``S - 2``: the frame
acknowledged or declared lost every other present packet of its window, and by sender rules 1
and 2 nothing further below was in flight when ``S`` was sent or has been sent since. The
engine therefore ends a frame's walk at the step that reaches 2 below the stored largest
acknowledged of its space. This leaves every result of the steps above unchanged, provided
that the peer acknowledges only packets that were sent (RFC 9000, section 13.1).

A peer that acknowledges a packet never sent breaks this. The stored largest then lies above
every packet in flight, and every later walk still ends at the step that reaches 2 below it,
so a frame whose Largest Acknowledged is below the stored one walks only the first step
(``WALK_WIDTH`` numbers from the top) of each descriptor. A packet of the space 3 or more below
the stored largest is examined only when such a step covers it, packets sent later included.
A packet passed over is never acknowledged, declared lost or given a loss time, and stays in
flight until the scheduler retires it or opens the connection again. For example, after 40 is
acknowledged with only 0 to 25 ever sent, a frame that acknowledges 16 to 25 acknowledges 18 to
25, and 16 and 17 stay in flight (engine bench, ``+test=unsent``).

The engine keeps eight copies of the low 22 bits of a stored largest acknowledged, each with
its connection and space, and an OPEN drops the copies of its connection. A frame that stores a
new largest acknowledged (step 7) writes the copy of its pair when there is one. Otherwise it
replaces the copy that was written first for a new pair, in the order in which the eight pairs
got their copies, so a pair that stores again keeps its place in that order and is not moved to
the back. A new pair takes the next place in that order even while an OPEN has left another
place empty. A timer walk stores no largest and writes no copy. A frame whose connection and space
have a copy walks from its Largest Acknowledged down to the floor, at most to the bottom of its
window. Any other frame walks its whole window: a connection's first frame in a space, and a
frame of a pair whose copy has been replaced. With more than eight pairs storing in turn, every
frame walks its whole window. The copy may lag commits still in the pipeline. It then lies
below the stored largest, and the walk is longer than it needs to be but never shorter.

Timer
~~~~~

When the range buffer is empty, the scan probes, one per idle cycle in turn, each space that
has a loss time and, for its recovery age, each connection that has a recovery period open.
An idle cycle is one in which the range buffer is empty and walk control is idle: it takes no
step, holds no descriptor or frame that waits for its next one, and drops nothing. A timer read of a connection waits while a frame of that connection is between
its first read and its commit, and while a command of that connection waits at the sent
port's head. When ``now`` has reached a space's loss time, the engine walks
that space's window below its stored largest acknowledged as a frame that acknowledges
nothing: steps 4 to 7 above apply, with ``L`` the stored largest acknowledged, which the walk
keeps. It stores its new loss time (or none). By the walk floor it examines only ``L - 1`` and
``L - 2``, counted modulo 2^32, so below a stored largest of 0 they are 2^32 - 1 and 2^32 - 2.
It always issues a TIMER event, and it never grows the window. A timer walk that finds no lost
packet leaves the window unchanged. When two spaces are due at once, the order
of their walks is free.

Commands on the sent port do not stop the scan. A probe takes 4 cycles and the scan passes a
space without a loss time in one, and a probe waits at most one cycle for an OPEN that takes
the context port, so with the range buffer empty and no walk in progress every space that has
a loss time is probed at least once in every 960 cycles (192 spaces of 5 cycles). When ``now``
has reached the loss time of one space and no other space is due, its TIMER event is offered
within 1,000 core cycles of the change of ``now`` at the engine's port, counted in the cycles
in which the range buffer is empty and no frame is in progress, with ``evt_ready`` high and
whatever the sent port carries. Frames of any connection defer the scan.

A range for a connection that is not open is dropped and counted (``range_dropped``, and the
``DROPPED`` counter of its engine), and gives no event. The engine decides at a frame's first
descriptor: if that one is dropped, every descriptor of the frame is dropped and counted. A
descriptor without ``first`` that arrives with no frame in progress is dropped and counted.

The engine reads ``now`` while it processes a frame, between the frame's first descriptor
leaving the range buffer and its event, so a time compared with ``now`` is exact only to a
few ticks. The engine starts a frame only while fewer than four of its frames wait for their
events to leave, so event back-pressure stops the range buffer and never the late pipeline
stages.

Events
------

Each committed frame gives one event, and so does each timer walk and each bad frame of an
open connection. The descriptors of a bad frame of a connection that is not open are dropped
and counted like any others, and the frame gives no event. The
top merges the eight engines' events in two levels of round robin and adds the engine number.
Each of four pair stages takes turns between two engines (0 and 2, 1 and 4, 3 and 7, 5 and 6),
and a last stage takes turns between the four pairs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``kind``
     - 0 ACK, 1 TIMER, 2 ERROR
   * - 3:2
     - ``space``
     - packet-number space
   * - 9:4
     - ``connection``
     - connection within the engine
   * - 41:10
     - ``largest``
     - the frame's Largest Acknowledged (ACK, ERROR), or the stored one (TIMER)
   * - 73:42
     - ``acked_mask``
     - bit i set: packet ``largest - i`` was acknowledged by this frame
   * - 105:74
     - ``lost_mask``
     - bit i set: packet ``largest - i`` was declared lost by this frame or walk
   * - 124:106
     - ``window``
     - ``cwnd`` after the frame, in 16-byte units, saturating at 2^19 - 1 (8 MiB)
   * - 127:125
     - ``engine``
     - engine number (top level only)

An ERROR event has both masks 0 and the unchanged window. Its ``largest`` is the low 32 bits
of Largest Acknowledged, as read from the bytes taken, once the frame has a byte of its First
ACK Range, and 0 when the frame ends before that field or fails its type or ``ack_space``
check. Its ``space`` is ``ack_space`` as received, 3 included.

Events of one engine leave in the order of their frames. The order between engines is set by
the two round robins, and no engine waits long behind the others:

- Once an engine has handed an event to the top (a transfer on its own event port), at most
  15 events of other engines leave on ``evt_data`` ahead of it. The count includes the events
  that the top already holds when the engine hands its event over.
- While every engine has events waiting, each engine gets one event in every eight that leave.
  This holds once the events already granted inside the merge and the event port (at most
  nine) have left, counted from the cycle in which the last engine's first event waits, and
  again from the cycle in which ``evt_ready`` rises after a stall.

The merge passes up to one event per cycle in all, one in two cycles from each pair of engines
and one in three cycles from each engine. These rates limit what the merge takes in. Events
held in the merge during a stall may leave back to back when ``evt_ready`` rises.

Configuration and status registers
----------------------------------

The AXI4-Lite slave handles one read and one write at a time. A write takes its address and
data in either order and answers with one response. Every register is 32 bits wide, and
``wstrb`` selects the bytes written. The slave decodes address bits 11:2, and ignores bits 1:0,
``awprot`` and ``arprot``. An address that names no register, or a write to a read-only
register, answers SLVERR (2) and changes nothing. A read of such an address returns 0. Every
other access answers OKAY (0).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x4C52_4501
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - bit 0: core domain out of reset, from its own region register, so it changes in the same cycle as the core units; bit 1: time domain out of reset as the core sees it, which does not depend on the core reset
   * - 0x008
     - ``TIME``
     - RO
     - 0
     - ``now`` as it stands in the ``core_clk`` cycle that starts one cycle after the edge at which the read address is accepted
   * - 0x010
     - ``INIT_CWND``
     - RW
     - 12,000
     - initial congestion window, bytes, bits 23:0
   * - 0x014
     - ``MIN_CWND``
     - RW
     - 2,400
     - minimum congestion window, bytes, bits 23:0
   * - 0x018
     - ``MAX_DATAGRAM``
     - RW
     - 1,200
     - maximum datagram size, bytes, bits 13:0
   * - 0x01C
     - ``INIT_RTT``
     - RW
     - 52,031,250
     - initial RTT, ticks (333 ms), bits 27:0
   * - 0x020
     - ``MAX_ACK_DELAY``
     - RW
     - 3,906,250
     - peer's maximum ACK delay, ticks (25 ms), bits 23:0
   * - 0x024
     - ``GRANULARITY``
     - RW
     - 156,250
     - timer granularity, ticks (1 ms), bits 23:0
   * - 0x028
     - ``ACK_DELAY_EXP``
     - RW
     - 3
     - ACK delay exponent, bits 4:0, 0 to 20
   * - 0x040
     - ``FRAMES``
     - RW1C
     - 0
     - ACK frames decoded good
   * - 0x044
     - ``BAD_FRAMES``
     - RW1C
     - 0
     - ACK frames decoded bad
   * - 0x100 + 16k
     - ``ACKED[k]``
     - RW1C
     - 0
     - packets acknowledged by engine k's events
   * - 0x104 + 16k
     - ``LOST[k]``
     - RW1C
     - 0
     - packets declared lost by engine k's events
   * - 0x108 + 16k
     - ``HELD[k]``
     - RW1C
     - 0
     - SEND commands of engine k held on a slot in flight
   * - 0x10C + 16k
     - ``DROPPED[k]``
     - RW1C
     - 0
     - descriptors and sent-port commands that engine k dropped

Bits of a RW register above its width read 0 and ignore writes. Only bits 4:0 of a write to
``ACK_DELAY_EXP`` are stored, and a value above 20 in them is stored as 20. The counters are 32 bits and wrap. RW1C here means that a
write with any strobe set clears the whole counter, whatever the data. Counters count when an
event leaves the block (``ACKED``, ``LOST``), when a frame's last descriptor leaves the decoder
(``FRAMES``, ``BAD_FRAMES``), or at the engine's pulse (``HELD``, ``DROPPED``). An event's
cycle is the ``core_clk`` cycle in which its transfer or pulse is high. A read sees every event
whose cycle ends before the edge at which its read address is accepted, and no later one. A
clear removes every event whose cycle ends before the ``cfg_clk`` edge at which ``bvalid``
rises, and keeps every later one, so a read issued after the write response sees the cleared
counter. The read data is registered at the next ``cfg_clk`` edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A SEND and a walk step need one ring bank in one cycle
     - The SEND writes first; the walk step waits one cycle. A first step that has just waited a cycle for nothing but a command of another connection goes first instead, and the SEND waits a cycle in the apply stage. While a frame or walk is in progress, a SEND never follows another SEND, so a step waits at most one cycle for the banks. Neither is lost.
   * - A SEND into a slot still in flight
     - The SEND is held at the port until the slot is freed, and counted once in ``HELD``. Commands behind it wait.
   * - A sent-port command and a frame or timer walk of the same connection
     - The command waits while any frame or walk of its connection is between its first memory read and its commit, the commit cycle included, so it is applied at the earliest in the cycle after the commit. A timer walk holds commands from the cycle in which its probe finds the loss time due, and its first read waits for a command of its connection that is being applied. A frame or walk therefore never commits over a record written after it examined the slot. Once the command has waited at the head, walk control starts no frame and the scan no probe of its connection until the command has been applied, so frames that keep coming delay it only by the bound of the section "Sent port".
   * - A sent-port command and the first step of a frame of another connection
     - Only a SEND needs the flight-map read port, to find whether its slot is in flight. The first step goes first. A SEND that lost the port while nothing else held it takes it in the next cycle, and that first step waits a cycle. A first step never waits two cycles in a row for nothing but commands of other connections: after such a cycle, a SEND's turn passes to the cycle after, and an OPEN, or a SEND whose bank the step needs, waits a cycle in the apply stage. A SEND of another connection applied in a frame's first-step cycle therefore costs the frame one cycle, with any command right behind it. Frames back to back delay a SEND by one or two cycles, and a stream of commands leaves the first steps at least every other cycle.
   * - A SEND and a frame that acknowledges its packet
     - A frame sees the record when walk control starts it after the SEND reached the engine's head, because walk control then holds the frame until the SEND is applied. A command reaches the head 3 cycles after its transfer at the top when nothing is ahead of it. At most four commands can be ahead of it (one in the top's sent-port buffer, three in the engine), and by the bound of the section "Sent port" each leaves the head within 11 cycles of the one before it, so the SEND is at the head at most 3 + 4 x 11 = 47 cycles after its transfer. A frame's first descriptor reaches walk control at the earliest 10 cycles after the frame's first beat is transferred at the ACK port. A frame whose first beat is transferred 38 or more cycles after the SEND therefore sees the record, when no SEND is held and no command ahead of the SEND waits for a frame of its own connection. A command ahead that does stays at the head until at most 2 cycles after that frame's commit, and the figure grows by the difference. This is the time that sender rule 3 needs between a SEND and the first ACK of its packet.
   * - A sent-port command and a timer probe of the same connection
     - A SEND or RETIRE does not wait for the probe, which reads nothing that they change. An OPEN waits while a probe of its connection is in progress (4 cycles), and once it has waited no further probe of its connection starts, so that no walk starts on the state before the OPEN.
   * - Timer probes and sent-port commands without a break
     - Of the sent-port commands, only an OPEN in the apply stage holds every probe, for a cycle, and a command that waits at the head holds the probes of its own connection. An OPEN never follows another OPEN, so the probes go on. The TIMER event of a due space is offered within the bound of the section "Timer".
   * - An OPEN and ranges of the same connection
     - A frame uses the connection's state as it is at the frame's first read. A frame whose first descriptor leaves before the OPEN is applied commits first, then the OPEN is applied. A frame that starts after the OPEN sees the fresh state. Descriptors that leave while the connection is closed are dropped.
   * - Two frames of one connection back to back
     - The second frame sees everything the first committed: in-flight bits, largest acknowledged, loss time and context. Its first step may issue three cycles after the first frame's last step, or four when the first frame leaves a packet 1 or 2 below its largest to the time threshold, and the first frame's commit reaches it on the way. When a frame of one one-step descriptor enters the range port in cycle 0 and takes its first step in cycle 1, a second frame of its connection that entered by cycle 4 has the committed state in its registers at the end of cycle 7, and one that entered in cycle 5 or 6 at the end of cycle 8, memory read included, provided that no wait of the section "Throughput" holds the second frame's first step. Each cycle that the first frame's first step waits, and each further step of its walk, makes the commit one cycle later. A second frame whose first step is held until cycle 7 or later has the state at the end of the cycle after that step, from the memory.
   * - The commit write and reads of the context and per-space memories
     - Each memory has one port. The commit write goes first, then an OPEN initialization, then a frame's first read, then a timer read; the loser waits a cycle. A first read that has just waited a cycle for nothing but a command of another connection goes ahead of an OPEN. A read that waits sees the written value.
   * - A timer walk and a frame of the same space
     - The timer runs only while the range buffer is empty, and a frame that arrives waits behind a walk in progress. The frame then sees the walk's result.
   * - An AXI write that clears a counter and an update of that counter in one cycle
     - The counter takes the update's increment, so the update is not lost.
   * - An AXI write and a read of one register
     - If both are taken in the same cycle, they complete together and the read returns the value from before the write.
   * - A register read while the core domain is in reset
     - The read completes and returns 0 for counters and ``TIME``; configuration registers return their values.
   * - A register access while the configuration domain is in reset
     - No AXI transfer is accepted until the reset ends.
   * - Any access while the time domain is in reset
     - Unaffected; ``TIME`` holds.

Throughput
----------

The decoder issues at most one descriptor per cycle. Walk control takes one step per cycle, of
``WALK_WIDTH`` packet numbers from the top of a descriptor down. A descriptor that covers N
packet numbers down to the walk floor (its range and the gap below it, cut at the floor) takes
``ceil(N / WALK_WIDTH)`` steps, at least one, and a frame in recovery takes one step more, an
empty one ahead of the first. When its first descriptor is in the range port in cycle 0, with
the range buffer empty and walk control idle, a frame takes its first step in cycle 1 unless a
wait below holds it. It commits 6 cycles after its last step, and its event is offered on
``evt_valid`` in the cycle after the commit when no earlier event of its engine waits. A new
frame's first step can follow the previous frame's last step in the next cycle. A good
one-beat frame of type 0x02 with one range, whose descriptor takes one step, alone in the
block with ``evt_ready`` high, has its event transferred 23 ``core_clk`` cycles after its beat.
Each further step or wait adds a cycle. In a frame of several beats the count from the last
beat can be a cycle shorter or longer, with the fields that the last beat holds.

A range of N packets holds its engine for ``ceil(N / WALK_WIDTH)`` cycles only when all of the
following hold:

- Its connection and space have a copy of the stored largest acknowledged (see "Walk floor").
  Without one the walk covers the rest of the 32-number window, and a one-packet range takes 4
  cycles at ``WALK_WIDTH`` 8. With more than eight connection and space pairs in use in turn,
  no range has a copy.
- Its top is at most ``WALK_WIDTH x ceil(N / WALK_WIDTH) - 3`` above the copy, because the
  walk goes down to 2 below the stored largest. A one-packet range takes one cycle up to 5
  above the copy, and a range of 6 to 8 new packets just above it takes two.
- Its connection is not in recovery.
- None of its steps waits.

Each cycle of waiting or of a further step delays the frame's commit and event by one cycle.
Any step waits one cycle while a SEND that is being applied writes one of its banks. A SEND
never follows another SEND while a frame or walk is in progress, so this wait is never longer.
A frame's first step also waits while:

- a frame of its own connection is in S2 or S3, or in S4 with a packet 1 or 2 below its largest
  left to the time threshold;
- a command of its connection is in the sent port's apply stage;
- a SEND that lost the flight-map read port to a first step in the cycle before takes the port
  (one cycle);
- the commit of an older frame of any connection (in S6) or an OPEN that is being applied
  takes the context and per-space ports;
- all four event slots are held by frames whose events have not yet left the event port.

A first step that has waited a cycle for nothing but a command of another connection (the bank
that a SEND writes, a SEND's turn at the read port or an OPEN that is being applied) does not
wait for the next such command in the cycle after.

Walk control does not take a frame's first descriptor from the range buffer while a command of
its connection waits at the sent port's head or is in the apply stage, or while a timer probe
is in progress (at most 3 cycles), and a frame that arrives during a timer walk waits for the
walk.

Consecutive one-packet frames of a connection have their copy, because it trails them by at
most three, and one connection can take such a frame every 3 cycles. With ``WALK_WIDTH`` of 8
and frames of four ranges spread over the engines, the array sustains at least 750 ranges per
1,000 core cycles (``ranges_per_kcycle``, the specification's figure). One-packet frames of
two beats on one connection retire at the decoder's rate, 333 per 1,000 core cycles.
