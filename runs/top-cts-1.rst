Top clock trees, first runs
===========================

The top's clock stage on its scan-stitched placement (top-place-6), with the ``core_clk``
trunk that the design specification designs: four tap buffers (BUFx16f) at the channel
crossings around ``u_engine3``, fed straight from the ``core_clk`` port, each engine moved
to the tap that the specification gives it and every other sink to the tap of its quadrant,
then the tree builder below each tap and for ``cfg_clk``, ``time_clk`` and every gated clock.

First run: views of the placed engine
-------------------------------------

With the engine's timing views written from its placed database, before its own tree, the
model's ``core_clk`` pin carried the whole unbuffered clock net of the engine. The top's tree
reached the engines' clock pins at 6,700 ps, and setup and hold both read about -6,200 ps
at SS and FF. The run was dropped; the views must come from an engine with its tree built.

Second run: views of the globally routed engine
-----------------------------------------------

Views written from the engine's ``5_grt.odb`` (one corner a session, placement parasitics);
``core_clk`` pin capacitance 25.3 fF. Sinks moved to the taps: north-west 489, north-east
253, south-west 23, south-east 72, besides the engines.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latest / earliest arrival at a sink (ps, SS)
     - Worst setup skew (ps)
   * - ``core_clk``
     - 1,021 at ``u_engine4/core_clk`` / 404 at ``u_merge`` registers
     - 638.5
   * - ``cfg_clk``
     - 378 / 230
     - 167.7
   * - ``time_clk``
     - 512 / 362
     - 162.4

After repair: setup -1,011.8 ps, TNS -489,797 ps at SS; hold -347.0 ps, TNS -5,358 ps at
FF; 44,732 cells. The worst named paths run from ``u_counters`` (``core_clk``, about 618 ps)
into ``s_axi_rdata`` (``cfg_clk``, about 324 ps): -336.4 ps. The design specification
balances ``cfg_clk`` to ``core_clk`` at those registers; the tree builder balances each clock
alone, so that balance is open, as is the trunk's own delay (the port drives about 420 um of
wire to each tap unbuffered).

Global routing
--------------

The top's routing stage from this tree had not finished its first global route after 90
minutes (the process was in the maze router when this record was written). A scratch global
route of the same database on M2 to M7 at 0.1 adjustment, with no timing loaded, still had
overflow after 10 extra iterations and then began taking the clock nets' non-default rules
off to relieve congestion (GRT-0273 on the counters' gated clocks), with a second round of
iterations. The engines leave the top only M6 and M7 over their area, and the channels carry
the rest; the horizontal track budget of the design specification is to be checked against
this congestion before the top is routed again.
