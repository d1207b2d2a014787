Engine kit update ECO in rounds
===============================

Runs eco-engine-4 and eco-engine-5 took the kit update on the engine's current layout,
engine-route-6, with the stages of ``flow/stages/eco_start.tcl``, ``eco.tcl`` and
``eco_route.tcl`` run one by one on 4 threads (``ECO_ROUND=1`` to ``3``), then
``scripts/gds.sh`` and the views stage at each corner. eco-engine-5 shares the first round
of eco-engine-4. The kit update's files were those of ``scripts/kit_eco.tcl``. The engine holds
no SLVT cell, so the ECO is the new RC alone: ``0 banned cells found, 0 replaced``.

Cause
-----

Run eco-engine-3 (``runs/eco-2.rst``) met setup by 10.1 ps after repair and ended at
-23.4 ps after the reroute. The repair session timed the frozen layout by its extraction and
had no estimate of its own, so every net that repair changed was timed by wire load models
with no wire (EST-0027). A first trial of the two-round flow below, with margins of 25 and
15 ps, showed the size of the error. Repair reached +25.6 ps, and the routed layout read
-48.9 ps. Setup repair had cloned ``place3654``'s buffer three times next to its far loads,
47 um east of the driver, and the wire to the clones took 181 ps::

   28   52.99   63.40   52.50  761.43 v place3654/Y (BUFx10_ASAP7_75t_R)
   11   14.96   44.82  181.63  943.06 v clone8617/Y (BUFx8_ASAP7_75t_R)

The same estimate hid the slow loads of ``net8582`` from ``repair_design``, which drives them
84 um from ``wire8582`` (361 ps at SS against 320 ps), so they stood unrepaired through both
earlier runs.

Fix
---

- Repair reads placement estimates before the extraction, so each net that it changes is
  estimated from its Steiner tree and every other net keeps its extracted parasitics.
  Estimating from the global routes instead stopped on a net that the router had not reached
  in full (RSZ-0074). With placement estimates the stage stopped with EST-0104 ahead of
  repair, where it routed globally, so the global route moved to the routing stage.
- A second round repairs on the extraction of the first round's routes and routes its own
  changes again (margins of 25 and 15 ps in eco-engine-4).
- Data loads over 300 ps at SS get a BUFx12f halfway between their driver and their
  centroid. Clock pins over 63 ps at SS (about 58 ps at TT) get the largest clock buffer as
  their net's driver: ``clkbuf_2_2_0_u_flight_map.gen_row[46].u_row.gated_clk`` went from
  BUFx12f to BUFx24.
- A cell swapped to another flavor keeps its footprint and pins, so it stays locked and its
  nets keep their wires. Repair swapped 83 cells in the first round and 24 in the second, and
  only 116 and 16 nets were routed again.
- The routing stage of the last round writes ``reports/eco_changes.txt``, every cell that was
  added, removed, resized or moved against the frozen layout, and ``scripts/eco_except.tcl``
  writes the frozen check's except list from it (``signoff/lre_engine_eco.except.toml``).

eco-engine-4: two rounds
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen, new RC
     - Round 1 repaired
     - Round 1 routed
     - Round 2 repaired
     - Final (``6_final``)
   * - Setup WNS at SS (ps)
     - -38.8
     - +24.3
     - -127.5
     - +17.5
     - +2.0
   * - Setup TNS at SS (ps)
     - -607.7
     - 0
     - -2,946.4
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +7.4
     - +7.4
     - +7.5
     - +7.5
     - +7.2
   * - Slew violations
     - 8
     - 0
     - 1
     - 0
     - 0
   * - Router violations
     - 27 (engine-route-6)
     -
     - 5
     -
     - 5

The first round split 5 nets, upsized one clock driver, added 9 cells, resized 22 and moved 8
of them by up to 1.24 um, and routed 116 nets, the 14 nets of engine-route-6's own router
violations among them. Its routes lost 151.8 ps on the path from ``u_frame_update.s5[125]_reg``
through ``_36805_``, which was resized and moved 0.22 um, so its output net was routed again
with 25.6 fF and 236 ps. The second round repaired that on the extraction (4 cells added,
2 resized) and routed 16 nets. In all, against engine-route-6, 13 cells were added, 130
resized (most of them flavor swaps) and 8 moved, and none removed.

The detailed route converged in both rounds (1,409, 33, 17, 14, 14, 7, 7, 5, 5 and 5
violations in the first, 9.4 min, 8.7 GB; 244 down to 5 in the second). Of the 5, one is
inherited from engine-route-6 (``net3854`` against ``net3848`` at the context memory's pins,
x 129.7 um, y 22.1 um). Routed again, the other 26 of engine-route-6's violations went. Four
are the ECO's own: two M2 shorts beside ``place4935`` (x 55.1 um, y 94.8 um), which repair
resized from BUFx2 to BUFx3 and legalization moved 0.81 um into the row of
``clknet_leaf_24_core_clk_regs``, and two at the context memory's east pin edge (``net7917``
at y 29.7 um, the gated clock of ``u_s7`` at y 49.0 um).

Sign-off of eco-engine-4
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lre_engine_eco.toml --out build/signoff_eco3 -j 4 --record``, 28 min:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 84 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 8 changes
   OPEN  lvs          6 of 7 items passed, 131 s
           fail shorts: 3 shorts: _00125_ to _08747_, net3848 to net3854, clknet_leaf_24_core_clk_regs to net4935
   PASS  electrical   13 of 13 items passed, 258 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  clocks       10 of 10 items passed, 815 s
   PASS  drc          3 of 3 items passed, 1587 s
   SIGNOFF OPEN lre_engine_eco (not signed off): 28 passed; open: routing, lvs; not applicable: antenna, rebuilt, levels, record

Setup was +2.0 ps, hold +8.8 ps and clock slew 50.6 ps at TT.

The frozen check allows exactly the 8 cells of the generated list: 7 start cells that
legalization moved after they were resized, and the clock driver, whose resize and move are
a change of the clock tree. The banned-cell fault failed its check as it must. Sign-off wrote
its figures to ``runs/signoff.csv``, which eco-engine-5's run then replaced.

eco-engine-5: the second round again and a swap round
-----------------------------------------------------

The second round ran again on the first round's routes with a margin of 20 ps, and also
routed the nets of the first round's 5 router violations (42 nets in all). The router then
converged to 1 violation (561, 22, 6, 4, 3, 3, 1, 1 and 1), but setup fell from +18.5 ps
after repair to -15.1 ps (TNS -135.7 ps) once routed, on the path from
``u_frame_update.s5[125]_reg`` through ``_36709_`` and ``_37959_``, whose wires the round had
not changed. Repair had estimated the nets of every cell that it resized from placement, and
the wires that those nets kept are longer (``_36709_`` drives 23.9 fF into 4 loads).

A third round therefore only swaps cells on failing paths to LVT, which keeps every pin and
wire, and times them again on the extraction after each pass:

.. code-block:: text

   eco: swap pass 1, 55 cells to LVT, setup 21.2 ps
   eco: round 3, banned_found 0, banned_replaced 0, slow_nets_split 0, clock_drivers_upsized 0,
        setup_margin_ps 15, cells_added 0, cells_resized 0, cells_swapped_flavor 55, cells_moved 0,
        cells_removed 0, violation_nets 1, nets_rerouted 1

It routed again only the net of the remaining violation, the gated clock of ``u_s7``, and the
router again left that one violation: M3 spacing to the context memory's north-east corner
(x 129.4 um, y 49.0 um), where engine-route-6's router left the same marker and 19 others.

.. list-table::
   :header-rows: 1

   * - Figure
     - Round 1 routed
     - Round 2 repaired
     - Round 2 routed
     - Round 3 swapped
     - Final (``6_final``)
   * - Setup WNS at SS (ps)
     - -127.5
     - +18.5
     - -15.1
     - +21.2
     - +21.2
   * - Hold WNS at FF (ps)
     - +7.5
     - +7.5
     - +7.8
     - +7.8
     - +7.2
   * - Router violations
     - 5
     -
     - 1
     -
     - 1

Against engine-route-6, eco-engine-5 added 14 cells, resized 194 (most of them flavor
swaps) and moved 10, and removed none. The except list names those 10 moved cells, the
clock driver among them.

Sign-off of eco-engine-5
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lre_engine_eco.toml --out build/signoff_eco3b -j 4 --record``, 29 min:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 107 s
   PASS  lvs          7 of 7 items passed, 148 s
   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  clocks       10 of 10 items passed, 847 s
   OPEN  routing      5 of 6 items passed, 1174 s
           fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: clknet_2_0_0_u_frame_update.u_s7.gated_clk and inst:u_context_memory.u_macro at 129.357 48.966 um
   PASS  drc          3 of 3 items passed, 1612 s
   SIGNOFF OPEN lre_engine_eco (not signed off): 29 passed; open: routing; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-engine-3 (``runs/eco-2.rst``)
     - eco-engine-4
     - eco-engine-5
   * - Setup WNS at SS
     - -23.4 ps
     - +2.0 ps
     - +21.2 ps
   * - Hold WNS at FF
     - +8.4 ps
     - +8.8 ps
     - +8.0 ps
   * - Slew pins over 320 ps
     - 8 (worst 361.3 ps)
     - 0
     - 0
   * - Clock slew at TT
     - 61.2 ps on 2 pins
     - 50.6 ps
     - 50.8 ps
   * - Frozen check
     - 4 unlisted moves, 1 stale entry
     - pass, 8 cells listed
     - pass, 10 cells listed
   * - Routing markers
     - 21 router violations
     - 5
     - 1, inherited
   * - LVS shorts
     - 8
     - 3
     - 0
   * - Static drop (VDD)
     -
     - 0.35%
     - 0.35%
   * - Power
     - 41.68 mW
     - 41.68 mW
     - 41.68 mW

The one open item is the marker that engine-route-6 also has, and it stays under the pending
row ``lre_engine_eco:routing``. Sign-off wrote this run's figures to ``runs/signoff.csv``.

Top ECO dry run
---------------

There is no routed top of the current floorplan, so the top's ECO ran as a dry run on a copy
of top-route-5's final database, which is older than the top's use of SLVT. Twenty
``INVx1_ASAP7_75t_R`` of the copy were moved onto their banned twin ``INVx1_ASAP7_75t_SL``
first, with the SLVT cell LEF read into it. The start stage (1.3 min) read -289.9 ps of setup
and -120.8 ps of hold at the new RC, and the first round's repair stage (4.5 min) gave:

.. code-block:: text

   eco: 93 banned cells, 186 of them in the loaded Liberty
   eco: 20 banned cells found, 20 replaced
   eco: round 1, banned_found 20, banned_replaced 20, slow_nets_split 274, clock_drivers_upsized 40,
        setup_margin_ps 10, cells_added 776, cells_resized 216, cells_swapped_flavor 592, cells_moved 93,
        cells_removed 0, violation_nets 0, nets_rerouted 1952

Each planted cell went back to its LVT twin in place (``_30648_ INVx1_ASAP7_75t_SL
INVx1_ASAP7_75t_L``). Repair then placed 674 SLVT cells, none of them banned, by a count of
the repaired database against the list. Its figures (-192.9 ps of setup after repair, 40
clock drivers upsized, 117 slew pins left) are those of the old layout and say nothing of
the top's ECO.

The top's sign-off configuration read the same planted copy early
(``signoff run signoff/lre_array_eco.toml --early``). With the SLVT Liberty without the banned
cells, sign-off could not time the planted cells:

.. code-block:: text

   FAIL  constrained  16 of 19 items passed, 121 s
           fail views: 1 cells or macros on signal nets have no Liberty view: INVx1_ASAP7_75t_SL

The banned-cell check (``scripts/check_banned.tcl``, as ``make check-banned`` runs it) failed
on the copy's netlist with one cell moved onto its banned twin by
``tests/faults/banned_cell.tcl`` (``check_banned: lre_array_eco FAILED: 1 banned of 67563
instances``), and
``make check-banned-bad-input`` and ``make check-kit-eco-bad-input`` failed as they must.

Not run
-------

``make eco-engine`` was not used, since make would have rebuilt the frozen layout from its
sources by date. The stages ran by hand in the order of its rules. The third round of
eco-engine-5 started from the second round's outputs copied to the names that a three-round
run gives them. The top's ECO routing stage, GDS, views and sign-off were not run, and the
top's ECO has no except list yet.
