Legalization and repair at the top's route stage
================================================

Runs top-place-36 to top-route-8, on the RTL of main, the views of engine-route-7 (the top's
first runs with them) and the floorplan, grid and clock of top-capacity-1. All at the flow's
pinned thread counts (placement 4, route stage and detailed route 10).

Cause of the corner
-------------------

top-route-6's first pass left 36,472 of its 62,890 markers at one corner, where the west
channel meets the strip closed beside the keep-out. In top-place-34's placement 228 of
the 319 cells there were buffers that placement's repair had put on long wires over
``u_engine0``: the event links' data of ``u_engine0`` and ``u_engine2`` into the north-west
pair stage (100), that pair stage's outputs (68), the ACK stream (25) and ``u_engine1``'s
sent stream (16), traced from each buffer back through the buffer chain to its driver.

Legalization moves a cell that lies over a block to just outside the block's nearest
edge, preferring an exit with room 25 um beyond it. Over the north part of ``u_engine0``
no exit has that room (the engines of the row below, the keep-out and the die edge lie
25 um beyond each edge), so the nearest edge was taken: the east one, whose landing place
lies inside the closed strip. The detailed placer then took every such cell to the
nearest legal site, the strip's south end.

Fix (top-place-36): an exit whose landing place lies inside the core and outside every
block and blockage comes before one whose landing place does not (``move_off_blocks``).
Buffers over the north part of ``u_engine0`` now go to the north band or the west band.
In top-place-36's placement the corner holds 44 long-wire buffers, against 228.

Placement's wire estimate (not kept)
------------------------------------

Placement's repair put 8,011 buffers on 2,208 nets (top-place-36), and the hub, the
channel below it and the north band hold most of them. top-place-37 estimated signal wires
with M6 and M7's RC (``set_wire_rc -signal -layers {M6 M7}``), where the long buses run,
in place of the kit's mean. Its repair found about as many slew violations (2,212 against
2,240), so most of them come from the loads and wire capacitance and not from the wire's
resistance, and put 6,634 buffers on 2,192 nets. The first global route then read
-613.1 ps against -257.3 ps, with 1,794 congested gcells against 1,373; the run was
stopped in its route stage and the change is not kept.

Second setup repair on the global routes
----------------------------------------

On top-cts-26's global routes, setup repair ended at +10.2 ps on its own estimate. Then
legalization (155 new cells moved off the engines) and the incremental route left the
stage at -263.9 ps (top-grt-25), on the counters' read path and on the north-west pair
stage's pointer, whose gates drove rerouted wires with 250 to 330 ps of slew.

Fix (top-grt-27, on the same tree database as top-grt-25): the route stage repairs setup a
second time on the global routes of the legalized cells (``route_setup_rounds``). The
second repair started at -287.0 ps on 74 endpoints, resized 599 cells and inserted 6
buffers, and the stage ended at -51.9 ps (TNS -540.8 ps), hold -20.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-place-36 / top-cts-26 / top-grt-25
     - top-place-37 / top-cts-27 / top-grt-26
     - top-grt-27
   * - Placed, setup WNS / hold WNS
     - +0.9 / -18.7 ps
     - +5.7 / -18.8 ps
     - (top-place-36)
   * - After the tree
     - -308.4 ps (TNS -2,202.5), hold -23.7 ps; 2,990 hold buffers
     - -324.3 ps (TNS -1,386.8), hold -19.8 ps; 3,074 hold buffers
     - (top-cts-26)
   * - First global route, before repair
     - -257.3 ps (TNS -16,501.3), hold -41.0 ps; 1,373 congested gcells
     - -613.1 ps (TNS -30,821.6), hold -49.4 ps; 1,794 congested gcells
     - as top-grt-25
   * - After the route stage
     - -263.9 ps (TNS -2,238.6), hold -20.1 ps; 2,498 congested gcells
     - stopped in repair
     - -51.9 ps (TNS -540.8), hold -20.1 ps; 2,480 congested gcells
   * - Cells
     - 50,649
     - 47,017 after the tree
     - 50,653

The worst paths after top-grt-27's route stage run from the input ports ``ack_valid`` and
``sent_valid[7]`` into their ports' empty flags and ready registers, and from
``u_engine1``'s sent stream into its port's flags (-51.9 to -20.1 ps).

Congestion
----------

Congested gcells of top-grt-27 after the route stage, split by area as in top-capacity-1
(the 144 gcells of 150 or more, clock root nets, counted apart):

.. list-table::
   :header-rows: 1

   * - Area
     - top-grt-23 (gcells, overflow)
     - top-grt-27 (gcells, overflow)
   * - North band
     - 232 (615)
     - 799 (3,427)
   * - Over the engines
     - 461 (1,167)
     - 614 (1,458)
   * - Strip beside the keep-out
     - 297 (849)
     - 276 (610)
   * - Channel below the hub
     - 478 (1,330)
     - 211 (445)
   * - Other channels and bands
     - 227 (419)
     - 185 (401)
   * - Keep-out edge
     - 116 (205)
     - 169 (232)
   * - Hub
     - 414 (1,308)
     - 65 (131)
   * - Channel west of the hub
     - 24 (97)
     - 17 (55)

The hub and the channel below it are relieved; 2,653 of the north band's overflow lies
above ``u_engine0`` at x 80 to 100 um, where the buffers moved north now stand.

Detailed route
--------------

top-route-7 (detailed route of top-grt-25, bounded to three passes) was stopped in its first
pass, at 80% with 144,669 violations, once top-grt-27 had met timing far better on the same
placement; at 10% and 20% of that pass it had counted 3,328 and 61,167.

top-route-8 is the detailed route of top-grt-27, bounded to one pass for this look
(``DROUTE_END_ITER=0``): 47 minutes on 10 threads, 20.9 GB at its peak, 163,202 violations
at the pass's end (top-route-6: 208,767), 62,085 markers in its report:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   3467      0   3713      0   2355      0   2628      0
   EOL                  0      0   2472      0   1901      0   1422      0    536      0    226      0     52
   Metal Spacing      168      0   1930      0   3870      0   1427      0   1806      0   3349      0    524
   Short                0      1  11016   1744  12244   1703   6567   1787   2921   1860   6271   3403   2845
   eolKeepOut           0      0  11016      0   9463      0  19473      0  10197      0  17587      0   5782

.. list-table::
   :header-rows: 1

   * - Area of the report's markers
     - Markers
   * - x 175 to 181 um, y 399 to 408 um: the south-west corner of the strip beside the keep-out
     - 31,918
   * - Hub
     - 8,786
   * - Channel below the hub
     - 8,610
   * - Other channels and bands
     - 6,403
   * - North band
     - 4,336
   * - Channel west of the hub, below the corner
     - 1,170
   * - Over the engines, the strip and the keep-out, outside the corner
     - 862

Half of the markers stand within 6 by 9 um at the strip's south-west corner, on every layer
from M2 to M7 and every cut between them (M6 end-of-line 3,729, V6 shorts 3,353, M7
end-of-line 3,110). They come from 135 nets, traced in the database from the report's
sources: 19 run from buffers at the top of the channel west of the hub (x 177 to 180 um) to
buffers in the north band above ``u_engine0`` (x 81 to 87 um), and most of the rest between
the north band (x 60 to 175 um, y 502 to 508 um) and a row of buffers along the keep-out's
south edge (y 400 um, x 177 to 260 um). Those are repair's buffers on the buses between the
north-west corner and the hub, which lay over the keep-out and were moved off it to its
south edge, the only exit with room. Their wires go round the keep-out's and the strip's
south-west corner, over ``u_engine0`` on M6 and M7, and every one of them climbs to M6 and
M7 in the few microns of channel under that corner, where no track is left for the vias.

The fix this points to, not yet run: keep the buses' repeaters out of the row under the
keep-out, for example by moving a cell that lies over the keep-out towards its net's
driver or its loads rather than to the nearest edge with room, or by not repeating these
buses between their ends, so that their wires enter the hub from the west along the
channel's length.

Final stage and sign-off of top-route-8
---------------------------------------

The final stage and a full ``signoff run`` were made on top-route-8's one-pass route, the
first of the present floorplan, grid, clock and merge placement, and the first top with
engine-route-7's views and GDS, so that every figure that does not rest on clean routing
is measured on the present design. Its routing, LVS and DRC figures describe an unfinished
route and are not judged as such.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - top-route-8
     - top-route-5 (last three-pass route, earlier floorplan)
   * - Setup, func, SS (sign-off)
     - -114.3 ps, 107 of 17,523 endpoints, the decoder's ``step_prefix`` into the range builder's slots in the hub
     - -300.9 ps
   * - Hold, func and shift, all corners (sign-off)
     - met
     - -47.3 ps (func, FF), -130.3 ps (shift)
   * - Static IR drop, TT, each engine at its own run's power
     - VDD 1.57%, VSS 1.82% (limit 2.2%)
     - 3.05%, 3.07%
   * - Port-register clock spread, core_clk (sign-off)
     - 127.1 ps at SS (60 of 699 over), 133.4 ps at TT, 137.7 ps at FF
     - 107.6 ps
   * - Clock slew at registers, TT
     - 218.2 ps, 278 of 7,533 pins over 60 ps
     - 375 ps, 243 pins
   * - Slew, SS
     - 685 pins over 320 ps, worst 2.84 ns
     - 403 pins
   * - Capacitance
     - one hold buffer, 23.6 to 23.7 fF against 23.04 fF
     - none
   * - LVS shorts
     - 1,439
     - 681
   * - Sign-off routing check
     - 106,208 markers
     - 9,194
   * - Grid
     - 7 of 7 (the M6 to M7 connection has its own cut pitch)
     - V6 markers in DRC

Own checks on the same layout: ``make check-final-top`` fails on core_clk port registers at
727.1 to 916.5 ps (189.4 ps against 60 ps; the eight engines' clock pins counted with the
engines' port insertion of 356.0 ps), time_clk 90.6 ps over its 2 port registers, and 9
signal nets across the keep-out, where the one-pass route broke through its blockages;
SLVT (2.2%), cfg_clk (57.7 ps) and the channels pass. ``make flat-timing``: func setup at SS
-114.3 ps on core_clk (TNS -6,135.9 ps), cfg_clk +63.9 ps; hold at FF -6.9 ps on core_clk
(TNS -25.7 ps, ``engine_now`` registers into ``u_engine4``'s ``now_q``), +13.9 ps on
cfg_clk and +15.3 ps on time_clk; the shift mode's hold passes at SS, where the reset
ports' synchronizers missed by up to 136.2 ps on top-route-5.

The run's verdict is SIGNOFF FAIL (22 checks passed; failed: ir, electrical, levels,
record; open: routing, drc, lvs, slack, clocks). ``ir`` and ``levels`` failed only because
their pending rows no longer applied: the drop is within 2.2%, and the levels check passes
with the top holding engine-route-7's views and GDS, whose own run is SIGNOFF PASS; both rows
are removed. ``electrical`` failed on the one capacitance pin, now listed. ``record`` failed
because the run was made without ``--record``, so ``runs/signoff.csv`` still holds
top-route-5's figures; that is listed too. The power figure is 348.21 mW at TT.

DRC ran on 562 of the die's 2,808 windows and found 12,666 markers on 28 judged rules (and
714,537 on 20 rules that stock blocks break too). Most stand in the hub and the channel
below it where the route left its violations (M4.S.2 2,860, M6.S.1 1,200, M5.S.2 1,126,
V4 spacing 1,031). Two come from the grid itself and need a change there: M7.W.2, the
maximum M7 width of 0.64 um, broken by the 0.8 um M7 straps (281), and M9.W.5, the maximum
M9 width of 2.0 um, broken by the 6.4 um M9 straps (43). The IR-drop figure above rests on
those straps. V6 spacing fell from 72,644 markers to 482 with the M6 to M7 connection at
its own cut pitch; the 482 lie in the channel below the hub, among the router's markers.

Top ECO on top-route-8
----------------------

The kit update ECO's start and repair stages ran on top-route-8's final database (level
``lre_array_eco``, engines by the engine ECO's views): at the new RC before repair, setup
-174.8 ps at SS, hold -2.3 ps, 1,053 slew misses; 274 banned SLVT cells found and all
replaced; 493 slow nets split (1,436 cells added), 227 cells resized, 149 swapped to another
flavor, 167 moved, 2,953 nets to route; setup +11.0 ps and hold -13.5 ps on the repair's
own estimate. Its routing stage stopped twice at DRT-1231 (a pin without an access point)
on a register of ``u_ack_beat`` and one of the merge's last stage, each of which the script
then routes too; its third attempt was stopped after 12 minutes for the session's end, and
no ECO GDS, except list or sign-off run exists.

Shed cells spread in depth (not merged)
---------------------------------------

top-place-38 / top-cts-28 / top-grt-28 (branch of this session, commit fdabaf7, not on main)
moved cells off a placement blockage as deep beyond its edge, scaled to the 25 um of room,
as they lay inside it, so that the keep-out's shed cells no longer stand in one row. Placed
timing equalled top-place-36's (+0.9 ps); the route stage ended at -96.3 ps (TNS -462.2 ps,
hold -22.0 ps at FF) with 2,536 congested gcells (143 of 150 or more), against -51.9 ps and
2,480 on top-grt-27. The rows at y 398 to 400 um between x 176 and 352 um hold 283 cells
after the route stage, against 490 on top-grt-27. It was not routed in detail in the session,
so its effect on the corner is not known.

Open
----

- The corner: 31,918 markers from 135 nets after one pass (see above).
- The hub (8,786) and the channel below it (8,610), where the decoder's worst setup paths
  stand.
- Port-register spread and clock slew at the top's registers.
- Flat hold into ``u_engine4``'s ``now`` copy (-6.9 ps at FF).
- The top ECO's routing, GDS and sign-off.
- The grid's M7 and M9 straps within their maximum widths, and the drop measured again.
