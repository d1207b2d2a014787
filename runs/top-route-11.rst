Top on the present RTL and the engine of engine-route-9
=======================================================

``lre_array`` on the RTL of commit 5678313 (the decoder of ``runs/decoder-depth.rst`` and
``runs/keep-frame-end.rst``, which no routed top had before) and the flow of commit ac3a95c,
with the engines of engine-route-9 (``runs/engine-route-8.rst``). To start the top while the
engine was still being routed, its views were written from engine-route-9's tree-stage
database (``VIEWS_SOURCE=5_cts``, each corner in a session of its own), and the top's stages
ran on those, with ``DROUTE_END_ITER=0`` for a detailed route of one pass. The final
engine views differ from these early ones by the wires' extraction: the port registers'
clock arrival at SS was 313.1 to 355.4 ps (mean 327.9) in the early view and 322.0 to
361.2 ps (mean 330.1) in the final one. Place on 4 threads, route on 10. SS for setup and FF
for hold.

.. code-block:: text

   synthesis            34,784 cells
   stage 2_floorplan    setup_wns_ss_ps 382.5    hold_wns_ff_ps -29.4
   stage 4_place        setup_wns_ss_ps -2.7     hold_wns_ff_ps -28.9    43,322 cells
   stage 5_cts_built    setup_wns_ss_ps -334.2   hold_wns_ff_ps -303.0
   stage 5_cts          setup_wns_ss_ps -162.8   hold_wns_ff_ps -90.2    45,371 cells
   stage 5_grt          setup_wns_ss_ps -201.3   hold_wns_ff_ps -56.5

The placement stage took 58 minutes, most of it in ``repair_design``, and the tree stage 12.
Placement ends 29.4 ps better than on top-route-10 (-32.1 ps). The first global route
overflows 1,878 gcells (1,076 horizontal, 802 vertical), against 3,233 after top-grt-29's
route stage. By 50 um squares, 406 lie at x 50 to 100 um, y 300 to 350 um, over
``u_engine2``'s north pin band and the row channel above it (y 334.8 to 345.6 um); 719 lie
at x 150 to 200 um, y 300 to 450 um, where ``u_engine0`` and ``u_engine2`` meet the column
channel (x 176.3 to 187.9 um) and the hub's west side; and 264 lie at y 500 to 514 um, x 200
to 350 um, inside the monitor keep-out (x 180.1 to 352.1 um, y 401.8 um to the north edge),
where the north band above the engines is cut by it. Routes there are the kind that crossed
the keep-out on top-route-10.

Route stage and one detailed-route pass
---------------------------------------

The route stage ran ``repair_design`` for about 55 minutes on one thread, then setup and
hold repair on the global routes:

.. code-block:: text

   stage 5_grt_repaired   setup_wns_ss_ps -88.3    setup_tns_ss_ps -2324.1   hold_wns_ff_ps -9.0

The incremental global route after repair still ends with congestion (GRT-0115). The
detailed router's first pass took 69 minutes on 10 threads and left 88,219 violations
(top-route-10: 110,141). Before the final stage the engine's views in the top's build were
replaced by the final ones of engine-route-9 (Liberty at each corner, abstract, GDS), so the
final stage and everything after it time the engines by their routed layouts:

.. code-block:: text

   stage 6_final   setup_wns_ss_ps -122.4   setup_tns_ss_ps -7062.2   hold_wns_ff_ps -28.3   hold_tns_ff_ps -207.2

The worst setup paths are the decoder's ``step_delay[3]_reg`` into
``u_builder.delay_ticks[0..2]_reg`` (-122.4 to -113.3 ps), the counters' read index into
the counter values (-114.3 ps, as on top-route-10) and ``s_axi_wvalid`` into the write
data registers (-105.2 ps). The worst hold paths are ``sent_valid[3]`` into its sent port's
``in_ready_reg`` (-28.3 ps), the timebase's synchronized Gray count into its sample
registers (-16.9 ps) and a sent port's primary into its spare registers (-10.0 ps). The
final layout has 50,258 cells besides 152,211 fillers.

Own checks and partial sign-off
-------------------------------

``make check-final-top`` on the final database:

.. code-block:: text

   check_final: slvt ok: 753 of 50250 cells SLVT, 1.5% against the specification's 35%
   check_final: clock/cfg_clk ok: 103 port registers, insertion 846.1 to 886.8 ps (mean 861.7), skew 40.7 ps against 60.0
   check_final: clock/core_clk FAILED: 713 port registers, insertion 798.3 to 997.0 ps (mean 851.8), skew 198.7 ps against 60.0
   check_final: clock/time_clk FAILED: 2 port registers, insertion 383.2 to 500.9 ps (mean 442.0), skew 117.7 ps against 60.0
   check_final: keepout FAILED: not computed: no hard placement blockage touches the north edge
   check_final: channels ok: channel widths 11.664 11.664 10.800 10.800 um, at most 12

The keep-out could not be judged because the flow of commit ac3a95c took the keep-out's two
hard blockages, whose density reads 0, for partial ones: it kept them through global
placement and removed them after it (``place: 2 partial blockages removed after global
placement``). The rows under the keep-out are cut, and a count on the final database found
no cell in it; its routing blockages were not judged. Commit 33be2ff counts a blockage as
partial only for a density between 0 and 100%, and was checked on both floorplans: the
top's two blockages are lifted and restored, the engine's 40% cap kept and then removed.

Sign-off ran with ``--only`` on the parts that judge the layout's timing, wires and
connections (``--only slack,clocks,electrical,routing -j 8``, and ``--only lvs -j 4`` once
the GDS was streamed), with the pending list as narrowed to the items of top-route-10:

.. code-block:: text

   FAIL  slack        25 of 32 items passed
     fail hold/func/SS: -0.0072 ns, scan_in[34] to s_axi_rdata[8]_reg/SI; 2 of 17524 endpoints miss
     fail hold/shift/SS: -0.0072 ns, scan_in[34] to s_axi_rdata[8]_reg/SI; 2 of 17527 endpoints miss
     fail pending/hold/func/TT: nothing fails under the pending row lre_array:slack:hold/func/TT: remove the row
     fail pending/hold/shift/TT: nothing fails under the pending row lre_array:slack:hold/shift/TT: remove the row
     fail setup/func/SS: -0.12241 ns, u_decoder.step_delay[3]_reg/QN to u_decoder.u_builder.delay_ticks[0]_reg/D; 168 of 17523 endpoints miss [open]
     fail hold/func/FF: -0.028206 ns, sent_valid[3] to gen_sent_port[3].u_sent_port.in_ready_reg/D; 56 of 17524 endpoints miss [open]
     fail hold/shift/FF: -0.028206 ns, as hold/func/FF [open]
   FAIL  electrical   1 of 13 items passed
     fail capacitance/{func,shift}/{SS,TT,FF}: 1 pins over; worst hold10967/Y 29.22 to 29.3 fF (at most 23.04)
     fail slew/shift/SS: 1124 pins over; worst _51851_/A1 2.79 ns (at most 0.32)
     fail slew/shift/TT: 232 pins over; fail slew/shift/FF: 185 pins over
     fail slew/func/SS, TT, FF: 1124, 232, 185 pins over [open]
   OPEN  lvs          6 of 7 items passed
     fail shorts: 1450 shorts: _13809_ to evt_data[36], VDD to VSS to _00001_ to _00004_, ... [open]

The narrowed rows did what they were narrowed for: the new misses (hold at SS, the slew of
the shift mode, one capacitance pin) came out as failures, not as open items, and the two
hold rows at TT, under which nothing fails any more, were named for removal. The pending
list now carries top-route-11's figures, with rows for the new misses.

The clock and routing checks of the same run:

.. code-block:: text

   FAIL  clocks       14 of 19 items passed
     fail slew/shift/TT: 160.72 ps (at most 60), range_valid[2]_reg/CLK; 97 of 7533 pins over
     fail port_skew/func/SS/core_clk: 0.11289 ns (at most 0.060235), gen_sent_port[4].u_sent_port.primary_valid_reg/CLK; 353 of 699 port registers over [open]
     fail slew/func/TT: 160.72 ps, 97 of 7533 pins over [open]
     fail port_skew/func/TT/core_clk: 0.11619 ns; 41 of 699 over [open]
     fail port_skew/func/FF/core_clk: 0.11689 ns; 5 of 699 over [open]
   FAIL  routing      4 of 48 items passed
     fail shorts: 17334 shorts: _30086_ to _30092_ on M2 at 1.964 167.625 um, ...
     43 rules/RULE/LAYER items, 73,589 markers in all
   SIGNOFF FAIL lre_array (not signed off): 0 passed; failed: routing, slack, clocks, electrical

The clock slew of the shift mode and the routing check's ``shorts`` item were outside the
narrowed rows and now have rows of their own. The DRC deck, the grid's IR drop and the other
checks have not run on this layout.
