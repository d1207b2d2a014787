Engine to GDS on the repaired RTL
=================================

The engine on the RTL of commit 5678313: the sent port's bounded wait against ACK frames,
the RTT sample by RFC 9002, section 5.1, and the walk-floor write of a commit that stores a
new largest. Both runs below started from synthesis (``make gds-engine``) in the pinned
outline of ``engine-route-7``, on 6 threads, with the flow of that run otherwise unchanged.
SS for setup and FF for hold.

Synthesis gives 40,839 cells and 7,675 flip-flops (40,833 and 7,670 for ``engine-route-7``);
the floorplan reads 5,753 um2 of cells and a starting utilization of 55.5%, as before.

engine-route-8: the middle gap filled
-------------------------------------

Placement ended at +9.2 ps and the tree stage at -5.2 ps (hold +13.7 ps), close to
``engine-route-7``. The first global route then ended with congestion:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   stage 5_grt   setup_wns_ss_ps -543.2   setup_tns_ss_ps -42211.4   hold_wns_ff_ps -42.6

Its congestion report lists 520 gcells (1 on ``engine-route-7``), all but one between
x 40 and 90 um and y 30 and 50 um: inside the middle gap's upper part (x 61 to 78 um, the
gap between bank 7 and the per-space memory) and along the top edges of bank 7 and the
per-space memory on either side of its mouth. The worst path runs from
``u_frame_update.s5[125]_reg`` through ``place3480`` (x 74.4, y 23.2 um, inside the gap) to
``_37241_`` in the east gap (x 135.8 um): 73.8 fF and 345 ps of slew on one detoured net.
The gap held 1,456 cells and 194.8 um2 (28% of its area) after placement, among them the
frame update's and the step accumulator's registers and their logic, whose buses all
leave through the gap's north end. ``engine-route-7`` had left the gap to the memories'
own logic. Setup repair on the global routes reached +20.0 ps, but hold repair stayed in
its first iteration for over 20 minutes, and the run was stopped there, since the detailed
router would have started from an overflowing global route.

engine-route-9: the middle gap capped
-------------------------------------

The floorplan now puts a partial placement blockage over the middle gap, which caps its
density at 40% during global placement, and the place stage removes it once global
placement ends: the detailed placer takes a partial blockage for a hard one and failed on
116 cells that global placement had left inside (DPL-0036, in the first attempt of this
run). A trial of global placement alone on the power-grid database put 36% of the gap's
area in cells without the cap and 11% with it.

.. code-block:: text

   floorplan: logic gaps between facing memories 10.06, 16.54 and 18.59 um
   floorplan: placement density in the middle gap capped at 40%
   place: 1 partial blockages removed after global placement

After placement the gap holds 579 cells and 79.5 um2 (11.4%). The global route has no
congestion report, and the route stage's repair ends at +20.1 ps:

.. code-block:: text

   stage 4_place          setup_wns_ss_ps 17.7     hold_wns_ff_ps -12.5
   stage 5_cts            setup_wns_ss_ps 9.3      hold_wns_ff_ps 14.3
   stage 5_grt            setup_wns_ss_ps -125.3   hold_wns_ff_ps -50.3
   stage 5_grt_repaired   setup_wns_ss_ps 20.1     hold_wns_ff_ps 15.0
   stage 6_final          setup_wns_ss_ps 26.8     hold_wns_ff_ps 5.5

The worst path on the first global route runs from ``u_frame_update.s7_delay[18]_reg`` to
``u_step_accumulate.byte_terms[49]_reg``, 23 cells deep; repair took it to +20.4 ps with 344
resizes and 28 buffers, and hold repair added 5 buffers. The route stage took 35 minutes. The
detailed router finished in eight passes and 22 minutes (12,512, 1,545, 1,068, 75, 4, 2, 2,
0 violations), and the final layout has 44,713 cells.

Own checks on it:

.. code-block:: text

   check_final: slvt ok: 0 of 44713 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/core_clk ok: 443 port registers, insertion 356.1 to 396.6 ps (mean 364.0), skew 40.5 ps against 60.0
   check_final: utilization FAILED: starting 0.555 against the specification's 0.54 +- 0.01, from build/lre_engine/2_floorplan.odb
   check_floorplan: utilization OPEN on the pending row engine_utilization: starting 0.555 against the specification's 0.54 +- 0.01, placed 0.559
   SCAN SHIFT PASS

The scan shift passes on all four chains (1,919, 1,919, 1,919 and 1,918 flip-flops). The
utilization miss is unchanged, since the outline is pinned. The views stage wrote the port
registers' clock arrival at SS as 322.0 to 361.2 ps (mean 330.1), at TT 243.7 to 281.1 ps
(mean 252.0) and at FF 197.7 to 235.2 ps (mean 207.6).

Sign-off
--------

``signoff run signoff/lre_engine.toml -j 6 --record --out build/signoff_engine`` on
engine-route-9 (44 minutes):

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS lre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +26.8 ps at SS (``event_data[1]_reg`` into a flight-map row's clock gate enable)
and hold +9.5 ps at FF (``u_step_accumulate.bank_lost_after[7]_reg`` into
``pending_lost_after_reg``), +20.7 ps at TT and +33.5 ps at SS. The worst slew is 275.1 ps
at FF against 320 ps, with no pin over; clock slew 44.0 ps at TT; port skew 26.2 ps at SS
against 60.2 ps (443 port registers); IR drop 0.361% on VDD and 0.331% on VSS; power
41.55 mW on the workload run at TT. Coverage is 100% of lines and 98.7% of branches;
mutants 30 of 30 and 20 of 20 caught, 83.3% and 100% by the design's own bench alone (the
long-time engine runs catch the other five). No routing marker, no LVS short, no DRC marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-7 (RTL 56f54a2)
     - engine-route-8 (stopped)
     - engine-route-9
   * - Middle gap's cells after placement
     -
     - 194.8 um2 (28%)
     - 79.5 um2 (11.4%)
   * - Global route overflow
     - 1 gcell
     - 520 gcells
     - 0
   * - Setup after the first global route, after the route stage
     - -68.9 ps, +20.0 ps
     - -543.2 ps, +20.0 ps
     - -125.3 ps, +20.1 ps
   * - Detailed router
     - 0 after 7 passes, 12.9 min
     -
     - 0 after 8 passes, 22 min
   * - Sign-off setup / hold
     - +27.0 ps / +7.9 ps
     -
     - +26.8 ps / +9.5 ps
   * - Cells, final
     - 44,801
     -
     - 44,713
   * - Port skew (sign-off, own check)
     - 15.4 ps, 30.8 ps
     -
     - 26.2 ps, 40.5 ps
   * - Clock slew at TT
     - 43.3 ps
     -
     - 44.0 ps
   * - IR drop
     - 0.360%
     -
     - 0.361%
