Top with the merge stages spread along the rows
================================================

top-grt-18 (``top-tree-1.rst``) left the global router's overflow at the four channel
crossings, where each pair stage stood in a 30 um strip, and in the hub, where the last
stage stood in 60 um. The layout map of that run (``make layout-map``) showed why: the
regions were applied after global placement, and every member was set at its region's
centre, so the 135 registers of each pair stage and the 402 of the last stage were legalized
into one diamond at a single point, while their multiplexers stayed where global placement
had put the registers first.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
   * - top-place-29, top-cts-19, top-grt-19
     - each pair stage in the row channel of its lower link, over the rows above that link,
       each output bit midway between its two links' registers; the last stage along the
       hub's south edge, each bit at the mean of its pair stages' bits; the multiplexers in
       front of these registers moved to the registers they feed; SLVT open to repair
   * - top-place-30, top-cts-20, top-grt-20
     - each pair stage in the row of its links that holds fewer links, so that the two north
       pairs stand in the north band
   * - top-place-31, top-cts-21, top-grt-21
     - the strip between the keep-out and ``u_engine0`` closed to cells and signal wires;
       the decoder's shortened field step (``decoder-depth.rst``)

Global placement with the regions in place (a trial on the database of top-grt-18) diverged
and was reverted at an overflow of 0.25, as on top-place-2, so the regions stay a step after
global placement and the placement is carried to them by data flow instead.

Overflow by area
----------------

Figures are the sum of the overflow column of each run's congestion report before repair,
split by the area that each congested gcell lies in (the same count gives 33,622 for
top-grt-18). The west band's figure is one column of gcells beside the west pins, where the
sent ports' clock roots, held to M6 and M7, run under the first M7 strap; the router counts
up to 200 tracks of demand in a gcell of 5 there, and it is left for the detailed router.

.. list-table::
   :header-rows: 1

   * - Area
     - top-grt-18
     - top-grt-19
     - top-grt-20
   * - Row channel below the hub and the north row
     - 7,919
     - 20,095
     - 3,275
   * - Over the engines (horizontal, on M6)
     - 7,069
     - 12,479
     - 5,042
   * - Hub
     - 5,776
     - 6,688
     - 4,715
   * - Row channel between the middle and south rows
     - 4,062
     - 2,449
     - 2,487
   * - West column channel and the strip beside the keep-out
     - 2,319
     - 139
     - 8,742
   * - East column channel
     - 12
     - 1,621
     - 1,619
   * - North band
     - 200
     - 202
     - 1,469
   * - Keep-out
     - 69 in 25 gcells
     - 27 in 25 gcells
     - 2,258 in 1,437 gcells
   * - West band (clock column)
     - 6,084
     - 15,079
     - 14,884
   * - Total
     - 33,622
     - 58,934
     - 42,233

With both north pairs in the channel below the hub (top-grt-19), that channel carried three
links, two pair stages, their outputs into the hub and the sent streams of three engines, and
its overflow more than doubled; the south channel, with its two pair stages, fell. In the
north band (top-grt-20) the channel below the hub fell to 3,275. The north-west pair's output
and ``u_engine1``'s sent stream then took the shortest way to the hub, down the 3.9 um strip
west of the keep-out and through the keep-out's own gcells, which the router enters with
overflow. top-grt-21 closes the strip to cells and signal wires, so that these buses reach
the hub over ``u_engine0`` on M7 and M6.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-grt-18
     - top-grt-19
     - top-grt-20
   * - Placement, setup WNS / TNS
     - -165.5 / -950.7 ps
     - -35.5 / -117.0 ps
     - -38.8 / -147.4 ps
   * - After the tree, setup WNS / TNS
     - -262.4 / -28,080 ps
     - -201.3 / -4,267 ps
     - -109.9 / -1,258 ps
   * - Global routes before repair, setup WNS / TNS
     - -272.3 / -51,996 ps
     - -182.7 / -10,870 ps
     - -255.3 / -14,564 ps
   * - Global routes before repair, hold WNS
     - -29.6 ps
     - -132.5 ps
     - -115.0 ps

The decoder's field step, the worst path of top-grt-18, is no longer among the worst paths
before repair: repair took 286 cells to SLVT at placement (961 after the tree, 2% of the
cells). The worst paths on the global routes of top-grt-20 are ``u_engine7``'s ``sent_ready``
into its sent port at the west pins (-255.3 ps), ``evt_ready`` into the event port
(-209.8 ps) and ``sent_valid[2]`` into its sent port. The hold figure is the reset port's
synchronizer first stage, timed for the shift mode in every session (``core_rst_n``,
-115.0 ps), which the route stage's delay cells mend.

The placement stage took 40 minutes on top-place-29 against 27 on top-place-28, most of it
in ``repair_design``; the cause was not traced.

top-grt-19's route stage was stopped after its congestion report.
