The corner's buses, legal grid straps and the engines' input hold
=================================================================

Runs top-grid-2, top-place-39 to top-route-9, top-place-40 / top-cts-30 and top-place-41
onwards, on the RTL of main and the views and GDS of engine-route-7. All at the flow's pinned
thread counts (placement 4, route stage and detailed route 10).

What top-route-8 pointed to
---------------------------

The row of cells under the keep-out's south edge (x 176 to 262 um, y 397.5 to 402 um) held
231 buffers and inverters on top-grt-27's routes. Each was traced in the database back
through its buffer chain to the register or port that drives it and forward to its first
load that is not a buffer:

.. list-table::
   :header-rows: 1

   * - Driver, load
     - Buffers in the row
   * - ``u_merge.gen_pair[0].u_pair.out_data`` registers (north band above ``u_engine0``),
       the last stage's multiplexers in the hub
     - 126
   * - ``gen_sent_port[1].u_sent_port.primary`` registers (west band), its ``spare``
       registers (north band above ``u_engine1``)
     - 57
   * - ``gen_event_link[2]`` data registers (row channel above ``u_engine2``), the north-west
       pair stage
     - 23
   * - others (resets, flags, pulses)
     - 25

So three buses made the corner: the north-west pair stage's output, ``u_engine1``'s sent
stream, whose pins stood at y 393 to 447 um, above the keep-out's south edge, and
``u_engine2``'s link up to that pair stage. Each runs from the north band or the west pins,
level with the keep-out, to the hub or beyond it; repair's buffers on their straight lines
stood over the keep-out and were shed to its south edge, and every wire then turned round
the strip's south-west corner to reach them.

Changes (commit ae8fda6 and after, branch of this session):

- Pins: in the north row, ``u_engine1``'s sent stream and then the ACK stream stand below
  the keep-out's south edge (y 345.6 to 401.8 um), and ``u_engine0``'s stream above it.
- The north-west pair stage no longer stands in the north band west of the keep-out
  (``flow/lre_array/regions.tcl``): first by ``u_engine2``'s link (top-place-39), then at the
  hub's west end (top-place-41).
- Cells shed off a placement blockage land as deep beyond its edge as they lay inside it,
  scaled to the 25 um of room (the change of top-place-38, merged).
- Grid within the kit's maximum widths (see below).
- Hold at the engines' clock pins timed with 18 ps of uncertainty in the flow (see below).

Grid straps within the kit's widths (top-grid-2)
------------------------------------------------

top-route-8's DRC found the grid's own straps over the kit's maximum widths: 0.8 um M7 straps
over the engines (M7.W.2, 0.64 um) and 6.4 um M9 straps (M9.W.5, 2.0 um). The straps over the
engines are now 0.544 um, a pair every 5.76 um from each engine's centre line, which keeps
the copper of 0.8 um every 8.64 um; M9 has 1.6 um straps, a pair every 6.4 um as on M8, so a
bump's 16 um pad spans two or three straps of its rail and each rail keeps its M9 copper.
The bump model (``scripts/bump_sources.tcl``) now feeds every strap of the rail that a pad
covers, over the covered width.

top-grid-2 is the drop trial of top-grid-1 (each engine at 41.15 mW, the bump points fed,
``analyze_power_grid`` on one rail; a script outside the flow, which read 1.56% and 1.84% on
the grid that sign-off read as 1.57% and 1.82% on top-route-8) on top-place-39's floorplan:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-route-8's (0.8 um M7 over the engines, 6.4 um M9)
     - 1.56%
     - 1.84%
   * - legal straps (top-place-39 on)
     - 1.41%
     - 1.76%

Input hold into the engines
---------------------------

Flat timing of top-route-8 missed hold by 6.9 ps at FF into ``u_engine4``'s ``now`` copy, where
the top's view of the engine showed it met: flat timing reads an engine's input hold 4 to 7
ps worse than its view. The top's flow now sets 18 ps of hold uncertainty on the engines'
clock pins (``block_hold_uncertainty``), the constraints' 8 ps and 10 ps more; sign-off reads
the constraints alone. A check on top-grt-27's global routes showed that OpenSTA applies such
a pin uncertainty to the engines' input hold checks: 16 ps on the clock pins moved the worst
hold slack at the ``now`` pins from 12.5 to 4.5 ps, by the 8 ps added. The tree stage inserted 3,971 hold buffers on
top-cts-29 against 2,990 on top-cts-26.

Where the north-west pair stage stands
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-place-39 / top-cts-29 / top-grt-29: by ``u_engine2``'s link
     - top-place-40 / top-cts-30: the same, shed cells not spread
     - top-place-41 / top-cts-31 / top-grt-31: at the hub's west end
   * - Placed, setup WNS / hold WNS
     - -32.1 / -18.7 ps
     - -4.7 / -18.7 ps
     - -40.9 / -18.7 ps
   * - After the tree
     - -189.0 ps (TNS -3,528.0), hold -13.5 ps; 3,971 hold buffers
     - -189.0 ps (TNS -3,028.6), hold -11.5 ps; 3,961 hold buffers
     - -161.8 ps (TNS -8,101.2), hold -74.1 ps; 3,939 hold buffers
   * - First global route, before repair
     - -201.9 ps (TNS -15,669.5), hold -39.7 ps; 1,803 congested gcells
     - stopped
     - -322.4 ps (TNS -49,508.9), hold -58.2 ps; 3,682 congested gcells
   * - After the route stage
     - -56.7 ps (TNS -2,304.7), hold -20.7 ps; 3,233 congested gcells
     -
     - stopped

Congested gcells on the first global route (top-grt-27's are those after its route stage;
the 300 gcells along the keep-out's edge are the obstruction's own):

.. list-table::
   :header-rows: 1

   * - Area
     - top-grt-27
     - top-grt-29, first / after the stage
     - top-grt-31, first
   * - North band above ``u_engine0``
     - 556 (2,681)
     - 1 / 1
     -
   * - Over ``u_engine0``
     - 557 (1,374)
     - 182 (285) / 385 (700)
     - 582 (2,758)
   * - Strip beside the keep-out
     - 276 (610)
     - 13 (20) / 13
     - 38 (83)
   * - Row channel below ``u_engine0``
     - 17 (51)
     - 569 (1,945) / 860 (2,574)
     - 193 (1,214)
   * - Over ``u_engine2``
     -
     - 151 (295) / 389 (752)
     - 38 (121)
   * - Channel below the hub
     - 211 (445)
     - 108 (171) / 382 (810)
     - 605 (2,962)
   * - Hub
     - 65 (131)
     - 0 / 64 (125)
     - 644 (5,300)
   * - Column channel west of the hub
     - 10 (39)
     - 7 (10)
     - 268 (1,792)
   * - North band above ``u_engine1``
     - 243 (746)
     - 218 (579) / 222 (622)
     - 256 (724)

.. figure:: ../doc/images/lre_array_top_grt_29_map.png
   :width: 600

   top-grt-29 after its route stage (``make layout-map``): cells in grey and by unit, the
   global router's congested gcells in yellow to red. The worst lie in the row channel below
   ``u_engine0`` at x 70 to 100 um (1,167 of the 1,534 gcells with overflow under 150 at
   y 330 to 350 um between x 12 and 188 um), at the west end of the regions of ``u_engine2``'s link
   and the north-west pair stage (x 90 to 188 um). The pair's output registers stand
   midway between the two links' registers of their bit, and both links stand at the same
   x (90 to 137 um), so the pair's 250 inputs and 128 outputs start there too; the nets in
   those gcells were not traced one by one.

Both moves empty the north band above ``u_engine0`` and the strip, so the corner of
top-route-8 is gone at global route. By ``u_engine2``'s link the pair's wires crowd the row
channel below ``u_engine0``; at the hub's west end they crowd the hub, the channel below it
and the column channel west of it, where the ACK stream, the decoder and ``u_engine1``'s sent
stream already run, and timing is worse. top-grt-29 is the better of the two and goes on to
detailed routing; top-cts-30 (without the spread in depth) was stopped once top-grt-29 had
shown the row channel, since the pair's place, not the shed cells, decides it.

The worst paths after top-grt-29's route stage run from ``u_engine1``'s sent data pins into
its port registers in the west band (-56.7 ps): the input passes five hold buffers and the
input buffer, about 650 ps at SS, while the port registers' clock arrives 58 ps before the
mean that the input delay counts from. Those hold buffers were inserted by the tree stage and
the route stage's hold repair before the roots were balanced again on the global routes;
the balance moved these registers' clock earlier, and the buffers stayed. Not yet mended.

Detailed route of top-grt-29
----------------------------

top-route-9 (the level's bound of five passes) ended its first pass at 110,141 violations
after 50 minutes (top-route-8: 163,202), and then ran its second pass at about 1% in two
minutes: it stood at 10% after some 20 minutes and was stopped, since its five passes could
not end in the session. The router writes its database only at its end, so top-route-10
repeated the first pass alone (``DROUTE_END_ITER=0``), to the same count (the runs are
repeatable at the pinned thread count: the two counted the same at every tenth of the pass),
56 minutes while a CI rehearsal ran beside it.

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   2593      0   2109      0    796      0    557      0
   EOL                  0      0   2844      0   2486      0   1891      0    726      0    279      0     76
   Metal Spacing      148      0   2259      0   3850      0   1652      0   1972      0   3499      0    378
   Short                0      1  12603    863  12499    246   5120    238   1642    162   2649    250    674

.. list-table::
   :header-rows: 1

   * - Area of the report's markers (51,600 in all)
     - top-route-10
     - top-route-8
   * - Channel below the hub
     - 16,066
     - 8,610
   * - Hub
     - 13,939
     - 8,786
   * - Row channel below ``u_engine0``
     - 5,154
     -
   * - Column channel west of the hub
     - 4,030
     - 1,170
   * - Over ``u_engine0``
     - 2,741
     -
   * - Corner of the strip (x 175 to 181 um, y 399 to 408 um)
     - under 220 (the strip's area)
     - 31,918

The corner of top-route-8 is gone. The markers now gather where the west row channel, the
west column channel and the hub's south-west corner meet (x 180 to 200 um, y 340 to 360 um:
7,893; x 200 to 240 um: 7,793): the north-west pair stage's output runs east along the row
channel into the last stage along the hub's south edge, and meets there the hub's own
traffic. The final stage read setup -110.7 ps (TNS -9,243.2 ps) and hold -11.7 ps at FF on
the one-pass route.

Final stage, sign-off and own checks of top-route-10
----------------------------------------------------

The final stage, GDS and a full ``signoff run --record`` (``-j 6``) were made on top-route-10,
the first layout with the grid's straps within the kit's widths. Its routing, LVS and DRC
figures describe a route of one pass.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Item
     - top-route-10
     - top-route-8
   * - Setup, func, SS (sign-off)
     - -110.7 ps, 284 of 17,523 endpoints (``counter_read_index[0]`` into ``counter_value[2]``)
     - -114.3 ps, 107 endpoints
   * - Hold (sign-off)
     - -10.3 ps at FF on 10 endpoints (``gen_sent_port[2]``'s primary into its spare registers),
       -0.7 ps at TT on one, in both modes
     - met
   * - Static IR drop, TT, each engine at its own run's power
     - VDD 1.44%, VSS 1.82% (limit 2.2%), on legal straps
     - 1.57%, 1.82% on over-wide straps
   * - Port-register clock spread, core_clk (sign-off)
     - 141.8 ps at SS (268 of 699 over 60.2 ps), 146.4 ps at TT, 149.3 ps at FF;
       ``gen_sent_port[1].u_sent_port.primary_valid_reg`` last
     - 127.1 ps
   * - Clock slew at registers, TT
     - 188.1 ps, 374 of 7,533 pins over 60 ps
     - 218.2 ps, 278 pins
   * - Slew, SS
     - 879 pins over 320 ps, worst 3.37 ns
     - 685 pins
   * - Capacitance
     - none
     - one hold buffer
   * - LVS shorts
     - 1,287
     - 1,439
   * - Sign-off routing check
     - 96,087 markers (M2 shorts 12,639, M3 shorts 12,289, M2 end-of-line 10,710)
     - 106,208
   * - DRC (judged rules, 562 of 2,808 windows)
     - 14,189 markers on 28 rules (M4.S.2 3,632, M5.S.2 1,492, M6.S.1 1,345, V4 spacing
       1,082), the report's first locations of each rule at the hub's south-west corner and in
       the channel below the hub; no width rule of the grid's straps
     - 12,666 on 28 rules, with M7.W.2 (281) and M9.W.5 (43) from the straps
   * - Power, TT
     - 348.22 mW
     - 348.21 mW

The verdict is SIGNOFF FAIL (24 checks passed; failed: electrical and record; open: routing,
drc, lvs, slack, clocks). ``electrical`` and ``record`` failed only on their pending rows,
which no longer applied: no pin breaks its capacitance limit, and the run was made with
``--record`` (its 24 figures are in ``runs/signoff.csv``); both rows are removed. ``ir`` and
``grid`` pass on the new straps.

The worst hold endpoints are the primary-to-spare moves inside ``u_engine2``'s sent port and
``evt_data`` registers into their ports, all inside the top; flat timing agrees (below).

Own checks on the same layout: ``make check-final-top`` fails on core_clk port registers at
687.3 to 933.9 ps (246.5 ps against 60 ps, the engines' clock pins counted with their port
insertion of 356.0 ps), time_clk 83.9 ps over its 2 port registers, and one signal net
(``net14437``) across the keep-out; SLVT (1.8%), cfg_clk (45.4 ps) and the channels pass.
``make flat-timing``: func setup at SS -278.0 ps on core_clk (TNS -9,804.5 ps), on
``gen_sent_port[2]``'s ``spare_valid`` into ``u_engine2``'s sent entry registers: the path
reaches the engine's pin from an ``AO21x1`` driving 28.1 fF with 443 ps of slew, and the
engine's first hold buffer then takes 259 ps. The top's view of the same layout reads
-110.7 ps at worst, so the engine's model reads this input at least 167 ps more kindly; why
was not traced. cfg_clk +14.0 ps. Hold
at FF -10.3 ps on core_clk (TNS -129.7 ps, the same endpoints as sign-off's), and no engine
input among the misses, where top-route-8 missed by 6.9 ps into ``u_engine4``'s ``now`` copy;
``time_clk`` -4.4 ps at SS (``scan_in[35]`` into the time reset synchronizer's first stage,
in both modes).

Hold buffers left on the sent ports' inputs
-------------------------------------------

A procedure that finds hold-buffer chains on setup-failing paths and the buffers that their
hold slack no longer needs (at FF, keeping the 15 ps margin) found 104 chains on top-grt-29's
global routes, one buffer free in each. Its removal (``remove_buffers`` with the 104 names,
inside an incremental global route) had not finished after 15 minutes on one thread and was
stopped; the procedure is not in the flow.
