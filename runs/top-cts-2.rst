Top placement and clock trees, second runs
==========================================

The top on RTL a3d0dcf with the engine views of ``engine-route-1`` (written from that run's
``5_grt.odb``, one corner a session), rebuilt from the floorplan with two flow changes:
cells over the keep-out now leave it southward, and ``core_clk`` gets a buffered trunk with
balanced roots. SS for setup, FF for hold.

Keep-out and global routing
---------------------------

A scratch global route of the first run's ``5_cts.odb`` (M2 to M7, adjustment 0.1, one extra
iteration, 1 min 46 s) overflowed by 80,334 on 16% usage. The report's first 20,000 entries
put 14,571 of the horizontal overflow inside the keep-out's routing blockage near the north
edge. The nets there were two-pin nets such as ``net5894``, from a repair buffer at
x = 178 um to an ``AO22x2`` at x = 355 um, both at y = 491 to 499 um: global placement puts
cells into the keep-out (its hard blockage is lifted while it runs, see
``flow/lib/session.tcl``), and the move to the nearest edge had sent them to the keep-out's
west and east sides, a 4 um channel and an 8 um strip, where they piled up and were wired to
each other straight across the blockage. Other overflow: 3,566 in the west band beside the
middle row, among the ``sent_data`` ports and their port registers, and a few hundred in the
hub.

Fix: an edge is taken only if the point 25 um beyond it is free of blocks and inside the
core, where any edge has that room (``move_off_room_um``); the keep-out then sheds its cells
south into the hub, while engines, whose edges all face 12 um channels, still use the
nearest edge. The top has not been globally routed since, so the fix is not measured yet.

Placement (``4_place``)
-----------------------

5,249 cells were moved off the engines and the keep-out before the first legalization,
against 3,296 in top-place-4 (``top-place-3.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - top-place-6 (``top-place-3.rst``)
     - -452.7 / -83,087
     - -9.6
     - 37,042
   * - top-place-7 (this run)
     - -682.4 / -157,829
     - -9.6
     - 37,760

The worst endpoints are the known RTL groups: ``sent_valid[7]`` to
``gen_sent_port[7].u_sent_port.in_ready_reg`` (-682.4), ``sent_valid[1]`` (-569.4),
``evt_ready`` to ``evt_valid_reg`` (-419.6), configuration registers into ``u_engine1``
(-410.3, -393.5) and the counters into ``s_axi_rdata`` (-268.4). The sent stream of
``u_engine7`` lost 230 ps against the first run; its port registers sit on the west edge and
its skid-buffer control now lies further into the hub.

Clock trunk and balance
-----------------------

``flow/lre_array/clock.tcl``: a BUFx16f in the south band at the ``core_clk`` pin, a second
in the channel south of ``u_engine3``, a BUFx16f at each of the four channel crossings, and
at each crossing one BUFx12f driver for each of its engines and one root for the tree of the
top's own registers in that quadrant (nw 487, ne 251, sw 21, se 70 sinks). The tree builder
builds the register trees, ``cfg_clk``, ``time_clk`` and the gated clocks. Then each engine
driver, each register root and ``cfg_clk`` gets a chain of BUFx2 ahead of it, so that the
top's registers (mean arrival behind the root) and the engines' registers (clock pin plus
the 379.2 ps ``max_clock_tree_path`` of the engine's slow view) arrive together:

.. code-block:: text

   clock balance round 0: clock_engine_1          1045.0 ps, target  1045.0 ps, 0 stages
   clock balance round 0: clock_registers_sw       496.3 ps, target  1045.0 ps, 27 stages
   clock balance round 0: cfg_clk                  301.9 ps, target  1045.0 ps, 37 stages
   clock balance: 19.0 ps a stage
   ...
   clock balance round 3: clock_registers_sw      1057.4 ps, target  1057.4 ps, 0 stages
   clock balance: 228 delay buffers

After the chains the thirteen roots lay within 16 ps of each other (1,041.2 to 1,057.4 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - top-cts-1, trunk unbuffered (``top-cts-1.rst``)
     - -1,011.8 / -489,797 after repair
     - -347.0 / -5,358 after repair
     - 44,732
   * - tree built, balanced (``5_cts_built``)
     - -1,181.7 / -497,953
     - -219.5 / -82,990
     - 38,703
   * - after repair (``5_cts``)
     - -847.3 / -444,868
     - +14.9 / 0 (3,539 hold buffers)
     - 42,797

The balance does not hold through the stage. Read from ``5_cts.odb`` at SS:

- Clock arrival at the top's 4,896 registers: minimum 411 ps, 10th percentile 946, median
  1,094, 90th percentile 1,136, maximum 1,202. ``u_engine1``'s registers: 747.9 + 379.2 =
  1,127 ps.
- ``u_merge.u_output_gate`` (the event port register's clock gate) hangs on
  ``clone_1_clock_registers_sw``, a copy of the south-west register root that repair made
  (RSZ-0049, 3 cells cloned) and fed from the tap ahead of the chain, so the event port
  registers arrive at 668 to 790 ps. ``u_engine1`` to ``evt_data[1]_reg`` misses by
  -796.2 ps, of which about 340 ps is that early capture clock. The gate's enable from
  ``evt_ready`` (-840.7 ps) loses the same way. The gate already arrived early (499 ps) at
  ``5_cts_built``, before repair; that cause is not yet read.
- The clock nets of the trunk and the engine branches were buffered by the tree builder's
  clock-net repair (RSZ-0048, 33 buffers on 19 long wires) and by repair, since they are
  not the tree builder's own nets. The engine driver still ends in a long wire:
  ``u_engine1/core_clk`` sees a 709 ps slew at SS behind ``wire8431``.

Third run: drivers at the pins, copies balanced
-----------------------------------------------

The same placement, with the clock stage of commit 6ed9778: each engine's driver stands
2 um outside the engine's edge at its clock pin; the balance step takes every register root
and every copy that the tree builder's clock-net repair made of one as a root of its own;
the trunk, drivers, roots and chains are dont-touch after the balance, so that repair leaves
them. (Marking them before the tree builder stopped its clock-net repair with RSZ-3006 on
``clock_tap_sw_net``.) The tree builder again copied three register roots
(``clone_1_clock_registers_se``, ``_ne``, ``_sw``); with them, fifteen roots ended within
16.6 ps (964.1 to 980.7 ps), 252 delay buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - tree built, balanced (``5_cts_built``)
     - -817.8 / -457,585
     - -181.1 / -95,334
     -
   * - after repair (``5_cts``)
     - -816.3 / -420,886
     - +14.9 / 0
     - 43,238

The worst setup endpoints are now RTL paths, not the clock: ``sent_valid[7]`` to
``gen_sent_port[7].u_sent_port.in_ready_reg`` (-817.8 before repair), ``range_data[66]_reg``
into ``u_engine5``, ``u_engine0`` and ``u_engine2`` (-802.8, -802.5, -761.4), ``evt_ready`` to
the event output gate (-786.7), the counters into ``s_axi_rdata`` (-307.6). Hold before
repair is worst at sent stream 7's port registers (-181.1 ps from ``sent_data[705]``): the
registers under one root still spread, and these sit about 190 ps ahead of the ports' mean
arrival, from which the port budgets count. Repair then inserted hold buffers until hold
met.

Next: balance the port registers within their root (the specification allows 30 ps either
side of the mean), then the RTL changes for the listed paths, then route the top.
