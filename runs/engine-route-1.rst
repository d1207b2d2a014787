Engine to GDS, first pass
=========================

The engine from its placed database through scan stitching, clock tree, repair, global and
detailed routing, fill and GDS, on the RTL of commit 2dae3f5 (the engine RTL has not changed
since) with the flow of commit 786fbcc and the fixes recorded below. SS for setup and FF for
hold, 5% derates, 10% on the memories, 36 ps setup and 8 ps hold uncertainty, clocks
propagated from the clock tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
     - Utilization
   * - placement (``4_place``), ideal clock, port budget 50%
     - +53.2 / 0
     - -12.6 / -1,741
     - 37,987
     - 54.5%
   * - clock tree built, before repair (``5_cts_built``)
     - -40.6 / -280
     - -66.0 / -53,502
     -
     -
   * - after setup and hold repair (``5_cts``)
     - -58.0 / -518
     - +14.6 / 0
     - 44,843
     - 57.8%
   * - global route (``5_grt``), before repair
     - -108.8 / -6,635
     - -104.2 / -6,671
     -
     -
   * - after repair on the global routes (``5_grt_repaired``)
     - -56.9 / -487
     - +7.8 / 0
     - 45,748
     - 58.2%

Scan stitching
--------------

Four chains of 1,848, 1,848, 1,847 and 1,847 flip-flops, all on ``core_clk``, ordered by
location (``build/lre_engine/reports/scan_chains.txt``).

Clock tree
----------

One tree from the ``core_clk`` port, clusters of 20 sinks within 40 um, LVT buffers
(BUFx4, BUFx8, BUFx12f). Insertion reaches 385 ps at ``s2_valid_reg`` and 160 ps at the
clock gates, which sit above their own registers; the tree builder put the ten memories on a
tree of their own. The tree builder could not place its dummy loads (CTS-0118: no layout for
``CKINVDCx5p33_ASAP7_75t_R``), so they are turned off.

A scratch trial hung each memory's clock pin on the leaf net of the nearest register after
the tree was built (the kit note's remedy for memories clocked apart from the registers):
before repair it read -93.9 ps setup and -73.3 ps hold, no better than the stock tree, so it
was not kept.

Hold repair
-----------

Hold repair after the tree inserted 6,850 delay cells (HB1 to HB4, freed from the
fractional-size bar for this), 15% of the engine's cells. Most sit on the scan paths, where
a flop's QN drives the next SI directly and neighbours in a chain hang on different leaves of
the tree. The delay cells then lengthen setup paths that share the last segment into a
memory: ``u_frame_update.s7_delay[28]`` to ``u_context_memory`` ``wd_in[127]`` carries two
HB4 cells (115 and 162 ps) and misses by 58 ps at ``5_cts``. Stitching after the tree, by
leaf, would remove most of these cells.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
   * - adjustment 0.3 on M2 and M3, 0.2 on M4 and M5
     - over 45 minutes in extra iterations on local overflow (stopped)
   * - adjustment 0.1 on M2 to M5
     - 34 s, no overflow; usage M2 31.6%, M3 36.1%, M4 18.6%, M5 9.3%
   * - 0.1, clocks held to M4 and M5
     - 25 extra iterations and more (stopped)

Repair inside ``global_route -start_incremental`` rerouted after every buffer and took over 30
minutes for hold alone; repair now runs on the routed parasitics, and the changed nets are
rerouted once after legalization, as the stock flow does. The worst setup path after it is
``now_q[5]`` to ``frame_now_delayed[29]`` (-56.9 ps), then ``u_frame_update.s7_delay[28]`` to
the range buffer's clock-gate enables (-33.0 ps): a gate's enable loses the insertion delay
below the gate.

Detailed routing
----------------

``detailed_route`` on 8 threads from ``5_grt.odb``, M2 to M5. It had not converged when this
record was written, so the engine has no routed database, GDS, final views or sign-off run
yet.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - first (iteration 0)
     - 20,199 (eolKeepOut 7,024, metal spacing 3,832, shorts 3,719, recheck 3,827, end of
       line 1,374, cut spacing 423)
     - 31 min
   * - second
     - 5,271 (eolKeepOut 1,986, metal spacing 1,523, shorts 862, end of line 395, recheck
       328, cut spacing 177)
     - 54 min, beside a CI run
   * - third
     - 4,559 at 90% of the pass
     -

Two thirds of the markers are on M2 and M3, where the 6,850 delay cells and the dense rows
beside the memories crowd the pins; the global router saw only 32% and 36% usage on those
layers. The detailed router's first run stopped at once on its deprecated layer arguments
(DRT-0509), so detailed routing became its own stage reading ``5_grt.odb``.
