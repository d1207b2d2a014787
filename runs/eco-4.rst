Engine kit update ECO on engine-route-7
=======================================

Run eco-engine-6 took the kit update on the engine's signed-off layout, engine-route-7,
with the stages of ``runs/eco-3.rst`` unchanged: ``make eco-engine`` with the frozen
layout's files held as old (``-o``), so that make did not rebuild them from their sources,
on 4 threads. The engine holds no SLVT cell, so the ECO is the new RC alone.

.. code-block:: text

   eco: round 1, banned_found 0, ... cells_added 7, cells_resized 8, cells_swapped_flavor 15, cells_moved 3, nets_rerouted 61
   eco: round 2, banned_found 0, ... cells_added 1, cells_resized 1, cells_swapped_flavor 1, cells_moved 1, violation_nets 5, nets_rerouted 16
   eco: round 3, banned_found 0, ... cells_added 0, cells_resized 0, cells_swapped_flavor 0, cells_moved 0, nets_rerouted 0

Round 3 found no path to swap and changed no net, and its detailed route stopped on an
empty guide set (``DRT-0626 Guide loading failed``). The routing stage now skips the router
in such a round and carries the report of the round before over; the rest of the chain
(round 3's route, GDS, views at each corner, except list) then ran by hand in make's order,
since make rebuilt every round once the stage's file was newer. Round 1's route needed a
second attempt for a pin without an access point (``u_lane_setup.current[20]_reg/SI``,
DRT-1231), as the stage provides; its log was overwritten by the aborted make run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, old RC (sign-off of engine-route-7)
     - Start of the ECO, new RC
     - Round 1 repair
     - Round 2 repair
     - Final, extracted at the new RC
   * - Setup WNS at SS
     - +27.0 ps
     - -9.5 ps
     - +25.1 ps
     - +21.5 ps
     - +19.6 ps
   * - Hold WNS at FF
     - +7.9 ps
     - +6.9 ps
     - +6.9 ps
     - +6.9 ps
     - +6.9 ps
   * - Router violations
     - 0
     -
     - 3
     - 0
     - 0

Against the frozen layout the ECO added 8 cells, resized 25 (16 of them flavor swaps that
keep their wires) and moved 4, and removed none; ``scripts/eco_except.tcl`` wrote the
frozen check's except list from that change log.

Sign-off
--------

``signoff run signoff/lre_engine_eco.toml -j 5 --record`` (into the default folder, whose
report the top's ECO configuration reads) gives SIGNOFF PASS, 30 checks passed and antenna,
rebuilt, levels and record not applicable:

.. code-block:: text

   setup_slack_ns=0.019579 hold_slack_ns=0.009432 power_mw=41.631 wire_length_um=3.8595e+05
   SIGNOFF PASS lre_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

A first run of the same command failed only on the routing check's pending row, written for
the ECO on engine-route-6, under which nothing failed any more; it was stopped, the row was
removed, and the run above started afresh. The top's ECO has not run on a routed top of the
present design.
