Integration notes
=================

``lre_array`` is a hard macro for ASAP7 of 540.000 by 514.080 um (277,603 um2). It routes
signals on M1 to M7 and uses M8 and M9 for power only. It holds eight copies of the hardened
partition ``lre_engine`` (164.16 by 155.52 um each) in a 3 by 3 grid whose north-middle slot
is taken by the monitor keep-out, with the shared logic in the channels, the bands and the
hub below the keep-out. The channels between the engines are 11.664 um wide between columns
and 10.800 um between rows, and the bands along the edges 12.096 um (west and east) and
12.960 um (south and north). Ports, formats, registers and reset behaviour are in the
Interface specification. The floorplan, clocking and budgets are derived in the Design
specification.

A figure measured on a layout names its run. The floorplan figures are those of run
top-place-34, the placement of the present top. The block is not signed off yet, and the
section "What is not signed off" below says what is missing.

What you receive
----------------

``make views`` writes the hand-off views of every level into ``build/views/LEVEL``. The
levels are ``lre_array`` and ``lre_engine`` and their kit update ECO levels
``lre_array_eco`` and ``lre_engine_eco``, each from its level's final database. You
integrate ``lre_array``. The views of ``lre_engine`` are there for flat timing and for
review. Each corner and each mode is written in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Corner or mode
     - How it is made
   * - ``DESIGN.gds``
     -
     - Copy of the level's final GDS, streamed from its final DEF with the kit's cell
       layouts. The top's GDS has the engines' GDS merged in. The memories are empty cells,
       because the kit has no layout for them.
   * - ``DESIGN.lef``
     -
     - Top: an abstract written from the final database in a session of its own, with every
       layer that the block uses blocked whole apart from the pins. Engine: the abstract of
       its views stage, with M1 to M4 blocked, M5 blocked apart from a 0.3 um band along the
       north edge that holds its 489 pins, and M6 carrying only the supply straps, which are
       its supply pins.
   * - ``DESIGN.v``
     -
     - Copy of the final netlist. The top's netlist holds the engines as instances.
   * - ``DESIGN_slow.lib``
     - SS
     - Timing model of the functional mode, written after the SPEF of the same corner has
       been extracted and read back. Only that corner's Liberty is loaded, with the
       engines' models of the same corner at the top. The constraints are read without
       ``set_driving_cell``, and the derates are removed before the model is written,
       because the level above drives the ports and derates the arcs itself. The arcs include
       the block's own clock insertion, since the clocks are propagated.
   * - ``DESIGN_typical.lib``
     - TT
     - As for SS.
   * - ``DESIGN_fast.lib``
     - FF
     - As for SS.
   * - ``DESIGN_slow.spef``, ``DESIGN_typical.spef``, ``DESIGN_fast.spef``
     - SS, TT, FF
     - Extracted in the session of the corner's model with the level's rules: the kit's at
       ``lre_array`` and ``lre_engine``, the kit update's (M2 to M5 capacitance times 1.12) at
       the ECO levels. ASAP7 has one set of rules, so the three files of a level hold the
       same values. The top's SPEF covers the top level only.
   * - ``DESIGN_func.sdc``, ``DESIGN_shift.sdc``
     - func, shift
     - The level's constraints as the slow corner reads them on its SPEF, with the port
       drivers (``BUFx4_ASAP7_75t_R`` on every input) and loads (5 fF on every output),
       written back with ``write_sdc``.

``DESIGN`` is ``lre_array`` or ``lre_engine``. After the kit update, take the views of the
ECO level, which are extracted at the update's RC. The engine's files have been written
from the final layouts of engine-route-11 (``lre_engine``) and eco-engine-8
(``lre_engine_eco``), each corner and mode in a session of its own (``make views-lre_engine
views-lre_engine_eco``, the stages of run handoff-1, ``runs/handoff-1.rst``); the top's wait for a final top layout, since no top of the present
design has been routed to the end.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply, temperature
     - Judged at it
   * - SS
     - 0.63 V, 100 C
     - setup (36 ps of uncertainty) and hold (8 ps)
   * - TT
     - 0.70 V, 25 C
     - power, static IR drop and clock slew
   * - FF
     - 0.77 V, 0 C
     - hold (8 ps of uncertainty)

Every corner is timed with 5% OCV.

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

Pins are placed by interface. Place the receive parser and the send scheduler to the west of
the block, the event consumer to the east, and the register bus, clocks and test controller
to the south. Coordinates are from the block's lower-left corner.

.. list-table:: Pins on the floorplan of run top-place-34
   :header-rows: 1
   :widths: 10 40 8 8 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - West
     - ACK stream (86), sent streams 0 to 7 (98 each)
     - 870
     - M4
     - Each sent stream in the row of its engine, from stream 0 at the top (y 447.4 to
       500.8 um) to stream 7 at the bottom (y 13.2 to 64.5 um). The north row holds streams
       0 and 1 and, below them, the ACK stream (y 345.9 to 392.7 um), level with the hub.
   * - East
     - event stream
     - 130
     - M4
     - y 290.4 to 399.6 um
   * - South
     - AXI4-Lite (112), three clocks, three resets, ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` (37 each)
     - 194
     - M5, M7
     - ``core_clk`` on M7 at x 270.03 um, under the middle of ``u_engine3``. The other
       clocks, the resets and the AXI4-Lite port at x 263.1 to 276.9 um. The test ports at
       x 142.2 to 523.5 um.
   * - North
     - none
     - 0
     -
     -

The pins are placed before the scan chains are stitched. The inputs of the top's own chains
(``scan_in[32]`` to ``scan_in[36]``) therefore stand in the south-west corner, beside the 14
AXI4-Lite inputs that the block does not read (address bits 1:0, the protection bits and
``s_axi_wdata[31:28]``).

Port budgets
------------

Every port is registered inside the block, next to its pin. The external delays are the
specification's and apply in and out, each stream's ready signal included. They count from
the mean clock arrival at the block's port registers of that clock.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Delay outside the block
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

The inside figure is the period less the external delay and the 36 ps of setup uncertainty.
The minimum external delay is 0 on every port. In the shift mode the scan ports, and the
resets that scan then drives, get 45% of the 10,000 ps period in and out. Outside the shift
mode only the hold of ``scan_in`` and ``scan_out`` is timed.

The port registers of each clock must lie within 5% of the period of their mean clock
arrival (60.2 ps for ``core_clk``). The engine meets it with 24.1 ps (run engine-route-11).
The top does not yet: its present layout spreads its ``core_clk`` port registers over
102.7 ps at SS and 114.6 ps at FF in sign-off (run top-route-13, a route of one pass).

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
     - 415.04 MHz (2,409.4 ps)
     - ``core_clk`` divided by 2 in your clock unit, in phase with it at the block's pins
   * - ``time_clk``
     - 156.25 MHz (6,400 ps)
     - any phase, asynchronous to both

``cfg_clk`` enters on a pin of its own. The constraints create it on that pin with twice the
period of ``core_clk`` and the same rising edge, so every rising edge of ``cfg_clk`` at the
pin coincides with a rising edge of ``core_clk`` at its pin. Paths between the two are timed
as synchronous with one ``core_clk`` period, and the block balances its ``cfg_clk`` tree to
the ``core_clk`` registers that it exchanges data with. Any skew between the two pins is not
in the constraints and comes out of the 36 ps of setup and 8 ps of hold uncertainty. Route
the two clocks from the divider as a matched pair to keep it small.

``time_clk`` crosses into the core only through a Gray-coded count and synchronizers. In the
shift mode every clock runs at 100 MHz. Every clock must run while its reset is asserted.

Reset sequencing
----------------

The three resets are active low and independent. You can assert and release them at any
time and in any order, without relation to any clock. While a domain is in reset its ports
accept no transfer. Hold each reset low for at least its minimum length (Interface
specification, section "Minimum reset lengths").

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - At the functional clock
     - In the shift mode
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - 4.82 ns
     - 40 ns
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 9.64 ns
     - 40 ns
   * - ``time_rst_n``
     - 4 ``time_clk`` cycles
     - 25.6 ns
     - 40 ns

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

The send scheduler must keep the three rules of the Interface specification, section
"Sender rules". A scheduler that breaks the third does not corrupt a record. The SEND is
held at its engine's port until the slot is free, which stalls that engine's sent port, and
``HELD`` counts it.

Timing views
------------

The Liberty models of both levels have no path through a memory, because every port is
registered. The engine's port registers are clocked at these arrivals from its ``core_clk``
pin, which the views stage writes for each corner in a session of its own (run
engine-route-11, 440 port registers, on the final layout with extracted wires):

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - SS
     - 329.4
     - 363.2
     - 342.8
   * - TT
     - 247.8
     - 281.6
     - 260.0
   * - FF
     - 201.7
     - 235.3
     - 213.2

The engine's own constraints give the top 602.4 ps, half the period, outside each engine
port in both directions. ``make flat-timing`` times the top with every engine's netlist and
parasitics in place of its model.

Scan
----

Shift with ``scan_en`` = 1, ``test_mode`` = 1 and every clock at 100 MHz. ``test_mode``
bypasses the reset synchronizers, so the reset pins reach the flip-flops without
synchronization. The core reset still passes its region registers, which are scan
flip-flops of the top's core chains, so they take the pin at the first rising edge of
``core_clk`` after it changes and the core flip-flops take their reset state at the second.
The scan flip-flops of ASAP7 have only an inverted output, so each
chain inverts at every stage. Every clock gate passes the clock while ``scan_en`` is 1. In
functional use tie ``scan_en`` and ``test_mode`` to 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
     - Flip-flops
   * - 0 to 31
     - chain 4k + c is chain c of ``u_engine<k>``
     - ``core_clk``
     - 1,919 for each c (run engine-route-11)
   * - 32, 33, 36
     - the top's core-domain flip-flops
     - ``core_clk``
     - 2,404 each (run top-route-13)
   * - 34
     - the configuration registers
     - ``cfg_clk``
     - 253 (run top-route-13)
   * - 35
     - the time count
     - ``time_clk``
     - 68 (run top-route-13)

No chain may exceed 2,500 flip-flops. The flow stitches the chains on the built clock tree
and writes the order of each chain to the level's ``reports/scan_chains.txt`` in the build
folder. The shift simulation passes on the engine's four chains of run engine-route-11 and on
all 37 chains of run top-route-13.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its grid ends in M8 straps of
1.6 um every 6.4 um and M9 straps of 6.4 um every 25 um for each rail, and the M9 straps
are the supply pins. The sign-off drop analysis feeds each rail from 110 bumps, 11 columns
of 10 at 50 um in both directions (``signoff/lre_array.bumps.toml``, written by
``make bump-sources``). Place your bumps, or connect your grid, over the M9 straps at those
points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - ``VDD``
     - x = 13.4 + 50i, y = 25 + 50j
   * - ``VSS``
     - x = 30.4 + 50i, y = 50 + 50j

Here i runs from 0 to 10 and j from 0 to 9. The analysis models each bump as its 16 um pad
over the strap.

The static IR-drop limit of 3% per rail (21 mV at 0.7 V) is shared between the levels,
because their drops add. Your package and bump drop comes on top of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop
     - Run
   * - Inside each engine
     - 0.8%
     - 0.258% on ``VDD``, 0.262% on ``VSS``
     - engine-route-11, sign-off
   * - Top grid
     - 2.2%
     - 1.44% on ``VDD``, 1.82% on ``VSS``
     - top-route-13, sign-off, each engine at its own run's power, on straps within the
       kit's maximum widths (0.544 um on M7, 1.6 um on M8 and M9); top-route-12 read 1.99%
       and 1.82% on the same grid
   * - Top grid, over-wide straps
     - 2.2%
     - 1.57% on ``VDD``, 1.82% on ``VSS``
     - top-route-8, sign-off, with 0.8 um M7 and 6.4 um M9 straps over the kit's maximum
       widths (0.64 and 2.0 um)
   * - Top grid, earlier
     - 2.2%
     - 3.05% on ``VDD``, 3.07% on ``VSS``
     - top-route-5, sign-off, on the earlier grid

The sign-off of top-route-13 puts the block at 348.3 mW at TT on the bench's workload
(348.5 mW on top-route-12, 344.6 mW on top-route-5),
counting each engine at its own run's figure, which is about 490 mA on each rail. One engine
draws 41.55 mW (runs engine-route-9 and engine-route-11), of which the specification's memory estimates make up
13.3 mW.

Keep-out for the process and thermal monitor
--------------------------------------------

The north edge has a keep-out for the die's process and thermal monitor from x = 180.144 to
352.080 um and from y = 401.760 um up to the north edge at 514.080 um, 171.936 by 112.320 um
(floorplan of run top-place-34). It covers 6.96% of the outline. Its west edge lies a third
of the way along the north edge, on the 0.432 um grid, and its east edge is that of the
middle engine column. It holds a hard placement blockage and routing blockages on M1 to M7.
The 3.888 um strip between ``u_engine0`` and the keep-out (x 176.256 to 180.144 um) is
closed to cells and to signal wires on M2 to M7 as well, and the rows stop 1.08 um short of
both. Only the M8 and M9 supply straps cross the keep-out (17 M8 and 7 M9 straps of each
rail on the power grid of top-place-34). Place the monitor there and bring its wiring in
from the north.

Whether the router keeps out of it shows only on a routed layout. top-route-5 had 16 signal
nets in the keep-out (those of ``u_engine0``'s event link and its scan connection); the
present design's routes of one pass had 9 (top-route-8), 1 (top-route-10), 1
(top-route-12) and 1 (top-route-13), where the pass broke through the keep-out's blockages; none has been routed
to the end. No cell stands in it on any of them.

Figures that are estimates
--------------------------

The memories (``fakeram_256x64`` and ``fakeram7_64x256``) have only a typical view, which is
read at every corner. The constraints derate their cell delays by 10%, early and late.
Every timing figure of a path through a memory is therefore an estimate. That includes the
engine's sign-off slack (setup +27.3 ps at SS, hold +9.4 ps at FF, run engine-route-11) and
the slack of the ECO levels. The memories' power is the specification's estimate of 1.2 mW
per ``fakeram_256x64`` and 2.5 mW per ``fakeram7_64x256``, and the power and the IR drop of
both levels are therefore estimates too. The top's own sign-off times each engine by its
timing model and abstract, and only flat timing reads the engines' netlists.

Kit update ECO
--------------

The kit update bans every SLVT combinational cell of drive strength 1 or below (93 cells) and
raises M2 to M5 wire capacitance by 12%. It is taken as two levels, ``lre_engine_eco`` and
``lre_array_eco``, on the frozen final databases, which keep their floorplan, pins, macros
and clock roots (``make eco-engine``, ``make eco-top``). Each ECO level has its own sign-off
configuration with the frozen level's limits and a table of what must stay frozen.
``make check-banned`` reads every level's final netlist against the banned list.

The record of the ECO is kept in the runs eco-engine-1 to eco-engine-8 and eco-top-dry, and
in the change log that the last round writes to the level's ``reports/eco_changes.txt``. The
frozen check's except list, ``signoff/lre_engine_eco.except.toml``, is generated from that
log.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Result
   * - ``lre_engine_eco``
     - Run eco-engine-8 on the layout of engine-route-11. No cell was banned, because the
       engine holds no SLVT cell. Against engine-route-11, 2 cells were added, 50 resized
       (17 of them to another flavor) and 12 moved, and none removed. At the new RC, setup is
       +18.7 ps at SS and hold +8.6 ps at FF, with no router violation. SIGNOFF PASS, with
       30 checks passed.
   * - ``lre_array_eco``
     - Not run, since there is no routed top of the present design. A dry run on a copy of
       top-route-5 with 20 cells moved onto banned SLVT twins replaced all 20.

What is not signed off
----------------------

The block is signed off when one run of ``make signoff`` gives SIGNOFF PASS at every level,
ECO levels included, and the project's own checks pass. That has not happened. Each miss is
listed with its figure in ``signoff/pending``, and the README keeps the table of targets
against measured results (section "Targets and measured results").

- ``lre_engine`` gives SIGNOFF PASS on run engine-route-11. The project's own utilization
  check fails on it (55.6% against 54%), since the outline is pinned and the netlist grew
  after freeze. Of its 30 mutants the design's own bench alone catches 83.3%, under the
  release bar of 85%; the engine's long-time runs catch the other five.
- ``lre_array`` is not signed off. Its newest layout, on the RTL of commit e36d0b7 with the
  engines of engine-route-11 (run top-route-13), reached the route stage's end at
  -45.9 ps of setup; one detailed-route pass left 89,898 violations. Sign-off on that
  layout reads setup -140.2 ps at SS, hold -28.2 ps at FF inside the top, IR drop 1.44%
  and 1.82% (passing), port-register spread 102.7 ps, clock slew 133.3 ps at TT, 1,487 LVS
  shorts and 11,800 DRC markers in the windows run, and flat timing -140.2 ps of setup and
  -28.2 ps of hold at FF, with three bits of ``engine_now`` missing hold into ``u_engine2``
  by up to 17.7 ps; one signal net crosses the monitor keep-out.
- The top's ECO (``lre_array_eco``) ran its start and repair stages on top-route-8 and has
  not finished its routing. The engine's ECO gives SIGNOFF PASS on engine-route-11 (see the
  table above).
- The hand-off views of the engine levels are written from engine-route-11 and eco-engine-8;
  those of the top levels
  wait for a final top layout, and release 1.0 has not been made.
