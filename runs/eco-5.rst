Engine kit update ECO on engine-route-9
=======================================

Run eco-engine-7 took the kit update on the engine's signed-off layout of the repaired RTL,
engine-route-9 (``runs/engine-route-8.rst``), with the stages of ``runs/eco-3.rst``
unchanged: ``make eco-engine`` on 4 threads, started while the engine's sign-off ran. The
engine holds no SLVT cell, so no cell is banned and the ECO is the new RC alone.

.. code-block:: text

   eco: round 1, banned_found 0, ... slow_nets_split 1, ... cells_added 8, cells_resized 19, cells_swapped_flavor 63, cells_moved 11, cells_removed 0, violation_nets 0, nets_rerouted 85
   eco: round 2, banned_found 0, ... slow_nets_split 1, ... cells_added 2, cells_resized 0, cells_swapped_flavor 1, cells_moved 0, cells_removed 0, violation_nets 4, nets_rerouted 7
   eco: swap pass 1, 0 cells to LVT, setup 24.4 ps
   eco: round 3, banned_found 0, ... cells_added 0, ... nets_rerouted 0
   eco_route: no net changed in round 3, the router's report of round 2 carried over

Each round split one net whose 43 loads were over 300 ps of slew (``_35237_``, then the
first split's own net). Both routed rounds ended with no router violation, and no pin lacked
an access point.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout, old RC (sign-off of engine-route-9)
     - Start of the ECO, new RC
     - Round 1 repair, routed
     - Round 2 repair, routed
     - Final
   * - Setup WNS at SS
     - +26.8 ps
     - -21.4 ps
     - +25.6 ps, +19.7 ps
     - +24.3 ps, +24.4 ps
     - +24.4 ps
   * - Hold WNS at FF
     - +9.5 ps
     - +7.7 ps
     - +7.7 ps, +7.8 ps
     - +7.8 ps, +7.8 ps
     - +7.8 ps

``scripts/eco_except.tcl`` read 104 changes from the ECO's change log and listed the 11
resized cells that legalization moved (0.05 to 10.48 um) in
``signoff/lre_engine_eco.except.toml``.

Sign-off
--------

``signoff run signoff/lre_engine_eco.toml -j 6 --record`` (into the default folder, whose
report the top's ECO configuration reads; 47 minutes, with the engine's own long-time runs
and the ``lane_setup_valid_reset`` planted fault of the engine's configuration):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS lre_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Setup is +24.4 ps at SS (``u_walk.current_valid_reg`` into ``apply_space[1]_reg``) and hold
+9.4 ps at FF, at the kit update's RC. No pin is over the slew limit (worst 295.4 ps at SS),
clock slew is 46.3 ps at TT, port skew 27.3 ps at SS, IR drop 0.362% and 0.332%, power
41.63 mW. The frozen check finds no change outside the generated except list, and every
name on it matches a change.
