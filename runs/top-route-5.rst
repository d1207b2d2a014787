Top routed on the RTL proposed for freeze
========================================

The RTL of commit 0057a81 (event links and the merge's grant copy, ``top-route-4.rst``) had
been taken to the global routes only, where top-grt-12 read -189.2 ps after the route stage
with the event port's spare flag to ``evt_data`` and the merge's output valid to its
pointer the worst paths. This record follows three builds of that RTL from the power grid
on, two placement changes that their reports called for, and the detailed route, final
stage, GDS and sign-off of the third. Setup is at SS and hold at FF, as in the flow's
reports.

Builds
------

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Change
   * - top-place-22, top-cts-13, top-grt-13
     - f431557
     - the power grid with M8 straps every 6.4 um (``top-route-3.rst``)
   * - top-place-23, top-cts-14, top-grt-14
     - 51d12a6
     - the event port's spare and select at its pins, the merge's output valid left beside
       the merge
   * - top-place-24, top-cts-15, top-grt-15, top-route-5
     - 9070a48
     - buffers that drive only moved port cells follow them; about 100 registers to a
       clock root instead of 300

top-place-22 to top-grt-13 repeat the placement, tree and global routes of top-grt-12 to
the last figure: the straps lie above M7, the highest routing layer, and change neither
placement nor the global router's capacities.

Event port at its pins
----------------------

On top-grt-12 the event port's spare flag to ``evt_data[124]_reg`` failed by 191.9 ps. The
port's output registers stood at the east pins, the spare and its half of the select
(``out_data <= spare_valid ? spare : in_data``) beside the merge in the hub, so the select
went from the flag at the pins to the hub and back for each of 125 bits. Its clock also
came late: the flag had been drawn to the pins with the port's other flags, and its leaf
wire from the root's tree took 120.4 ps with 359.9 ps of slew.

.. code-block:: text

   wire10916/Y (BUFx12f_ASAP7_75t_L)                    1056.9
   u_event_port.spare_valid_reg/CLK      slew 359.9     1177.3   launch
   ...  seven wire buffers, hub and back                2278.8   arrival
   evt_data[124]_reg/CLK                                 901.3   capture (less one period)
   slack                                                 -191.9

The loop search that puts an output port's flags at its pin had also taken the merge's
output valid (``merged_valid_reg``) there on its second step, because it closes a loop
with the port's ready. It closes loops with the merge's pointer, its spare count and the
links' flags too, and those were stretched across the die instead (-160.2 ps to
``u_merge.pointer[2]_reg``).

``move_port_registers`` (``flow/lib/session.tcl``) now moves with each port register's data
gate the cells and registers that feed that gate alone, two levels deep (the spare and the
select's NOR gate), and on the second step takes a partner only if every register that it
closes a loop with is already at the port. top-place-23 moved 612 gates and registers with
the data gates (453 in a trial of the old rule on the same netlist) and left
``merged_valid_reg`` beside the merge.

After the tree of top-place-23 the flag to ``evt_data[124]`` still failed by 188.7 ps.
The spare and select gates now stood at the pins, but the select's buffers
(``_35727_``, ``_35728_``) had stayed where global placement put them, beside the hub, and
the select still crossed the hub and back over 900 ps of wire. The tree's leaf wire to the
flag took 165.4 ps with 500 ps of slew, and a sent port's ready register came 267 ps late
behind a leaf wire with 804 ps of slew (hold -141.1 ps). Four register roots of the tree
had their registers at a median of 112 to 202 um from the root, under roots of up to 300
registers each.

A last step of ``move_port_registers`` moves each buffer or inverter whose loads have all
been moved to the middle of those loads, three levels up (39 cells on top-place-24), and
the top's registers now form roots of about 100 (``register_group_size``). The register
roots of top-cts-15 hold 78 to 166 registers, most within 26 to 42 um of the root at the
95th percentile. The clock-gate roots still spread wide (median 112 to 234 um), and the
north-east quadrant has one register root of 74 sinks whose median lies 112.6 um from it.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - top-grt-13 (grid)
     - top-grt-14 (event port)
     - top-grt-15 (followers, roots of 100)
   * - placed
     - -149.1 / -3,787
     - -145.6 / -3,192
     - -166.0 / -4,202
   * - tree and repair
     - -326.6 / -91,049 / -64.8
     - -264.2 / -56,526 / -140.0
     - -211.4 / -23,681 / -70.6
   * - global routes
     - -288.3 / -58,552 / -138.1
     - -239.0 / -36,082 / -219.8
     - -195.1 / -27,946 / -175.7
   * - route stage (repair, root balance, hold mend)
     - -189.2 / -29,485 / -75.3
     - -137.2 / -7,399 / -134.1
     - -111.4 / -5,937 / -54.1
   * - hold TNS after the route stage
     - -234.9
     - -979.0
     - -66.9
   * - cells after the route stage
     - 51,347
     - 51,453
     - 51,508

Setup WNS / TNS at SS and hold WNS at FF, in ps. The route stage of top-grt-15 took 55
minutes. Its 260 failing endpoints (probe on the global routes):

.. code-block:: text

   count   worst      TNS   paths
      75   -50.7  -1722.8   u_decoder.u_splitter.code0 -> u_decoder.u_splitter.queue_data
      28   -58.0  -1114.6   u_event_port.spare_valid   -> evt_data
       6  -108.5   -418.9   evt_data                    -> u_counters.event_acked
       1  -111.4   -111.4   u_engine0/evt_data          -> gen_event_link[0].out_data
       3   -52.3   -103.6   u_engine7/range_credit      -> u_steer.credit

The worst hold path is ``evt_ready`` to ``merged_ready_reg`` (-57.4 ps): the event port's
flags at the east pins stand under the north-east root whose registers spread widest, and
are clocked 202 ps after the mean that the port budget counts from.

Global route
------------

The congestion reports list 5,998 gcells with an overflow of 10,830 on top-grt-13, 5,241
and 9,857 on top-grt-14, and 5,276 and 9,924 on top-grt-15. On top-grt-15, 4,507 of those
gcells lie in the keep-out, where routing is blocked on M1 to M7. They belong to 17 nets,
about 300 gcells each, that cross it from x 178 um to x 353 um at y 498 to 511 um. Sixteen
are ``u_engine0``'s event link: 23 of its 125 data registers, and gates that its outputs
feed, stand east of the keep-out along the north edge, while ``u_engine0``'s pins and the
other 102 registers lie west of it. The seventeenth is a scan connection into that link.
Outside the keep-out, 35 gcells at x 235 to 245 um,
y 336 to 350 um carry an overflow of 3,064, on the decoder's range builder and its gated
clocks. top-route-3 had its overflow on M6 over the north edges of the south-east engines
(6,845 in the 50 um square at x 350 um, y 150 um); on top-grt-15 that square reads 254.

Detailed route
--------------

The detailed route of top-grt-14 was started (bounded to four passes) and stopped after its
first pass (40,784 violations) once top-grt-15 had finished better on every figure. That of
top-grt-15 ran with ``DROUTE_END_ITER=2``, three passes instead of the level's five, so
that the final stage, GDS and a full sign-off run fit in the session; on top-route-3 the
two passes left out took 87 minutes and took the count from 29,041 to 20,107.

Three passes on 10 threads, 1 h 46 min, peak 19.9 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
   * - top-route-5
     - 41,058
     - 11,060
     - 10,066
   * - top-route-3
     - 51,516
     - 30,008
     - 29,041

Of the 10,066 left, 4,099 are end-of-line keep-outs, 2,083 metal spacing and 1,883
shorts. They gather in the hub (x 200 to 300 um, y 300 to 400 um: 3,841) and between the
hub and the south row (x 300 to 350 um, y 150 to 200 um: 2,231).

The final stage reports setup -300.9 ps (TNS -18,548 ps) and hold -70.4 ps (TNS -5,043
ps), 217,450 cells with fill. Setup lost 189.5 ps against the global routes. The worst
path is ``u_engine0``'s event data into its own link (``evt_data[78]`` to
``gen_event_link[0].u_event_link.out_data[78]_reg``): the register stands east of the
keep-out, and the detailed route took the wire around it, through four long-wire buffers
with 210 to 264 ps of slew each.

.. code-block:: text

   u_engine0/evt_data[78] (lre_engine)          681.5   1352.6
   wire8979/Y (BUFx2_ASAP7_75t_R)  slew 246.1    210.9   2042.6
   wire8978/Y (BUFx2_ASAP7_75t_R)  slew 263.8    250.6   2293.2
   gen_event_link[0].u_event_link.out_data[78]_reg/D        2355.7
   slack                                                    -300.9

Failing endpoints on the final layout (probe with the final SPEF, 430 endpoints):

.. code-block:: text

   count   worst      TNS   paths
     101  -192.1  -4938.9   gen_event_link.out_ready -> u_merge.gen_spare.entry
      76  -227.9  -4421.0   gen_event_link.out_ready -> merged_data
      28  -168.0  -2679.3   u_event_port.spare_valid -> evt_data
      56   -47.4  -1184.7   u_decoder.u_splitter.code0 -> u_decoder.u_splitter.queue_data
       2  -300.9   -309.2   u_engine0/evt_data -> gen_event_link[0].out_data

The merge's grant register to its 125-bit selection (``out_ready`` to ``merged_data`` and
the spare entries) failed by 4.9 ps at worst on the global routes of top-grt-15 and by
227.9 ps here. It runs through the hub, where most of the router's violations, and so its
detours, lie.

Own checks on the final layout
------------------------------

``make check-final-top``: SLVT 0 of 51,500 cells; channels 11.664 and 10.800 um; cfg_clk's
103 port registers within 31.4 ps and time_clk's two within 0.4 ps. It fails on two
counts. The keep-out holds 16 signal nets on M1 to M7, those of ``u_engine0``'s link and its
scan connection. core_clk reads 219.0 to 766.4 ps over 712 port registers; the 712 include
the eight engines' clock pins, which the check counts without the engines' own insertion
delay. A probe with the final SPEF at SS (midway between early and late arrival, as the
check takes it) puts the engines' clock pins at 589.1 to 648.5 ps and the top's own 704
port registers at 916.1 to 1,067.1 ps, 694 of them between 900 and 1,000 ps. The
latest are the event port's flags and the sent ports' flags.

``make scan-shift-top`` shifts through all 37 chains of the final netlists (core chains of
2,216, 2,216 and 2,215 flip-flops), and the four-state simulations of both levels pass.

Sign-off
--------

``signoff run signoff/lre_array.toml -j 12 --record`` from a checkout of 68649f2, after the
engine's own run from the same checkout (SIGNOFF OPEN, 24 checks pass; routing, drc, lvs
and electrical open, as on engine-route-4): SIGNOFF OPEN, 22 checks pass, among them
bench, gatesim, coverage, mutants, faults, equiv, crossings, structure, macros,
parasitics and power. Figures in ``runs/signoff.csv``.

.. code-block:: text

   OPEN  slack   setup/func/SS: -0.30088 ns, u_engine0/evt_data[78] to
                 gen_event_link[0].u_event_link.out_data[78]_reg/D; 431 of 16389 endpoints miss
                 hold/func/FF: -0.04729 ns, evt_ready to merged_ready_reg/D; 276 endpoints miss
                 hold/shift/SS: -0.13029 ns, cfg_rst_n to u_cfg_reset_sync.u_sync.stage1_reg/D
   OPEN  ir      drop/VDD: 3.0509 % (at most 2), 21.4 mV at u_engine2
                 drop/VSS: 3.0671 % (at most 2), 21.5 mV at u_engine5
   OPEN  clocks  port_skew/func/SS/core_clk: 0.10756 ns (at most 0.060235); 7 of 699 over
                 slew/func/TT: 375.37 ps, u_timebase.gray[23]_reg/CLK; 243 of 6968 pins over
   OPEN  lvs     681 shorts
   OPEN  drc     19 rules; V6.S.1-2-3 72,644 (in the grid's via arrays), M4.S.2 504
   OPEN  electrical  slew/func/SS: 403 pins over; worst _45987_/B 2.591 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-5
   * - setup at SS (ps)
     - -360.0
     - -300.9
   * - hold, functional mode (ps)
     - -89.0
     - -47.3
   * - router violations (flow) / markers (sign-off)
     - 20,107 / 19,436
     - 10,066 / 9,194
   * - LVS shorts
     - 287
     - 681
   * - static IR drop, VDD
     - 5.61%
     - 3.05%
   * - power on the workload (mW)
     - 340.87
     - 344.64
   * - port-register skew in sign-off (ps)
     - 198.8
     - 107.6

The V6 markers stood in top-route-3's sign-off as well (68,136); its pending row named only
the router's markers. ``add_pdn_connect -layers {M2 M7}`` in ``flow/lre_array/power.tcl``
gives its V6 arrays the default cut pitch, and the deck wants 45 nm between V6 cuts. The
grid needs a rebuild from the power stage for that, which this layout has not had.

Flat timing
-----------

``make flat-timing`` (both netlists, each engine copy's SPEF by ``-path``, both modes at SS
and FF) fails:

.. code-block:: text

   flat_timing: func ss setup/core_clk FAILED: worst -300.9 ps, TNS -19274.6 ps
   flat_timing: func ss setup/cfg_clk FAILED: worst -149.1 ps, TNS -217.7 ps
   flat_timing: func ss hold/core_clk FAILED: worst -4.0 ps, TNS -8.1 ps
   flat_timing: func ff hold/core_clk FAILED: worst -32.0 ps, TNS -3101.0 ps
   flat_timing: func ff hold/time_clk FAILED: worst -27.4 ps, TNS -195.7 ps
   flat_timing: shift ss hold/cfg_clk FAILED: worst -136.2 ps, TNS -136.2 ps
   flat_timing: shift ss hold/core_clk FAILED: worst -123.3 ps, TNS -131.4 ps
   FLAT TIMING FAIL

Setup on core_clk agrees with sign-off. cfg_clk's setup miss is ``time_ready_reg`` (core_clk)
into ``s_axi_rdata[1]_reg``. The worst hold paths are ``clear_index`` into the counters at
FF (-32.0 ps) and the timebase's count into its Gray register (-27.4 ps), behind the
time_clk tree whose slew reaches 375 ps. No path to or from an engine is among the 30 hold
paths reported at each corner, where top-route-3 missed by 48.5 ps into ``u_engine2``'s
range buffer; engine-boundary paths may still miss by less than 32.0 ps.
The shift mode's reset-port misses remain.

Open
----

- Setup and hold on the final layout, as listed in ``signoff/pending``.
- The north-east register root spreads its 74 registers over 221 um, and the event
  port's flags at the east pins come late on it; k-means on location alone does not keep
  a root's registers together where the quadrant's registers lie in two places (the hub and
  the east pins).
- ``u_engine0``'s event link split on both sides of the keep-out, whose 17 nets cross it
  in the global route.
- The route stage's ``repair_design`` runs single-threaded for most of the stage's 55
  minutes.
