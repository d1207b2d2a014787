Integration notes
=================

``lre_array`` is a hard macro for ASAP7 of 540.0 by 509.8 um, with routing on M1 to M7,
power on M8 and M9, and one clock domain per input clock. Inside it are eight copies of the
hardened partition ``lre_engine``. These notes tell you what you receive, how to connect the
block, and what you must keep to when you drive it. Ports, formats, registers and reset
behaviour are in the Interface specification. The floorplan, clocking and budgets are in the
Design specification. The outline follows the engine's size (164.16 by 155.52 um with its
margins), so the dimensions and coordinates here move if the engine grows.

The block is not signed off yet. The README holds the status table of targets against
measured results, and what is still open is listed there.

What you get
------------

Both levels are built by the project's Makefile from its own checkout. You integrate
``lre_array``; the views of ``lre_engine`` are there for flat timing and for review.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - View
     - ``lre_array``
     - ``lre_engine``
   * - GDS
     - full layout, engines included
     - partition layout
   * - LEF
     - abstract with pins on the west, east and south edges, M1 to M7 blocked, M8 and M9
       supply straps
     - abstract with pins on the north edge on M5 and M6 shown as supply straps only
   * - Liberty
     - one per corner: SS (0.63 V, 100 C), FF, TT
     - one per corner
   * - Netlist
     - synthesized and final (engines as instances)
     - synthesized and final
   * - SPEF
     - one per corner, top level only
     - one per corner
   * - SDC
     - one per mode: ``func`` and ``shift``
     - one per mode
   * - ECO record
     - level ``lre_array_eco`` and its run record
     - level ``lre_engine_eco``

``make views`` writes every view of a level into ``build/views/LEVEL``, for ``lre_array``,
``lre_engine`` and their kit update ECO levels ``lre_array_eco`` and ``lre_engine_eco``.
Each Liberty view is written in a session with only its own corner loaded, from an SDC
without driving cells. The SPEF of each corner is extracted in that session with the
level's rules, the kit's or, at an ECO level, the kit update's. The SDC of each mode is
written as the slow corner reads it, with the port drivers. The memories have only a
typical view, so every timing figure that passes through them is an estimate.

Instantiating the block
-----------------------

``lre_array`` has no parameters. Connect every port listed in the Interface specification,
section "Top level ports".

.. code-block:: systemverilog

   lre_array u_loss_recovery (
     .core_clk   (core_clk),
     .core_rst_n (core_rst_n),
     .cfg_clk    (cfg_clk),
     .cfg_rst_n  (cfg_rst_n),
     .time_clk   (time_clk),
     .time_rst_n (time_rst_n),
     .ack_valid  (ack_valid),   .ack_ready  (ack_ready),   .ack_data   (ack_data),
     .ack_keep   (ack_keep),    .ack_last   (ack_last),
     .ack_cid    (ack_cid),     .ack_space  (ack_space),
     .sent_valid (sent_valid),  .sent_ready (sent_ready),  .sent_data  (sent_data),
     .evt_valid  (evt_valid),   .evt_ready  (evt_ready),   .evt_data   (evt_data),
     .s_axi_awvalid (s_axi_awvalid), /* and the rest of the AXI4-Lite slave */
     .scan_en    (scan_en),
     .test_mode  (test_mode),
     .scan_in    (scan_in),
     .scan_out   (scan_out)
   );

Pins are placed by interface: the ACK stream and the eight sent-record streams on the west
edge (870 pins), the event stream on the east edge (130), and AXI4-Lite, clocks, resets and
test ports on the south edge (160). The north edge has no pins. Place the receive parser and
the send scheduler to the west of the block and the event consumer to the east.

Every port is registered inside the block, next to its pin. The external delays that the
block was built against are the specification's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside the block, in and out
   * - ACK stream
     - ``core_clk``
     - 540 ps
   * - Sent records
     - ``core_clk``
     - 480 ps
   * - Events
     - ``core_clk``
     - 600 ps
   * - AXI4-Lite
     - ``cfg_clk``
     - 1,325 ps

The budgets include each stream's ready signal.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - What you must provide
   * - ``core_clk``
     - 830.08 MHz (1,204.7 ps)
     - the reference
   * - ``cfg_clk``
     - 415.04 MHz
     - ``core_clk`` divided by 2 in your clock unit, every rising edge aligned with a rising
       edge of ``core_clk``
   * - ``time_clk``
     - 156.25 MHz (6,400 ps)
     - any phase; asynchronous to both

Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous, with 36 ps of setup
and 8 ps of hold uncertainty. The skew between the two clocks at the block's pins must stay
within that uncertainty, so route them from the divider as a matched pair. ``time_clk``
crosses into the core only through a Gray-coded count and synchronizers. In scan shift every
clock runs at 100 MHz. Every clock must run while its reset is asserted.

Reset sequencing
----------------

The three resets are active low and independent. You can assert and release them at any
time and in any order, without relation to any clock. Hold each one low for at least its
minimum length (Interface specification, section "Minimum reset lengths"): 4 cycles of its
own clock, so 25.6 ns for ``time_rst_n``. While a domain is in reset its ports accept no
transfer.

A start-up sequence that works:

1. Start all three clocks and hold all three resets low for at least 25.6 ns.
2. Release the resets in any order.
3. Read ``STATUS`` until bits 0 and 1 are both 1.
4. Write the configuration registers (``INIT_CWND`` to ``ACK_DELAY_EXP``) if the reset
   values do not suit you.
5. Open connections with OPEN commands on the sent ports, then send traffic.

A core reset closes every connection, so the send scheduler must open its connections again
afterwards. A time reset alone costs ``now`` the ticks it misses and changes nothing else.

Sender rules
------------

The send scheduler must keep the two rules of the Interface specification, section "Sender
rules". Within one space, packet numbers go up. No packet is sent 32 or more above an older
packet of its space that is still in flight, and a packet number may be skipped only when
its slot holds another space's packet. When a slot is taken by a packet that the scheduler
has given up on (after its own probe timeout, for example), it sends a RETIRE command for
that packet before the new one.

A scheduler that breaks rule 2 does not corrupt a record. The SEND is held at its engine's
port until the slot is free, which stalls that engine's sent port, and ``HELD`` counts it.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Domain
   * - 0 to 31
     - chain 4k + c is chain c of ``u_engine<k>``
     - ``core_clk``
   * - 32, 33, 36
     - the top's core-domain flip-flops
     - ``core_clk``
   * - 34
     - the configuration registers
     - ``cfg_clk``
   * - 35
     - the time count
     - ``time_clk``

Shift with ``scan_en`` = 1 and ``test_mode`` = 1 and every clock at 100 MHz.
``test_mode`` bypasses the reset synchronizers, so the reset pins reach the flip-flops
without synchronization. The core reset still passes its region registers, which are scan
flip-flops of the top's core chains, so it reaches the core flip-flops one edge after the
pin. The scan flip-flops of ASAP7 have only an inverted output, so each chain inverts
at every stage. Every clock gate passes the clock while ``scan_en`` is 1. In functional use
tie ``scan_en`` and ``test_mode`` to 0.

No chain may exceed 2,500 flip-flops. An engine chain holds about 1,920 (Design
specification, section "Scan"). The flow stitches them on the built clock tree: the engine of
run engine-route-4, before the walk floor added 280 flip-flops, has chains of 1,848, 1,848,
1,847 and 1,847 flip-flops. The top's own core flip-flops (about 7,177 at the synthesis of
commit 5821040) are cut into three chains of about 2,392. The order of each chain is written
to the level's ``reports/scan_chains.txt`` in the build folder.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid ends in an M8 and M9
mesh of 1.6 um straps. Place your bumps, or connect your grid, on the M9 straps at about
50 um apart for each rail: 11 by 11 points per rail over the outline. The static IR-drop
limit of 3% per rail is shared as 2.2% for the top's grid and 0.8% inside each engine, so your
package and bump drop comes on top of it.

.. list-table:: Power estimates at 0.7 V
   :header-rows: 1

   * - Load
     - mW
   * - 72 memories ``fakeram_256x64`` at 1.2 mW
     - 86.4
   * - 8 memories ``fakeram7_64x256`` at 2.5 mW
     - 20.0
   * - Engine logic, 8 engines
     - 22.8
   * - Top logic, buses and clock trunk
     - 6.0
   * - Total, about 193 mA
     - 135.2

All of these are estimates. The memory figures are the specification's, and the logic
figures are derived from switched capacitance. The workload run of the bench gives the
activity for the measured figure.

Keep-out for the process and thermal monitor
--------------------------------------------

The north edge has a keep-out for the die's process and thermal monitor, 159.0 by 115.9 um,
from x = 175.0 to 334.0 um and from y = 385.7 um up to the north edge at 501.6 um, measured
from the block's lower-left corner. It covers 7% of the outline, and its west edge lies a
third of the way along the north edge. It holds no cells, and M1 to M7 are blocked for
routing there. The block's M8 and M9 power mesh crosses it. Place the monitor there and
bring its wiring in from the north.

What is not signed off
----------------------

The block is not signed off. Until one run of ``make signoff`` gives SIGNOFF PASS at every
level, ECO levels included, and the project's own scripts pass, every figure in these notes
is a target or an estimate. The open items at this point:

- the engine's layout of the RTL with the walk floor (design review, row 17), which adds
  about 2,700 cells to the routed engine's 38,444 and has not been placed;
- the engine's routing, DRC and LVS, and the top's routing, GDS and sign-off run;
- timing at both levels (the README's table);
- every timing figure that rests on the typical-only memory views.

The README keeps the current status table.
