Run table
=========

One row per run that decided something. Slack figures are at SS (setup) and FF (hold), with
ideal clocks before a level's clock tree and propagated clocks from it on. Overflow is the
global router's; DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - engine-place-1
     - ``lre_engine``
     - global placement and repair
     - +41.7
     - 0
     - -12.3
     -
     -
     - core 162.4 x 151.2 um, 54.7%
     - ``engine-place-1.rst``
   * - top-place-1
     - ``lre_array``
     - global placement, stopped by GPL-0305
     -
     -
     -
     -
     -
     - core 539.1 x 505.4 um
     - ``top-place-1.rst``
   * - top-place-2
     - ``lre_array``
     - global placement and repair; detailed placement failed (DPL-0036)
     - -231.1
     - -33,070
     - -9.9
     -
     -
     - core 539.1 x 505.4 um, 76.9% with the engines
     - ``top-place-1.rst``
   * - bench-1, bench-2
     - both
     - RTL bench
     -
     -
     -
     -
     -
     -
     - ``bench-1.rst``
   * - mutants-1, mutants-2
     - both
     - RTL mutants
     -
     -
     -
     -
     -
     -
     - ``mutants-1.rst``
   * - walk-width
     - ``lre_engine``
     - synthesis and workload at widths 4 and 8
     -
     -
     -
     -
     -
     -
     - ``walk-width.rst``
   * - engine-route-1 (placement)
     - ``lre_engine``
     - placement and repair, port budget 50%
     - +53.2
     - 0
     - -12.6
     -
     -
     - 54.5%, 37,987 cells
     - ``engine-route-1.rst``
   * - engine-route-1 (tree)
     - ``lre_engine``
     - scan stitching, clock tree, setup and hold repair
     - -58.0
     - -518
     - +14.6
     -
     -
     - 57.8%, 44,843 cells
     - ``engine-route-1.rst``
   * - engine-route-1 (global route)
     - ``lre_engine``
     - global route and repair on its parasitics
     - -56.9
     - -487
     - +7.8
     - 0
     -
     - 58.2%, 45,748 cells
     - ``engine-route-1.rst``
   * - engine-route-1 (detailed route)
     - ``lre_engine``
     - detailed routing, not converged: 20,199 after the first pass, 5,271 after the second
     -
     -
     -
     -
     - 5,271
     -
     - ``engine-route-1.rst``
   * - top-place-4
     - ``lre_array``
     - placement without regions, cells moved off the engines
     - -448.3
     - -781
     - +15.2
     -
     -
     - 36,762 cells
     - ``top-place-3.rst``
   * - top-place-5, top-place-6
     - ``lre_array``
     - port registers moved to their pins
     - -452.7
     - -83,087
     - -9.6
     -
     -
     - 37,042 cells
     - ``top-place-3.rst``
   * - top-cts-1
     - ``lre_array``
     - ``core_clk`` trunk to four taps, trees below, repair; global route not ended in 90
       minutes
     - -1,011.8
     - -489,797
     - -347.0
     -
     -
     - 44,732 cells
     - ``top-cts-1.rst``
   * - coverage-1
     - both
     - coverage, gate simulation of the synthesized netlists, mutants
     -
     -
     -
     -
     -
     -
     - ``coverage-1.rst``
   * - own-checks-1
     - both
     - four-state, scan shift and final-layout checks on the latest databases
     -
     -
     -
     -
     -
     -
     - ``own-checks-1.rst``
   * - engine-route-2 (tree and global route)
     - ``lre_engine``
     - scan stitched on the tree, leaf by leaf; repair on the global routes
     - -67.2
     - -5,280
     - +15.0
     - 0
     -
     - 41,719 cells, 56.5%
     - ``engine-route-2.rst``
   * - engine-route-2 (final)
     - ``lre_engine``
     - detailed routing bounded to three passes, fill, extraction, GDS, views, full
       ``signoff run`` (SIGNOFF FAIL)
     - -28.5
     - -841
     - +6.5
     -
     - 5,710
     - core 162.4 x 151.2 um
     - ``engine-route-2.rst``
   * - top-place-7
     - ``lre_array``
     - keep-out cells moved south into the hub
     - -682.4
     - -157,829
     - -9.6
     -
     -
     - 37,760 cells
     - ``top-cts-2.rst``
   * - top-cts-2
     - ``lre_array``
     - buffered trunk, roots balanced by chains; repair copied a root ahead of its chain
     - -847.3
     - -444,868
     - +14.9
     -
     -
     - 42,797 cells
     - ``top-cts-2.rst``
   * - top-cts-3
     - ``lre_array``
     - engine drivers at their pins, copies of roots balanced too
     - -816.3
     - -420,886
     - +14.9
     -
     -
     - 43,238 cells
     - ``top-cts-2.rst``
   * - engine-route-3 (tree and global route)
     - ``lre_engine``
     - padded placement, port register balance; after repair on global routes
     - -136.6
     - -4,912
     - -2.1
     -
     -
     - 41,891 cells
     - ``engine-route-3.rst``
   * - engine-route-3 (final)
     - ``lre_engine``
     - detailed routing (five passes), fill, GDS
     - -52.3
     - -532
     - +5.7
     -
     - 185
     - 41,881 cells
     - ``engine-route-3.rst``
   * - top-place-8
     - ``lre_array``
     - port registers held at their pins through global placement (rejected)
     - -773.1
     - -713,691
     - +15.3
     -
     -
     - 38,102 cells
     - ``top-place-8.rst``
   * - top-place-9
     - ``lre_array``
     - port control moved to the pins after global placement
     - -805.2
     - -134,032
     - +15.2
     -
     -
     - 38,518 cells
     - ``top-place-8.rst``
   * - top-place-10
     - ``lre_array``
     - RTL b9595ba: event port stage, one range register per engine
     - -938.2
     - -11,982
     - +15.2
     -
     -
     - 42,139 cells
     - ``top-place-8.rst``
   * - top-place-11
     - ``lre_array``
     - RTL 11c7768; loops with output port registers moved to the pins
     - -434.0
     - -5,895
     - +15.2
     -
     -
     - 42,193 cells
     - ``top-place-8.rst``
   * - top-cts-4
     - ``lre_array``
     - register roots in groups; tree and repair
     - -669.4
     - -104,159
     - -23.6
     -
     -
     - 46,447 cells
     - ``top-place-8.rst``
   * - top-route-1
     - ``lre_array``
     - global route bounded to 10 extra passes, stopped after two hours, not ended
     -
     -
     -
     -
     -
     -
     - ``top-place-8.rst``
   * - engine-route-4
     - ``lre_engine``
     - output buffers; GDS, views and sign-off (SIGNOFF FAIL: routing, drc, lvs, slew open)
     - +17.2
     - 0
     - +4.2
     -
     - 161 (signoff 131 markers)
     - 42,117 cells
     - ``engine-route-4.rst``
   * - top-place-12
     - ``lre_array``
     - RTL cf12d90 (skid buffer's ready copy); one-pass global route
     - -422.5
     - -152,700
     - +15.2
     - 40,285
     -
     - 44,042 cells
     - ``top-route-2.rst``
   * - top-place-13
     - ``lre_array``
     - channels between engine rows 10.8 um
     - -400.0
     - -53,656
     - +15.1
     - 31,597
     -
     - die 540.0 x 514.08 um
     - ``top-route-2.rst``
   * - top-place-14
     - ``lre_array``
     - engine abstract without M6 obstructions; event pins grouped
     - -323.8
     - -89,482
     - +15.1
     - 7,407
     -
     -
     - ``top-route-2.rst``
   * - top-cts-5
     - ``lre_array``
     - tree and repair on top-place-14
     - -721.4
     - -122,429
     - -23.3
     - 20,980
     -
     - 47,287 cells
     - ``top-route-2.rst``
   * - top-place-15
     - ``lre_array``
     - clock gates moved to their port registers
     - -621.6
     - -13,602
     - +15.1
     -
     -
     -
     - ``top-route-2.rst``
   * - top-place-16
     - ``lre_array``
     - moved gates are targets of the input-cone move; its tree built at -489.0 ps (top-cts-5: -1,151.3), repair stopped for time
     - -304.0
     - -13,583
     - +15.1
     -
     -
     -
     - ``top-route-2.rst``
   * - top-route-2
     - ``lre_array``
     - top-cts-5 routed: one global-route pass, slew repair, one detailed-route pass; final, GDS, sign-off (SIGNOFF FAIL)
     - -526.9
     - -215,449
     - -227.4
     - 23,569
     - 75,039 (signoff 67,046 markers)
     - 47,642 cells
     - ``top-route-2.rst``
   * - top-place-17 / top-cts-6
     - ``lre_array``
     - final engine views, old pins, first roots library; tree and repair
     - -304.1 placed; -419.1 after the tree
     - -6,960; -49,890
     - +14.8
     - 7,640 placed; 14,549 after the tree (one pass)
     -
     -
     - ``top-route-3.rst``
   * - top-place-18 / top-cts-7
     - ``lre_array``
     - sent and event pins spread by engine row; tree and repair
     - -356.0 placed; -350.2 after the tree
     - -84,451; -107,686
     - +6.7
     - 8,040 placed; 8,583 after the tree (one pass)
     -
     -
     - ``top-route-3.rst``
   * - top-place-19 / top-cts-8
     - ``lre_array``
     - RTL of 4fac1a2, every change of top-route-3; tree, scan and repair
     - -417.4 placed; -519.3 after the tree
     - -4,944; -12,966
     - -147.4
     - 11,927 after the tree (one pass)
     -
     - 47,712 cells
     - ``top-route-3.rst``
   * - top-route-3
     - ``lre_array``
     - top-cts-8 routed: route stage with setup repair, root balance and hold mend; five detailed-route passes; final, GDS, sign-off (SIGNOFF FAIL on ir; the rest open)
     - -248.9 global routes; -360.0 final
     - -3,829; -30,309
     - -74.4; -78.4 final; -89.0 sign-off
     -
     - 20,107 (sign-off 19,436 markers)
     - 49,663 cells, 218,353 with fill
     - ``top-route-3.rst``
   * - top-place-20 / top-cts-9 / top-grt-9
     - ``lre_array``
     - RTL 3d5946e (event links); placement, tree and repair, route stage to the global routes
     - -679.1 placed; -793.1 after the tree; -422.4 global routes
     - -3,481; -7,775; -12,972
     - -16.6 after the tree; -196.6 global routes
     - 13,989 in the congestion report
     -
     - 50,708 cells
     - ``top-route-4.rst``
   * - top-cts-10, top-cts-11 / top-grt-11
     - ``lre_array``
     - clock gates under roots of their own (10), and levelled (11), on top-place-20; route stage stopped
     - -801.1 after the tree (11); -340.6 global routes before repair
     - -21,464; -39,637
     - -53.9; -90.8
     -
     -
     -
     - ``top-route-4.rst``
   * - top-place-21 / top-cts-12 / top-grt-12
     - ``lre_array``
     - RTL 0057a81 (grant copy), flow eaf374e; placement, tree and repair, route stage
     - -149.1 placed; -326.6 after the tree; -189.2 after the route stage
     - -3,787; -91,049; -29,485
     - -64.8 after the tree; -75.3 after the route stage
     - 10,830 in the congestion report
     -
     - 48,672 cells after the tree
     - ``top-route-4.rst``
   * - mutants-3
     - both
     - RTL mutants of 0057a81; timebase test and engine long-time cases for the top's three survivors
     -
     -
     -
     -
     -
     -
     - ``mutants-3.rst``
   * - top-place-22 / top-cts-13 / top-grt-13
     - ``lre_array``
     - RTL 0057a81, flow f431557 (M8 straps every 6.4 um); placement, tree and repair, route stage
     - -149.1 placed; -326.6 after the tree; -189.2 after the route stage
     - -3,787; -91,049; -29,485
     - -64.8 after the tree; -75.3 after the route stage
     - 10,830 in the congestion report
     -
     - 51,347 cells after the route stage
     - ``top-route-5.rst``
   * - top-place-23 / top-cts-14 / top-grt-14
     - ``lre_array``
     - flow 51d12a6 (event port's spare and select at its pins); detailed route stopped after one pass
     - -145.6 placed; -264.2 after the tree; -137.2 after the route stage
     - -3,192; -56,526; -7,399
     - -140.0 after the tree; -134.1 after the route stage
     - 9,857 in the congestion report
     - 40,784 after one pass
     - 51,453 cells after the route stage
     - ``top-route-5.rst``
   * - top-place-24 / top-cts-15 / top-grt-15
     - ``lre_array``
     - flow 9070a48 (buffers follow moved port cells, roots of about 100 registers)
     - -166.0 placed; -211.4 after the tree; -111.4 after the route stage
     - -4,202; -23,681; -5,937
     - -70.6 after the tree; -54.1 after the route stage
     - 9,924 in the congestion report
     -
     - 51,508 cells after the route stage
     - ``top-route-5.rst``
   * - top-route-5
     - ``lre_array``
     - detailed route of top-grt-15 (three passes), final stage, GDS, full sign-off
     - -300.9 final stage; -300.9 in sign-off
     - -18,548
     - -70.4 final stage; -47.3 in sign-off
     -
     - 10,066
     - 217,450 cells with fill
     - ``top-route-5.rst``
   * - weak_engine, weak_top
     - both
     - RTL bench, mutants, coverage and faults after the sent-port and timer changes of f0c405f
     -
     -
     -
     -
     -
     -
     - ``weaknesses.rst``
   * - merge-tree
     - ``lre_array``
     - RTL 5821040 (event merge as a tree); synthesis, bench, mutants and coverage
     -
     -
     -
     -
     -
     - 35,124 cells, 7,491 flip-flops at synthesis
     - ``merge-tree.rst``
   * - one-cycle-range
     - both
     - RTL bench, mutants and coverage; engine synthesis
     -
     -
     -
     -
     -
     - engine 41,104 cells synthesized (38,444 before)
     - ``one-cycle-range.rst``
   * - range-review
     - both
     - RTL engine bench and mutants, top bench and mutants (timer walk below a largest of 0 or 1)
     -
     -
     -
     -
     -
     -
     - ``range-review.rst``
   * - top-grid-1
     - ``lre_array``
     - grid trials on the floorplan of top-route-5, each engine at 41.15 mW
     -
     -
     -
     -
     -
     - drop 1.56% / 1.84% with the grid built (3.05% / 3.07% before)
     - ``top-grid-1.rst``
   * - top-place-25 / top-cts-16
     - ``lre_array``
     - RTL 0057a81; new grid, links fenced at their engines, clock nets on M6 and M7, roots balanced to the engines' port registers (route stage stopped)
     - -301.6 placed; -407.9 after the tree
     - -45,929; -109,349
     - -39.7 after the tree
     - 30,114 (7,502 gcells in the keep-out)
     -
     - 47,178 cells after the tree
     - ``top-clock-1.rst``
   * - top-place-27 / top-cts-17 / top-grt-17
     - ``lre_array``
     - merge tree; pair stages at the crossings, last stage between the east crossings (route stage stopped)
     - -165.5 placed; -349.3 after the tree; -351.2 on the global routes
     - -9,489; -39,081; -76,400
     - -171.1 after the tree; -115.9 on the global routes
     - 60,679 (50 gcells in the keep-out)
     -
     - 51,048 cells after the tree
     - ``top-tree-1.rst``
   * - top-place-28 / top-cts-18 / top-grt-18
     - ``lre_array``
     - last stage in the hub; long clock wires buffered above 80 um
     - -165.5 placed; -262.4 after the tree; -272.3 on the global routes before repair; -243.6 after the route stage
     - -950.7; -28,080; -51,996; -14,114
     - -30.8 after the tree; -29.6 on the global routes; -3.7 after the route stage
     - 29,887 before repair (25 gcells in the keep-out)
     -
     - 50,730 cells after the route stage
     - ``top-tree-1.rst``
   * - top-place-29 / top-cts-19 / top-grt-19
     - ``lre_array``
     - pair stages along the row channel of their lower link, placed by data flow; SLVT in repair (route stage stopped)
     - -35.5 placed; -201.3 after the tree; -182.7 on the global routes before repair
     - -117.0; -4,267; -10,870
     - -206.9 after the tree; -132.5 on the global routes
     - 58,934 (report sum; top-grt-18 read 33,622 after its route stage by the same count)
     -
     - 49,131 cells after the tree
     - ``top-pairs-1.rst``
   * - top-place-30 / top-cts-20 / top-grt-20
     - ``lre_array``
     - north pairs in the north band; route stage
     - -38.8 placed; -109.9 after the tree; -255.3 on the global routes before repair; -158.6 after the route stage
     - -147.4; -1,258; -14,564; -6,879
     - -207.8 after the tree; -115.0 on the global routes; +3.3 after the route stage
     - 42,233 before repair (2,258 in 1,437 gcells of the keep-out), 43,928 after
     -
     -
     - ``top-pairs-1.rst``
   * - top-place-31 / top-cts-21 / top-grt-21
     - ``lre_array``
     - strip beside the keep-out closed; decoder's field step shortened; route stage
     - -42.7 placed; -208.7 after the tree; -238.9 on the global routes before repair; -100.2 after the route stage
     - -226.6; -1,201; -19,883; -1,658
     - -49.3 after the tree; -67.0 on the global routes; -34.5 after the route stage
     - 40,208 before repair, 44,467 after (787 in the keep-out)
     -
     - 50,017 cells after repair on the global routes
     - ``top-pairs-1.rst``
   * - top-place-32 / top-cts-22 / top-grt-22
     - ``lre_array``
     - last stage over the hub's whole width (reverted; route stage stopped)
     - -807.9 after the tree; -1,195.5 on the global routes before repair
     - -186,378; -360,647
     - -64.6 after the tree; -101.7 on the global routes
     - 103,493 before repair
     -
     -
     - ``top-pairs-1.rst``
   * - eco-engine-3
     - ``lre_engine_eco``
     - kit update ECO on engine-route-6: repair, reroute of 100 nets, GDS, views; sign-off
     - -23.4 (+10.1 before the reroute; -38.8 at the start)
     - -158.9
     - +6.8
     -
     - 21
     - 4 cells added, 30 resized
     - ``eco-2.rst``
   * - eco-top-dry
     - ``lre_array_eco``
     - dry run on a copy of top-route-5 with 20 cells moved onto banned SLVT twins: start
       stage and first repair stage, no routing
     - -192.9 after repair (-289.9 at the start)
     -
     - -199.5
     -
     -
     - 20 banned cells replaced, 776 added
     - ``eco-3.rst``
   * - eco-engine-5
     - ``lre_engine_eco``
     - eco-engine-4's first round, its second round again at 20 ps with the nets of the first
       round's violations, and a round of swaps to LVT; GDS, views, sign-off (SIGNOFF OPEN:
       routing, 1 marker inherited from engine-route-6)
     - +21.2 (-15.1 after the second round's route)
     - 0
     - +8.0 (sign-off at FF)
     -
     - 1 (sign-off 1 marker)
     - 14 cells added, 194 resized, 10 moved
     - ``eco-3.rst``
   * - eco-engine-4
     - ``lre_engine_eco``
     - kit update ECO on engine-route-6 in two rounds, repair on placement estimates of the
       changed nets; GDS, views, sign-off (SIGNOFF OPEN: routing, lvs)
     - +2.0 (-127.5 after the first round's route; +24.3 and +17.5 after each repair)
     - 0
     - +8.8 (sign-off at FF)
     -
     - 5 (sign-off 5 markers, 3 shorts)
     - 13 cells added, 130 resized, 8 moved
     - ``eco-3.rst``
   * - engine-route-5 (attempt A)
     - ``lre_engine``
     - gaps 10.93, 19.57 and 14.70 um, plain-rule clock roots, port buffers; final stage
     - +12.5
     - 0
     - -5.7 (own session at FF)
     - 9 gcells after repair
     - 1 after 5 passes
     - 41,883 cells after the route stage
     - ``engine-route-5.rst``
   * - engine-route-5
     - ``lre_engine``
     - gaps 10.93, 17.41 and 16.86 um, chains ending on the ungated tree; GDS, views, sign-off
     - +19.1
     - 0
     - +2.4 (own session at FF)
     - 153 gcells (170) after repair
     - 18 after 9 passes
     - 42,402 cells
     - ``engine-route-5.rst``
   * - engine-route-6 (old flow)
     - ``lre_engine``
     - RTL of 56f54a2 on the flow and floorplan of engine-route-5; final stage, timing
       sign-off only
     - -79.1 (-116.4 after the route stage)
     - -4,191.2
     - +6.6 (sign-off +7.1 at FF, +2.2 at SS)
     - 72 gcells (73) before repair, 79 (81) after
     - 8 after 10 passes
     - 45,030 cells
     - ``engine-route-6.rst``
   * - engine-route-6 (H)
     - ``lre_engine``
     - per-space memory moved to the west gap, banks 6 and 7 across the middle gap; tree and
       global route without repair
     - -13.2 after the tree; -437.8 on the global routes
     - -102.3 after the tree
     - +14.3 after the tree
     - 108 gcells (121)
     -
     -
     - ``engine-route-6.rst``
   * - engine-route-6 (G)
     - ``lre_engine``
     - gate chains after the tree; route stage
     - -5.9 after the tree; -126.8 on the global routes; -509.1 after the route stage
     - -12,885.6 on the global routes; -1,989.2 after the route stage
     - +11.8 after the route stage
     - 64 gcells (70) before repair, 111 (117) after
     -
     - 44,870 cells after the route stage
     - ``engine-route-6.rst``
   * - engine-route-6
     - ``lre_engine``
     - RTL of 56f54a2; gate chains after the tree, slow clock nets split and a second repair on
       the global routes; GDS, views, sign-off (SIGNOFF FAIL on a stale pending row; open:
       routing, lvs, electrical)
     - +17.7 (-15.4 after the route stage)
     - 0
     - +10.6 (sign-off at FF)
     - 64 gcells (70) before repair, 102 (108) after
     - 27 after 10 passes (signoff 28 markers)
     - 44,829 cells
     - ``engine-route-6.rst``
   * - engine-route-7 (region adjustments)
     - ``lre_engine``
     - tree-stage database of engine-route-6, global route with a lower M3 and M5 reserve in
       the middle and east gaps
     -
     -
     -
     - 4,366 gcells (4,772), 3,730 of them over macros
     -
     -
     - ``engine-route-7.rst``
   * - engine-route-7 (setup margin 10 ps)
     - ``lre_engine``
     - gaps 10.06, 16.54 and 18.59 um, rows cut round the context memory's pin edge and
       corner, slew margin 25%; GDS, views, sign-off (SIGNOFF PASS)
     - +0.7 (+10.2 after the route stage, +14.2 in the final stage)
     - 0
     - +6.4 (sign-off at FF)
     - 0 before repair, 1 gcell (1) after
     - 0 after 5 passes (signoff 0 markers)
     - 44,793 cells
     - ``engine-route-7.rst``
   * - engine-route-7
     - ``lre_engine``
     - as above, with setup repaired to 20 ps on the global routes; GDS, views, sign-off
       (SIGNOFF PASS)
     - +27.0 (+20.0 after the route stage, +28.8 in the final stage)
     - 0
     - +7.9 (sign-off at FF)
     - 0 before repair, 1 gcell (1) after
     - 0 after 7 passes (signoff 0 markers)
     - 44,801 cells
     - ``engine-route-7.rst``
   * - eco-engine-1
     - ``lre_engine_eco``
     - kit update ECO on engine-route-4; detailed route stopped in its first pass, the kept
       wires having lost their patches to an extraction in the same session
     - +10.2 after repair (estimated)
     - 0
     - +6.6
     -
     - 1,109,316 at 60% of the first pass
     - 42,151 cells
     - ``eco-1.rst``
   * - eco-engine-2
     - ``lre_engine_eco``
     - kit update ECO on engine-route-4, extraction in a start stage; GDS, views and
       sign-off at the new RC (SIGNOFF FAIL: routing, drc, lvs, clock slew, slew open)
     - +10.8
     - 0
     - +7.3 (sign-off +6.0)
     -
     - 461 (signoff 138 markers)
     - 42,141 cells placed
     - ``eco-1.rst``
   * - decoder-depth
     - ``lre_array``
     - RTL 9880765 (decoder field step); synthesis, timing without wires, bench, mutants,
       coverage and the decoder against its earlier RTL
     - classifier 540.6 at SS, ideal clocks, no wires (852.5 before)
     -
     -
     -
     -
     - 34,283 cells, 7,533 flip-flops at synthesis
     - ``decoder-depth.rst``
   * - keep-frame-end
     - ``lre_array``
     - RTL 7ebda4e (a last beat without byte 0 ends its frame, review row 40); synthesis,
       bench, mutants, coverage and the decoder against its earlier RTL
     -
     -
     -
     -
     -
     - 34,784 cells, 7,533 flip-flops at synthesis
     - ``keep-frame-end.rst``
   * - top-place-33 / top-cts-23 / top-grt-23a
     - ``lre_array``
     - last stage's box over its bits' span; route stage stopped
     - -88.1 placed; -249.6 on the global routes before repair
     - -176.1; -7,934
     - -39.9 on the global routes
     -
     -
     - 48,948 cells on the global routes
     - ``top-capacity-1.rst``
   * - top-place-34 / top-cts-24 / top-grt-23
     - ``lre_array``
     - engines' M5 obstruction as the top's routing blockages; engine-route-6 views; route stage
     - +0.5 placed; -397.3 after the tree; -385.8 on the global routes before repair; -139.6 after the route stage
     - 0; -2,013; -17,778; -1,825
     - -75.3 after the tree; -36.6 on the global routes; -4.8 after the route stage
     - 2,242 gcells before repair (5,301 without 230 gcells of 150 or more); 2,470 after
     -
     - 51,338 cells after the route stage
     - ``top-capacity-1.rst``
   * - top-route-6
     - ``lre_array``
     - detailed route of top-grt-23, first pass (stopped in the second, then run again for one pass)
     -
     -
     -
     -
     - 208,767 after the first pass (62,890 markers in the report, 36,472 at one corner)
     -
     - ``top-capacity-1.rst``
   * - top-place-35 / top-cts-25 / top-grt-24
     - ``lre_array``
     - top-place-34 with the counters' read register on its select (not kept); route stage
     - 0.0 placed; -409.1 after the tree; -480.1 on the global routes before repair; -442.3 after the route stage
     - 0; -4,825; -22,385; -7,442
     - -71.6 after the tree; -46.2 on the global routes; +2.3 after the route stage
     - 2,225 gcells before repair (5,349 without 216 of 150 or more)
     -
     - 51,193 cells after the route stage
     - ``top-capacity-1.rst``
   * - top-place-36 / top-cts-26 / top-grt-25
     - ``lre_array``
     - legalization takes an exit with a free landing place first; engine-route-7 views; route stage
     - +0.9 placed; -308.4 after the tree; -257.3 on the global routes before repair; -263.9 after the route stage
     - 0; -2,202.5; -16,501.3; -2,238.6
     - -18.7 placed; -23.7 after the tree; -41.0 on the global routes; -20.1 after the route stage
     - 1,373 gcells before repair (143 of 150 or more apart); 2,498 after
     -
     - 50,649 cells after the route stage
     - ``top-route-7.rst``
   * - top-place-37 / top-cts-27 / top-grt-26
     - ``lre_array``
     - top-place-36 with signal wires estimated on M6 and M7 before global routing (not kept); stopped in the route stage
     - +5.7 placed; -324.3 after the tree; -613.1 on the global routes before repair
     - 0; -1,386.8; -30,821.6
     - -18.8 placed; -19.8 after the tree; -49.4 on the global routes
     - 1,794 gcells before repair (169 of 150 or more apart)
     -
     - 6,634 buffers from placement's repair (8,011 in top-place-36)
     - ``top-route-7.rst``
   * - top-route-7
     - ``lre_array``
     - detailed route of top-grt-25, stopped in its first pass
     -
     -
     -
     -
     - 144,669 at 80% of the first pass
     -
     - ``top-route-7.rst``
   * - top-grt-27
     - ``lre_array``
     - route stage on top-cts-26 with a second setup repair after legalization
     - -51.9 after the route stage
     - -540.8
     - -20.1
     - 2,480 gcells after the stage (144 of 150 or more apart)
     -
     - 50,653 cells
     - ``top-route-7.rst``
   * - top-route-8
     - ``lre_array``
     - detailed route of top-grt-27, one pass
     -
     -
     -
     -
     - 163,202 after the pass; 31,918 of the report's 62,085 markers at the strip's south-west corner
     -
     - ``top-route-7.rst``
   * - top-place-38 / top-cts-28 / top-grt-28
     - ``lre_array``
     - cells off a placement blockage spread in depth beyond its edge (not merged); route stage
     - +0.9 placed; -308.4 after the tree; -264.5 on the global routes before repair; -96.3 after the route stage
     - 0; -2,112.9; -462.2 after the route stage
     - -18.7 placed; -23.5 after the tree; -22.0 after the route stage
     - 2,536 gcells after the stage (143 of 150 or more apart)
     -
     - 283 cells in the rows at the keep-out's south edge (490 on top-grt-27)
     - ``top-route-7.rst``
   * - eco-engine-6
     - ``lre_engine_eco``
     - kit update ECO on engine-route-7, three rounds (the third changed nothing), GDS, views, sign-off
     - -9.5 at the new RC before repair; +19.6 final; +19.6 in sign-off
     - 0 final
     - +6.9 final; +9.4 in sign-off
     -
     - 0
     - 8 cells added, 25 resized, 4 moved
     - ``eco-4.rst``
   * - top-grid-2
     - ``lre_array``
     - drop trial on top-place-39's floorplan with the straps within the kit's widths, each engine at 41.15 mW
     -
     -
     -
     -
     -
     - drop 1.41% / 1.76% (1.56% / 1.84% with top-route-8's straps)
     - ``top-route-9.rst``
   * - handoff-1
     - ``lre_engine``, ``lre_engine_eco``
     - hand-off views of engine-route-7 and eco-engine-6, a session for each corner and mode
     -
     -
     -
     -
     -
     -
     - ``handoff-1.rst``
   * - top-place-39 / top-cts-29 / top-grt-29
     - ``lre_array``
     - north row's pins split at the keep-out's south edge, north-west pair by ``u_engine2``'s link, legal straps, 18 ps hold uncertainty at the engines; route stage
     - -32.1 placed; -189.0 after the tree; -201.9 on the global routes before repair; -56.7 after the route stage
     - -32.1; -3,528.0; -2,304.7 after the route stage
     - -18.7 placed; -13.5 after the tree (3,971 hold buffers); -20.7 after the route stage
     - 1,803 gcells on the first global route (167 of 150 or more apart); 3,233 after the stage, 860 in the row channel below ``u_engine0``
     -
     - 51,301 cells
     - ``top-route-9.rst``
   * - top-place-40 / top-cts-30
     - ``lre_array``
     - as top-place-39 without the shed cells' spread in depth; route stage stopped once top-grt-29 showed the row channel
     - -4.7 placed; -189.0 after the tree
     - -4.7; -3,028.6
     - -18.7 placed; -11.5 after the tree (3,961 hold buffers)
     -
     -
     -
     - ``top-route-9.rst``
   * - top-place-41 / top-cts-31 / top-grt-31
     - ``lre_array``
     - as top-place-39 with the north-west pair stage at the hub's west end; route stage stopped after its first global route
     - -40.9 placed; -161.8 after the tree; -322.4 on the global routes before repair
     - -42.3; -8,101.2; -49,508.9
     - -18.7 placed; -74.1 after the tree (3,939 hold buffers); -58.2 on the first global routes
     - 3,682 gcells on the first global route (132 of 150 or more apart), 644 in the hub (overflow 5,300)
     -
     -
     - ``top-route-9.rst``
   * - top-route-9
     - ``lre_array``
     - detailed route of top-grt-29, five passes; stopped in its second pass
     -
     -
     -
     -
     - 110,141 after the first pass; the second at 10% after about 20 minutes
     -
     - ``top-route-9.rst``
   * - top-route-10
     - ``lre_array``
     - detailed route of top-grt-29, one pass; final stage, GDS, sign-off with ``--record``, own checks
     - -110.7 final and in sign-off
     - -9,243.2 final
     - -11.7 final; -10.3 in sign-off (10 endpoints)
     -
     - 110,141 after the pass; 96,087 in sign-off's routing check; 1,287 LVS shorts
     - IR 1.44% / 1.82%; 348.22 mW
     - ``top-route-9.rst``
   * - engine-route-8
     - ``lre_engine``
     - RTL of 5678313 (the three engine repairs) from synthesis, flow of engine-route-7;
       stopped in the route stage's hold repair
     - +9.2 placed; -5.2 after the tree; -543.2 on the first global route; +20.0 after setup repair
     - -42,211.4 on the first global route
     - -42.6 on the first global route
     - 520 gcells, in and around the middle gap's mouth
     -
     - middle gap 28% filled after placement
     - ``engine-route-8.rst``
   * - engine-route-9
     - ``lre_engine``
     - as engine-route-8, with the middle gap's density capped at 40% in global placement;
       GDS, views, sign-off (SIGNOFF PASS), own checks
     - +17.7 placed; +9.3 after the tree; -125.3 on the first global route; +20.1 after the
       route stage; +26.8 final and in sign-off
     - 0
     - +5.5 final; +9.5 in sign-off (FF)
     - 0
     - 0 after 8 passes (signoff 0 markers)
     - 44,713 cells; middle gap 11.4% filled after placement
     - ``engine-route-8.rst``
   * - eco-engine-7
     - ``lre_engine_eco``
     - kit update ECO on engine-route-9, three rounds (the third changed nothing), GDS, views
     - -21.4 at the new RC before repair; +24.4 final
     - 0
     - +7.8 final
     -
     - 0 in both routed rounds
     - 10 cells added, 19 resized, 64 flavor swaps, 11 moved
     - ``eco-5.rst``
   * - top-route-11
     - ``lre_array``
     - RTL of 5678313 and flow of ac3a95c on engine-route-9's tree-stage views (final views
       from the final stage on); one detailed-route pass; GDS, own checks, sign-off with
       ``--only`` (slack, clocks, electrical, routing; LVS)
     - -2.7 placed; -162.8 after the tree; -201.3 on the first global route; -88.3 after the
       route stage; -122.4 final and in sign-off
     - -7,062.2 final
     - -28.3 final; -28.2 in sign-off (FF, 56 endpoints)
     - 1,878 gcells before repair
     - 88,219 after the pass; 1,450 LVS shorts
     - 50,250 cells besides fillers
     - ``top-route-11.rst``
   * - engine-route-10
     - ``lre_engine``
     - engine-route-9 rebuilt from synthesis on an empty build folder (flow of 33be2ff); GDS,
       views, sign-off (SIGNOFF PASS)
     - +9.3 after the tree; +20.1 after the route stage; +26.8 final and in sign-off
     - 0
     - +5.5 final; +9.5 in sign-off (FF)
     -
     - 0
     - as engine-route-9
     - ``top-route-12.rst``
   * - top-place-42 / top-cts-32
     - ``lre_array``
     - ``make`` from synthesis on engine-route-10's final views, flow of 33be2ff (keep-out
       blockages kept to the end)
     - +1.7 placed; -269.0 after the tree
     - 0 placed
     - -31.8 placed; -120.6 after the tree (3,484 hold buffers)
     -
     -
     - 49,641 cells after the tree
     - ``top-route-12.rst``
   * - top-place-43 / top-cts-33 / top-grt-33
     - ``lre_array``
     - as top-place-42, placed on the engine's tree-stage views; tree and route stage on the
       final views; not routed in detail
     - -2.7 placed; -269.0 after the tree; -397.5 on the first global route; -78.7 after the
       route stage
     - -4,520.5 after the route stage
     - -118.7 after the tree; -6.8 after the route stage
     - 1,463 gcells on the first global route
     -
     - 51,534 cells after the route stage
     - ``top-route-12.rst``
   * - top-cts-34, top-cts-35 / top-grt-35
     - ``lre_array``
     - trial, not kept: clock groups split to a span of 60 um, roots at a member register;
       on top-place-43's and top-place-42's placements
     - -159.1 and -291.8 after the tree; -409.3 after top-grt-35's route stage
     -
     - -103.8 and -103.9 after the tree (3,842 hold buffers in top-cts-35); +14.6 after the
       route stage
     - 1,803 gcells on top-grt-35's first global route
     -
     - port registers' clock 1,030 to 1,176 ps at SS after the tree (977 to 1,343 without)
     - ``top-route-12.rst``
   * - top-grt-36
     - ``lre_array``
     - trial, not kept: top-grt-35's route stage with six rounds of root balance on the
       global routes
     - -429.9 after the route stage
     -
     - +14.6 after the route stage
     -
     -
     - roots within 27.8 ps (70.8 ps on top-grt-35)
     - ``top-route-12.rst``
   * - top-route-12
     - ``lre_array``
     - top-place-42 / top-cts-32 through ``make``: route stage, one detailed-route pass,
       final stage, GDS, sign-off with ``--record``, own checks, flat timing
     - -373.4 on the first global route; -123.1 after the route stage; -152.7 final and in
       sign-off (228 endpoints)
     - -9,841.6 final
     - +4.1 after the route stage; -35.9 final; -22.2 in sign-off (FF, 17 endpoints)
     -
     - 84,737 after the pass; 77,372 markers and 20,211 shorts in sign-off's routing check;
       DRC 12,255 markers on 26 judged rules in 562 windows; 1,426 LVS shorts
     - 51,579 cells; IR 1.99% / 1.82%; 348.5 mW
     - ``top-route-12.rst``
   * - engine-place-2
     - ``lre_engine``
     - trial, not kept: RTL of 53e07bf (the read address following ``frame_read``),
       ``make gds-engine`` stopped in the tree stage
     - -228.3 after global placement; -57.1 placed
     -
     - -12.3 placed
     -
     -
     - frame_read ahead of the flight-map read and the SEND's slot check
     - ``engine-faults-2.rst``
   * - engine-route-11
     - ``lre_engine``
     - RTL of e36d0b7 from synthesis (flow of 33be2ff); GDS, views, sign-off (SIGNOFF PASS),
       own checks
     - -0.4 placed; +3.0 after the tree; -140.8 on the first global route; +20.2 after the
       route stage; +27.3 final and in sign-off
     - 0
     - +5.1 final; +9.4 in sign-off (FF)
     - 0
     - 0 after 8 passes (signoff 0 markers)
     - 45,340 cells; starting utilization 55.6%
     - ``engine-faults-2.rst``
   * - eco-engine-8
     - ``lre_engine_eco``
     - kit update ECO on engine-route-11, three rounds (the third changed nothing), GDS, views,
       sign-off (SIGNOFF PASS)
     - -3.2 at the new RC before repair; +18.7 final and in sign-off
     - 0
     - +6.8 final; +8.6 in sign-off (FF)
     -
     - 0 in both routed rounds
     - 2 cells added, 50 resized, 12 moved
     - ``engine-faults-2.rst``
   * - top-place-44
     - ``lre_array``
     - trial, not kept: placement on engine-route-11's tree-stage views, stopped in placement
       once the final views showed the engine's M5 wires in its pin band
     - -2,100.8 after global placement
     -
     -
     -
     -
     -
     - ``top-route-13.rst``
   * - top-route-13
     - ``lre_array``
     - top-route-12's netlist on engine-route-11's final views, ``DROUTE_END_ITER=0 make
       gds-top`` from the floorplan; one detailed-route pass; sign-off with ``--record``, own
       checks, flat timing
     - +0.6 placed; -125.2 after the tree; -212.7 on the first global route; -45.9 after the
       route stage; -140.2 final and in sign-off (256 endpoints)
     - -10,158.4 final
     - -83.8 after the tree (4,297 hold buffers); -13.1 after the route stage; -32.2 final;
       -28.2 in sign-off (FF, 24 endpoints)
     - 1,921 congestion markers
     - 89,898 after the pass; 76,343 markers and 19,808 shorts in sign-off's routing check;
       DRC 11,800 markers on 26 judged rules in 562 windows; 1,487 LVS shorts
     - 50,837 cells; IR 1.44% / 1.82%; 348.3 mW
     - ``top-route-13.rst``
