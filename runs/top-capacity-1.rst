Global routing capacity over the engines
========================================

The global router of every top run since top-grt-15 counted about 3.5 of M6's 8.9 tracks a
gcell over the engines, so the buses between the north band, the hub and the channels took
detours through the hub and the channel below it, where the overflow then stood. The engine's
abstract has no M6 obstruction, only its supply straps (0.288 um every 5.4 um), so the cause
was searched in the router's view of the engine.

Cause
-----

Global routes of the placement of top-place-33 were taken in a scratch session from its DEF,
with the engine's abstract changed one item at a time. The resource table of the router
(``GRT-0053``, original resources before the layer adjustments):

.. list-table::
   :header-rows: 1

   * - Engine abstract and blockages
     - M5 resources
     - M6 resources
   * - as written by the engine's views stage
     - 1,695,925
     - 3,705,214
   * - without the full-area M5 obstruction
     - 5,402,434
     - 6,694,220
   * - full-area M5 obstruction on the south half only
     - 3,547,764
     - 5,204,701
   * - without it, the same area blocked on M5 by routing blockages of the top
     - 1,699,539
     - 6,694,220

The router takes a macro's obstruction on M5 against most of M6 above it as well, in
proportion to the area that it covers, while a routing blockage of the block itself blocks
M5 alone. The detailed router works on the shapes themselves.

Fix
---

The top's floorplan reads a copy of the engine's abstract without the full-area rectangle on
M5 (``level_abstract``, for the masters and layers in ``moved_obstructions``) and blocks the
same rectangle of each engine by a routing blockage on M5 (``add_moved_obstructions``). The final stage gives the engine's
master its rectangle back (``restore_moved_obstructions``), so that the final database
holds the abstract that the views stage wrote, as sign-off's macros check requires.

Result
------

On the placement of top-place-33, with the route stage's layer adjustment and one congestion
iteration, the router's total overflow fell from 9,320 to 2,753 (M6 from 4,645 to 72).

top-place-34, top-cts-24 and top-grt-23 are the first runs with the fix, on the RTL of main
and the views of engine-route-6. Congested gcells in the report of the route stage's first
global route, split by area (gcells with an overflow of 150 or more are counted apart: each
holds one to four clock nets, root nets with the tree's default rule, in a gcell under an M7
strap pair at the west band's x = 2.28 um or in the channel below the hub, and the router
reports about 200 of usage per net there):

.. list-table::
   :header-rows: 1

   * - Area
     - top-grt-22, gcells (overflow)
     - top-grt-23, gcells (overflow)
   * - Channel below the hub and the north row
     - 3,512 (26,697)
     - 534 (968)
   * - Over the engines
     - 6,166 (18,775)
     - 428 (979)
   * - Hub
     - 3,214 (19,128)
     - 403 (1,268)
   * - Channel west of the hub
     - 893 (5,563)
     - 27 (98)
   * - Strip, keep-out and north band
     - 1,064 (2,370)
     - 728 (1,902)
   * - Other
     - 101 (147)
     - 122 (86)
   * - Gcells of 150 or more
     - 161
     - 230
   * - Total
     - 14,950 (72,680 without the 161)
     - 2,242 (5,301 without the 230)

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS
     - Hold WNS at FF
   * - top-place-34, after placement
     - +0.5 ps
     - 0
     - -37.4 ps
   * - top-cts-24, after the tree and repair
     - -397.3 ps
     - -2,013.2 ps
     - -75.3 ps
   * - top-grt-23, first global route, before repair
     - -385.8 ps
     - -17,778.4 ps
     - -36.6 ps

The worst path after the tree runs from the port ``evt_ready`` to the event port's output
clock gate, through four hold buffers that the tree stage's hold repair placed on the stem
that the gate shares with ``merged_ready_reg`` (hold slack there +113.7 ps afterwards).
The tree stage placed 4,200 hold buffers (2,594 to 3,786 on top-cts-19 to 23), 844 of them
in front of the event links' registers, whose engines launch about 63 ps after the links'
registers are clocked at FF.

Detailed route
--------------

The route stage of top-grt-23 ended at -139.6 ps (TNS -1,824.5 ps) and hold -4.8 ps, with
2,470 congested gcells (5,990 of overflow without the 221 gcells of 150 or more), and its
detailed route (top-route-6) was started to see what the router makes of the new floorplan,
clock and grid, which had not been routed in detail since top-route-5. Its first pass took 59
minutes on 10 threads and ended with 208,767 violations, five times top-route-5's 41,058:

.. code-block:: text

   Viol/Layer     M1   V1     M2    V2     M3    V3     M4    V4     M5    V5     M6    V6     M7
   CutSpcTbl       0    0      0     0      0  4272      0  4759      0  3050      0  3035      0
   EOL             0    0   2819     0   2213     0   1710     0    670     0    284     0     71
   Metal Spacing 190    0   2135     0   4539     0   1670     0   2180     0   3644     0   1646
   Short           0    1  13103  2301  14723  2412   8230  2503   4134  2550   7345  3571   3356
   eolKeepOut      0    0  12345     0  12279     0  26690     0  13810     0  20731     0  14673

M6 carried 296,259 um of wire against 154,964 um on top-route-5, as the router's capacity now
allows, but the violations rose on every layer, M7 (30 on top-route-5) and the cut layers
among them. The run was stopped in its second pass, since five passes would not have ended
in the session. It was then run again for one pass alone (``DROUTE_END_ITER=0``), which
gave the same count and wrote the router's report (62,890 markers with their places):

.. list-table::
   :header-rows: 1

   * - Area
     - Markers
   * - The corner where the channel west of the hub meets the closed strip and
       ``u_engine0``'s east edge (x 174 to 182 um, y 396 to 410 um)
     - 36,472
   * - Rest of the hub
     - 9,961
   * - Channel below the hub and the north row
     - 9,802
   * - Channel west of the hub, further south
     - 3,882
   * - Everything else
     - 2,773

At that corner the route stage's repair had legalized 297 long-wire buffers (``wire*``) into
an area of 18 by 12 um (x 174 to 192 um, y 390 to 402 um), among 418 cells. They drive the
buses from the hub to the registers in the north band west of the keep-out (for example
``wire13167`` to ``range_data[70]_reg`` at x 42 um, y 504 um) over ``u_engine0`` on M6 and
M7, so each of them climbs from M1 to M6 or M7 beside the others; 20 such nets carry about
1,500 markers each (shorts and cut spacing on V3 to V6, end-of-line keep-outs on M6 and
M7). The global router had shown the corner as one of its few congested spots (226 of
overflow in one gcell). The next layout has to spread these buffers along the channel, for
example by letting repair buffer these buses where they leave the hub and by keeping the
channel's north end free of cells, and then route again. The other 26,418 markers lie mostly
in the hub and the channel below it.

Counters' read register
-----------------------

The worst path after the route stage of top-grt-23 ran from the read index
(``counter_read_index``, cfg_clk) through the counters' select into their read register
(``counter_value``, core_clk) in one core period, with 647 ps of it in a wire of six
buffers from the select to the register, which the placer had put near the AXI registers.
top-place-35 moved each bit of the register onto the select cell that drives it after global
placement. On top-grt-24 that path left the worst list, but the route stage ended at -442.3 ps
(TNS -7,442 ps, hold +2.3 ps): the counters' own increment, 25 gates from
``u_counters.sent_dropped_pulse[7]_reg`` to ``u_counters.count[1078]_reg``, with its capture
clock 108 ps earlier than its launch. The move is not kept; it stays on the branch of that
run.

Earlier run
-----------

top-place-33 (the last stage's box narrowed to its bits' span, before this fix) was stopped
in its route stage: placed -88.1 ps, first global route -249.6 ps (TNS -7,934 ps), hold
-39.9 ps. It was not continued.

Not done
--------

No final stage, sign-off run or flat timing was run on top-route-6, so the top's sign-off
figures in ``signoff/pending`` still come from top-route-5. The engine's global router has
the same loss over its memories, whose M4 obstruction costs it 30% of M5 (601,346 against
864,897 M5 resources on engine-route-6's placement, which routed without overflow either
way). The memories' pins lie inside that obstruction, so a routing blockage in its place
would close their pin access, and the engine's flow is unchanged.
