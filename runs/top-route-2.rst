Top global routing found, and the top's port logic drawn to its ports
=====================================================================

The top's global route had run two hours without ending (``top-place-8.rst``). This record
follows the cause to the engine's abstract and two floorplan faults, and the top's worst
paths through four placements. The engine views used here are early ones, written from the
engine's ``4_place.odb`` (top-place-12) and ``5_cts.odb`` (from top-place-13 on) with
``VIEWS_SOURCE`` (``flow/stages/views.tcl``), one corner a session, parasitics estimated
from placement. SS for setup with ideal clocks before the tree, FF for hold.

Zero vertical capacity over the engines
---------------------------------------

A one-pass global route of each placement (``global_route -congestion_iterations 1``,
adjustment 0.1 on M2 to M7, 4 threads, under a minute) in a scratch session. On top-place-12:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             2898005        399082           13.77%             5 /  0 / 7731
   M7             4978816        491162            9.87%             1 /  6 / 24243
   Total         14322645       2384673           16.65%            19 / 16 / 40285

M7 was 10% used and yet overflowed by 24,243. The congestion report gave 9,629 gcell edges a
vertical capacity of 0, and 8,343 of those lie nowhere near an M7 strap of the top's grid
(the straps were listed from the database and matched against the report's boxes). They lie
on the rows of the engines' own M6 supply straps: at every 10.8 um of every engine, from
4.716 um above its south edge. The abstract writer repeats those straps, which are the
VDD and VSS pins' shapes, as M6 obstructions. Three scratch routes of one placement
(top-place-13, written to DEF) with three copies of the engine's abstract:

.. list-table::
   :header-rows: 1

   * - Engine abstract
     - M7 overflow
     - Total overflow
   * - as written
     - 23,085
     - 31,597
   * - supply pins without their M6 shapes, M6 obstructions kept
     - 23,085
     - 31,597
   * - M6 obstructions left out, supply pins kept
     - 4
     - 7,997

The global router takes a block's M6 obstruction rows as closing M7 above them, while the
same shapes as pins do not. Fix: the views stage leaves the M6 obstructions out of the
abstract (``flow/stages/views.tcl``); the pins keep the straps' metal for the router.

Channels between the engine rows
--------------------------------

On top-place-12 the horizontal overflow (15,065) sat in the channels between the engine rows
(8,181 of it in y 170 to 190 um), where every engine's 489 pins face north. The rows stood
on a 4.32 um grid, which made those channels 8.64 um. On the 2.16 um row-pair grid they are
10.8 um, within the specification's 12 um (``flow/lre_array/floorplan.tcl``); the die grows
to 540.0 x 514.08 um. One-pass horizontal overflow fell from 15,065 to 7,727 (top-place-13).

.. list-table:: One-pass global route of each placement
   :header-rows: 1

   * - Placement
     - Change
     - M2
     - M6
     - M7
     - Total overflow
   * - top-place-12
     - RTL cf12d90, old floorplan and abstract
     - 5,027
     - 7,731
     - 24,243
     - 40,285
   * - top-place-13
     - channels 10.8 um
     - 2,220
     - 4,691
     - 23,085
     - 31,597
   * - top-place-14
     - abstract without M6 obstructions, event pins grouped
     - 2,016
     - 3,888
     - 3
     - 7,407

The overflow left on top-place-14 is mostly over the north-west corner of ``u_engine7``
(x 360 to 400 um, y 153 to 182 um, 4,328), where the configuration nets of that engine
enter the channel above it from the vertical channel to its west.

Worst paths at placement
------------------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS / TNS (ps)
     - Worst path and cause
     - Change for the next
   * - top-place-12 (RTL cf12d90)
     - -422.5 / -152,700
     - ``gen_sent_port[7].u_sent_port.spare_empty_reg`` (at the west port) to a NOR2 beside
       ``u_engine7`` (x 465.6 um) and back to ``in_ready_reg``: the loop move took one path
       between each pair of loop registers, and the gate on the other stayed by the engine
     - the loop move takes every cell on any path among the loop's registers
   * - top-place-13
     - -400.0 / -53,656
     - ``u_event_port.spare_valid_reg`` to ``evt_data[37]_reg``: the 130 event pins were spread
       over the whole 514 um east edge, and the output stage's select reached all of them
     - event pins held to y 290 to 400 um (``flow/lre_array/pins.tcl``)
   * - top-place-14
     - -323.8 / -89,482
     - ``u_core_reset_sync.synced_reg`` to ``engine_now[179]_reg`` and the port stages' ready
       registers: the reset's fan-out through a chain of repair buffers. After the tree
       (top-cts-5) the worst was ``evt_ready`` to the event port's output gate (below)
     - the port stages' clock gates follow their registers (``move_port_gates``)
   * - top-place-15
     - -621.6 / -13,602
     - ``evt_ready`` to ``u_event_port.u_output_gate``: the gate now stands at its port
       registers, but the NOR2 and inverter between the port and its enable stayed 400 um
       away, since the input-cone move stopped at clock gates
     - moved gates join the cone move's targets (``move_port_gates``)

The sent ports' path of ``top-place-11`` (-434 ps) is gone from the worst list since the
skid buffer's ready keeps its own flags (RTL cf12d90, design review row 22).

top-place-16 holds the placed figures of this change: -304.0 ps, TNS -13,583 ps, the worst
paths now the reset's fan-out (open). Its tree built at -489.0 ps (hold -142.8 ps), against
-1,151.3 ps for top-cts-5; its repair was stopped for time, so the layout below comes from
top-cts-5.

Clock tree (top-cts-5)
----------------------

On top-place-14, with the engine views of ``5_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - tree built (``5_cts_built``)
     - -1,151.3 / -216,572
     - -127.5 / -50,618
     -
   * - after repair (``5_cts``)
     - -721.4 / -122,429
     - -23.3 / -776
     - 47,287

The worst path after the tree ran from ``evt_ready`` (input delay 600 ps) across the die to
``u_event_port.u_output_gate``, which global placement had left 400 um from its port
registers; an ``INVx1`` drove 64 fF there at 811 ps of slew.

A one-pass global route of ``5_cts.odb`` overflowed by 20,980, against 7,407 on the placement:
CTS gives every root net its own non-default rule of double spacing, and one root,
``clock_registers_se_0_net``, took 200 tracks in some gcells of the channel above
``u_engine7``. With every non-default rule taken off, a scratch route overflowed by 19,306,
so the rules are not the main cost. The rest lies in the west band at y 250 to 300 um,
where the ACK and sent port registers stand (5,595), and over the north-west corner of
``u_engine7`` (4,352).

With two, three or five extra passes the global router ran its first extra pass again and
again (``Start extra iteration 1/5`` five times in a row) and had not ended after 15 minutes;
with one it ends in 37 s. The top now takes one pass (``grt_congestion_iterations``).

Route stage
-----------

The first route stage on ``5_cts.odb`` (global route, then ``repair_design``, setup and hold
repair, incremental global route) was stopped twice: setup repair had not ended its first
pass after 15 minutes (-435.4 ps, 1,160 endpoints), and, with setup repair left out, hold
repair (1,782 endpoints, -171.7 ps) had not ended its first pass after 25 minutes, each on
one thread. ``repair_design`` found 269 slew violations and put 355 buffers on them. The
top's route stage now repairs slew and capacitance only (``route_repair_setup``,
``route_repair_hold``); setup and hold stay as the tree stage's repair left them.

.. list-table:: Global route of top-cts-5
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
   * - global route (``5_grt``)
     - -435.4 / -130,495
     - -171.7 / -91,402
   * - after ``repair_design`` (``5_grt_repaired``)
     - -435.4 / -127,726
     - -171.7 / -91,425

47,642 cells after the route stage. The route stage's first global route overflowed by
23,569 (horizontal 13,221, vertical 10,348).

Detailed routing, one pass
--------------------------

To reach a GDS and a sign-off run within the session, the detailed router was run for one
pass (``DROUTE_END_ITER=0``, ``flow/stages/droute.tcl``; the level's bound stays at five
passes) on 10 threads: 34.5 minutes, peak 18.4 GB, 75,039 violations (shorts, metal spacing
and end-of-line keep-out 10,000 or more each in the report, which stops counting a kind at
10,000; end-of-line spacing 5,454, cut spacing 4,442). A first five-pass run had reached
17,542 violations at 20% of its first pass when it was stopped for time.

Final stage
-----------

The first final stage stopped at the supply check: ``global_connect`` skips cells held with
``dont_touch``, which the top's clock trunk, delay chains and repair's copies of its roots are,
and left 572 supply pins open. The final stage now takes the hold off every cell before it
fills and connects (``flow/stages/final.tcl``), and then ran through.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS at SS, extracted (ps)
     - -526.9 / -215,449
   * - Hold WNS / TNS at FF (ps)
     - -227.4 / -63,406
   * - Cells with fill
     - 214,785

.. code-block:: text

   u_ack_port.primary[66]_reg -> u_decoder.u_splitter.end_before[16]_reg         -526.87
   u_counters.count[489]_reg -> s_axi_rdata[9]_reg (cfg_clk)                    -278.62
   hold: gen_sent_port[5].u_sent_port.primary[53]_reg -> gen_sent_port[6].u_sent_port.primary[1]_reg  -227.39

The worst setup path runs from the ACK port's registers at the west edge to the decoder in the
hub; the worst hold paths are scan hops between the sent ports' entry registers at the west
edge, which hang under clock gates whose trees are not balanced against each other.

The scan order file of the top's own chains (32 to 36) for this layout was traced from
``5_cts.odb`` (from each ``scan_in`` through buffers, inverters and hold cells to the next
``SI``, to ``scan_out``): the clock stage's own order file had been overwritten by the tree
stage of top-place-16. The same trace of the engine's ``5_cts.odb`` reproduced the engine's
order file line for line. Chains 32 to 36: 1,800, 1,799, 246, 68 and 1,799 flip-flops.

Sign-off
--------

``signoff run signoff/lre_array.toml -j 12 --record`` on the final layout, run from a copy of
the checkout in another folder (the build of this run), where ``lock`` found no locked limits
to compare and reported N/A; the limits files are the checkout's. Setup -526.9 ps, hold -243.3 ps (``runs/signoff.csv``), power 340.8 mW at TT. Passing: size, placement,
equiv, grid, design, bench (17 of 17), parasitics, corners, coverage, power, gatesim (24 of
24), exceptions, sdc, mutants and rtl.

.. code-block:: text

   FAIL  crossings    fail unlisted/func: 70 crossings with no [[crossing]] entry
   FAIL  structure    fail constant_output: s_axi_bresp[0], s_axi_rresp[0]; unread_input: 326
   FAIL  macros       fail lef/lre_engine: 5 differences from the LEF that the layout was made with
   FAIL  electrical   fail slew/func/SS: 628 pins over; worst _31100_/B 2.81 ns; port_buffers: 32 ports
   FAIL  slack        fail setup/func/SS: -0.52687 ns, u_ack_port.primary[66]_reg/QN to u_decoder.u_splitter.end_before[16]_reg/D
                      fail hold/func/SS: -0.19075 ns, gen_sent_port[5].u_sent_port.primary[51]_reg/QN to u_ack_port.primary[39]_reg/SI
   FAIL  ir           fail drop/VDD: 3.414 % (at most 2); drop/VSS: 3.3487 %
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.32075 ns (at most 0.060235); slew/func/TT: 496.41 ps
   FAIL  constrained  fail crossings/func: no bound on the scan paths between core_clk, cfg_clk and time_clk
   FAIL  lvs          fail shorts: 1453 shorts
   FAIL  routing      67,046 markers
   FAIL  drc          7,988 markers in 12 rules on 562 of 2,808 windows (M4.S.2 2,072, M5.S.2 972, M4.AUX.3 896, ...)
   FAIL  levels       fail lre_engine: build/signoff/lre_engine/report.json says FAIL
   SIGNOFF FAIL lre_array (not signed off): 16 passed

Each failing item now has its row in ``signoff/pending``, written after this run, so the run
itself reports them as failed rather than open.

Own checks on the final layout
------------------------------

.. code-block:: text

   SCAN SHIFT PASS  (37 chains, 2,048 shift cycles)
   check_final: slvt ok: 0 of 47634 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/cfg_clk ok: 96 port registers, insertion 669.9 to 677.3 ps (mean 675.3), skew 7.4 ps against 60.0
   check_final: clock/core_clk FAILED: 714 port registers, insertion 180.7 to 674.9 ps (mean 535.3), skew 494.1 ps against 60.0
   check_final: clock/time_clk ok: 2 port registers, insertion 88.9 to 120.8 ps (mean 104.9), skew 31.9 ps against 60.0
   check_final: keepout ok: 0 instances or rows, 0 signal nets on the blocked layers M1 to M7
   check_final: channels ok: channel widths 11.664 11.664 10.800 10.800 um, at most 12
   flat_timing: func ss setup/core_clk FAILED: worst -873.4 ps, TNS -320380.4 ps
   flat_timing: func ss setup/cfg_clk FAILED: worst -278.6 ps
   flat_timing: func ss hold/core_clk FAILED: worst -190.8 ps, TNS -5299.8 ps
   flat_timing: func ff setup/core_clk FAILED: worst -236.3 ps; hold/core_clk FAILED: worst -212.3 ps
   flat_timing: shift ss hold/time_clk FAILED: worst -243.8 ps
   FLAT TIMING FAIL

Flat timing reads setup 346 ps worse than sign-off's top-level run (-873.4 against -526.9 ps);
the difference is not traced yet.
