Engine kit update ECO on engine-route-6
=======================================

The engine's ECO stages (``flow/stages/eco_start.tcl``, ``eco.tcl``, ``eco_route.tcl``)
ran on the final database of engine-route-6, the engine's current layout, as run
eco-engine-3, with the kit update's files written by ``scripts/kit_eco.tcl``. The stages
ran one by one on 4 threads (about 19 minutes to the views); ``make eco-engine`` was not
used, since make would have rebuilt the frozen layout from its sources by date.

.. code-block:: text

   eco: 93 banned cells, 0 of them in the loaded Liberty
   eco: 0 banned cells found, 0 replaced
   eco: banned_found 0, banned_replaced 0, cells_added 4, cells_resized 30, cells_moved 4,
        cells_removed 0, frozen_violation_nets 14, nets_rerouted 100
   [INFO DRT-0199]   Number of violations = 21.

The engine holds no SLVT cell, so the update bans none of its cells; the ECO is the new RC
alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout at the old RC (sign-off of engine-route-6)
     - Start of the ECO, new RC
     - After repair, on the frozen routes
     - Final, extracted at the new RC
     - Sign-off at the new RC
   * - Setup WNS at SS
     - +17.7 ps
     - -38.8 ps (TNS -607.7 ps)
     - +10.1 ps
     - -23.4 ps (TNS -158.9 ps)
     - -23.4 ps, 18 of 16,328 endpoints
   * - Hold WNS at FF
     - +10.6 ps
     - +7.4 ps
     - +7.4 ps
     - +6.8 ps
     -
   * - Router violations
     - 27
     -
     -
     - 21
     -

Repair resized 30 cells and added 4 buffers. The 100 rerouted nets are the changed cells'
nets and the 14 nets of the frozen route's violations. Setup, met at +10.1 ps on the frozen
routes, was lost again in the reroute: the worst path at sign-off is
``u_sent_port.entries[60]_reg`` to ``u_sent_port.count[1]_reg`` (-23.4 ps).

``signoff run signoff/lre_engine_eco.toml -j 3`` (without ``--record``) reads SIGNOFF FAIL:
23 checks pass, frozen, drc, slack and record fail, and routing, lvs, clocks and electrical
are open under the pending rows of the trial on engine-route-4, which the run still read.
Frozen fails on 4 moved cells (the resized ``_36805_``, ``place4935``,
``u_frame_update.s5[246]_reg`` and ``u_frame_update.s5_context[85]_reg``, which
legalization moved by up to 0.8 um) and on the except entry ``place2342``, which was written
for the trial on engine-route-4 and matches no change here; slack fails at -23.4 ps; lvs
reads 8 shorts (3 on the frozen layout); electrical reads 8 slew pins (worst 361.3 ps at SS);
clocks reads 61.2 ps of slew at TT on 2 of 7,670 clock pins; routing passes 4 of its 11 items.
DRC judged no marker in the 55 windows that the deck ran on, so it failed only on the
pending row written for the earlier trial, which is now removed. Record fails because the
figures of this run were not written to ``runs/signoff.csv``. Bench, equiv, gatesim, mutants,
grid, parasitics, corners, power, macros, crossings and placement pass.

Not done: the except list for this layout, a repair round after the reroute, and the top's
ECO, which reads these views.
