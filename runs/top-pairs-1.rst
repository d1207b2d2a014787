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
   * - top-place-32, top-cts-22, top-grt-22
     - the last stage over the hub's whole width (reverted); the keep-frame-end fix
       (``keep-frame-end.rst``)

Global placement with the regions in place (a trial on the database of top-grt-18) diverged
and was reverted at an overflow of 0.25, as on top-place-2, so the regions stay a step after
global placement and the placement is carried to them by data flow instead.

Overflow by area
----------------

Figures are the sum of the overflow column of each run's congestion report, split by the area
that each congested gcell lies in. The route stage's incremental routes write their report
over the first one, so the figures of top-grt-18, 20 and 21 are from the end of the route
stage; top-grt-19's stage was stopped after its first global route. Before repair the
reports read 42,233 on top-grt-20 and 40,208 on top-grt-21.

.. list-table::
   :header-rows: 1

   * - Area
     - top-grt-18
     - top-grt-19 (before repair)
     - top-grt-20
     - top-grt-21
   * - Row channel below the hub and the north row
     - 7,919
     - 20,095
     - 4,079
     - 12,490
   * - Over the engines (horizontal, on M6)
     - 7,069
     - 12,479
     - 5,110
     - 11,000
   * - Hub
     - 5,776
     - 6,688
     - 4,724
     - 13,574
   * - Row channel between the middle and south rows
     - 4,062
     - 2,449
     - 3,007
     - 2,417
   * - Strip between ``u_engine0`` and the keep-out
     - 2,154
     - 64
     - 6,650
     - 570
   * - Keep-out
     - 128
     - 58
     - 2,557
     - 787
   * - West column channel, below the strip
     - 37
     - 17
     - 130
     - 115
   * - East column channel
     - 12
     - 1,621
     - 1,627
     - 3
   * - North band
     - 200
     - 202
     - 1,161
     - 3,121
   * - West band (clock column)
     - 6,084
     - 15,079
     - 14,883
     - 390
   * - East band
     - 181
     - 182
     - 0
     - 0
   * - Total
     - 33,622
     - 58,934
     - 43,928
     - 44,467

The west band's figure on the first three runs is one column of gcells beside the west pins,
where the sent ports' clock roots, held to M6 and M7, run under the first M7 strap; the
router counts up to 200 tracks of demand in a gcell of 5 there. On top-grt-21 it fell to 390
without a change aimed at it, which was not traced. The router also enters the keep-out and
the closed strip with overflow, where the detailed router cannot follow.

With both north pairs in the channel below the hub (top-grt-19), that channel carried three
links, two pair stages, their outputs into the hub and the sent streams of three engines, and
its overflow more than doubled; the south channel, with its two pair stages, fell. In the
north band (top-grt-20) the channel below the hub fell to 4,079. The north-west pair's output
and ``u_engine1``'s sent stream then took the shortest way to the hub, down the 3.9 um strip
west of the keep-out and through the keep-out's own gcells. top-grt-21 closes the strip to
cells and signal wires; the strip and the keep-out fell to 570 and 787, but the hub and the
channel below it rose to 13,574 and 12,490. There the last stage's registers, each set at the
mean of its pair stages' bits, gathered at the hub's south-east corner beside ``u_engine3``'s
link, where the four 128-bit buses now meet (13,452 of top-grt-21's overflow before repair lay
in the 50 um tile at x 300 to 350 um, y 300 to 350 um).

top-grt-22 spread the last stage over the hub's whole width and 24 um of its height, each bit
at its place across it. The legalizer keeps other cells out of a region, so the box displaced
the decoder from the hub's south part: after the tree the decoder's builder
(``u_decoder.step_addend[0]_reg`` to ``u_decoder.u_builder.offset[42]_reg``) missed setup by
807.9 ps (TNS -186,378 ps), and the congestion report before repair read 103,493, 46,149 of it
in the channel below the hub. The route stage was stopped and the change reverted; the flow
keeps top-grt-21's placement of the last stage.

The global router counts about 3.5 of M6's 8.9 tracks a gcell over the engines: a trial on
the placed database of top-grt-20 reads 3,716,165 M6 resources with the engines and
7,006,927 with the engines removed, against 1,920,583 and 9,404,551 on M4, which the engines'
obstructions cover. Only the engines' VDD and VSS pins lie on M6 inside them. The cause was not
traced; it sends horizontal buses into the channels, where the overflow lies.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-grt-18
     - top-grt-19
     - top-grt-20
     - top-grt-21
   * - Placement, setup WNS / TNS
     - -165.5 / -950.7 ps
     - -35.5 / -117.0 ps
     - -38.8 / -147.4 ps
     - -42.7 / -226.6 ps
   * - After the tree, setup WNS / TNS
     - -262.4 / -28,080 ps
     - -201.3 / -4,267 ps
     - -109.9 / -1,258 ps
     - -208.7 / -1,201 ps
   * - Global routes before repair, setup WNS / TNS
     - -272.3 / -51,996 ps
     - -182.7 / -10,870 ps
     - -255.3 / -14,564 ps
     - -238.9 / -19,883 ps
   * - Global routes before repair, hold WNS
     - -29.6 ps
     - -132.5 ps
     - -115.0 ps
     - -67.0 ps
   * - End of the route stage, setup WNS / TNS, hold WNS
     - -243.6 / -14,114 ps, -3.7 ps
     - (stopped)
     - -158.6 / -6,879 ps, +3.3 ps
     - -100.2 / -1,658 ps, -34.5 ps

The decoder's field step, the worst path of top-grt-18, is no longer among the worst paths
before repair: repair took 286 cells to SLVT at placement (961 after the tree, 2% of the
cells). The worst paths on the global routes of top-grt-20 are ``u_engine7``'s ``sent_ready``
into its sent port at the west pins (-255.3 ps), ``evt_ready`` into the event port
(-209.8 ps) and ``sent_valid[2]`` into its sent port. The hold figure is the reset port's
synchronizer first stage, timed for the shift mode in every session (``core_rst_n``,
-115.0 ps), which the route stage's delay cells mend.

At the end of top-grt-21's route stage the worst paths are the engines' ``sent_ready`` into
their sent ports at the west pins (``u_engine3``, -100.2 ps) and the sent ports' data into
``u_engine0`` (-97.2 ps); hold is left at -34.5 ps at FF on ``range_data`` into ``u_engine1``.
The roots were balanced to 902.8 ps (795.6 ps on top-grt-20).

The placement stage took 40 minutes on top-place-29 against 27 on top-place-28, most of it
in ``repair_design``; the cause was not traced.

top-grt-19's route stage was stopped after its congestion report.
