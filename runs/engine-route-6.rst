Engine to GDS, sixth pass
=========================

The engine on the RTL of main at commit 56f54a2, with the walk floor, the sent port's and
the timers' changes and the one-packet ranges, laid out in the pinned outline on the
floorplan of ``engine-route-5``. Synthesis gives 40,833 cells and 7,670 flip-flops (38,444
and 7,390 on ``engine-route-5``), and the floorplan stage reports the new netlist's
starting utilization:

.. code-block:: text

   floorplan: cells 5749 um2, macros 7876 um2, core 162.432 x 151.200 um
   floorplan: starting utilization 55.5% against the specification's 54%
   floorplan: logic gaps between facing memories 10.93, 17.41 and 16.86 um

The stages of the final layout ran on 6 threads beside the top's job, and the trials G, H
and H2 below on 3 threads in a scratch copy of the branch. SS for setup and FF for hold.

First layout on the old flow
----------------------------

The flow of ``engine-route-5``, unchanged, took the new RTL through the final stage (the
old flow in the table at the end). Setup failed on the global routes and did not recover:

.. code-block:: text

   stage 5_grt            setup_wns_ss_ps -169.8   hold_wns_ff_ps -98.6
   stage 5_grt_repaired   setup_wns_ss_ps -116.4   hold_wns_ff_ps 15.0
   stage 6_final          setup_wns_ss_ps -79.1    hold_wns_ff_ps 6.6

The worst path runs from ``s3_valid_reg`` into the frame registers of the compare row,
``u_compare_row.owner_context``, whose enable and select are the frame load. Its launch
register is clocked at 446.2 ps and its capture register at 335.9 ps, so that 110 ps of the
period went to the clock tree, and a hold buffer of 124 ps sat on the path. Sign-off of the
timing groups alone on this layout (``--only slack,clocks,electrical``) read setup
-79.1 ps on 92 of 16,328 endpoints, hold +2.2 ps at SS and +7.1 ps at FF, clock slew of
197.4 ps at TT on ``u_compare_row.owner_context[82]_reg/CLK`` and 13 pins over the slew
limit at SS, the worst at 565.3 ps. The detailed router left 8 violations after ten passes.

Clock gates
-----------

The tree builder roots a tree at every clock gate and does not balance it against the
ungated registers. After the tree, with the wires estimated from placement, the ungated
registers arrived at 424.7 ps on average and the gated groups anywhere from 330.3 ps to
468.9 ps:

.. code-block:: text

   ungated                                      1241 mean  424.7 min  360.7 max  433.9
   u_compare_row.u_step.gated_clk                271 mean  330.3 min  323.3 max  337.4
   u_step_accumulate.u_pending.gated_clk         211 mean  351.3 min  339.1 max  357.4
   u_compare_row.u_frame_context.gated_clk       213 mean  382.2 min  339.1 max  409.8

The tree stage now measures each gate's registers after the tree and puts a chain of
``BUFx2`` delay cells at the clock input of every gate whose registers arrive more than
10 ps before the ungated mean (``balance_clock_gates``, level setting
``gate_balance_tolerance_ps``). Gates whose registers come late, such as the flight-map
rows, are left as they are, since a delay cannot make them earlier.

.. code-block:: text

   gate balance: 1241 ungated registers, mean 424.7 ps; 101 clock gates
   gate balance: u_compare_row.u_step.u_gate.u_cell, 271 registers at mean 330.3 ps, 5 delay cells
   gate balance: 15 chains, 38 delay cells
   port balance: core_clk, 441 port registers, 419.2 to 449.4 ps, target 432.8 ps
   port balance: 0 chains, 0 delay cells

The port registers now lie within 30.2 ps of each other after the tree, where the old flow
had found them 364.7 to 449.4 ps apart and put in 24 chains of 68 delay cells. On the
global routes setup read -126.8 ps before repair (-169.8 ps) and hold -31.2 ps (-98.6 ps),
and the setup repair reached +10.7 ps where it had stopped at -116.4 ps.

Rerouted nets
-------------

That repair did not hold. The route stage repairs setup and hold on the global routes and
then routes the changed nets again, and in the first run with the gate chains (on 3 threads
in a scratch copy, ``G`` below) the second route sent one net from the middle gap round to
the east gap:

.. code-block:: text

   stage 5_grt_repaired   setup_wns_ss_ps -509.1   setup_tns_ss_ps -1989.2

   place2915 BUFx10  (71.0, 24.0)  middle gap, drives hold8076 there and
   _47477_   NOR2x1  (131.8, 29.7) east gap, into u_context_memory wd_in[180]
   _47477_/Y  739.55 ps, net2915 64.84 fF

The engine's route stage therefore repairs slew, setup and hold once more on the new
routes, and routes the changes again (``flow/lre_engine/reroute.tcl``, the level's
``post_global_route_tcl``).

Clock slew
----------

The clock pin over the limit is again a register of the frame-context group
(``u_compare_row.u_frame_context``), whose 213 flip-flops stand in the middle gap, the east
gap and above them. The tree builder clusters by distance and knows nothing of the memories
between the gaps, so one of the group's nets runs into both gaps. The route stage now looks
at every flip-flop's clock slew on the global routes and gives the flip-flops of a net that
are over 65 ps at SS a buffer of their own at their centroid (``split_slow_clock_nets``,
level setting ``clock_split_slew_ps``). Memories are left out. The first version split the
clock nets of banks 6 and 7 and of banks 3 and 4 as well, and the buffer between two
memories' clock pins left their address inputs 252.6 ps short of hold at FF, so that run
was stopped.

A floorplan that moves a memory
-------------------------------

The middle gap's congestion in ``engine-route-5`` came with the per-space memory, whose
logic sits in that gap, while the frame update that writes it stands at the context
memory in the east gap. Two floorplans that move a memory were judged on the global routes
of the tree stage's database:

.. list-table::
   :header-rows: 1

   * - South row, west to east
     - Gaps (um)
     - Tree stage, setup (ps)
     - Global routes, before repair
   * - bank 6, bank 7, per-space, context (old flow)
     - 10.93, 17.41, 16.86
     - -2.7
     - 72 gcells (overflow 73), setup -169.8 ps
   * - per-space, bank 6, bank 7, context (H)
     - 10.93, 17.41, 16.86
     - -13.2
     - 108 gcells (overflow 121), setup -437.8 ps
   * - as H, middle gap narrowed (H2)
     - 10.93, 16.11, 18.16
     - -37.0
     -

H puts the two ring banks, which share their write data, across the middle gap and the
per-space memory across the west gap from bank 2. The middle gap still overflowed (48 of the
108 gcells), and timing was worse, since the per-space memory then stands 50 um further
from the frame update. H2 was stopped after the tree. The floorplan stays as it was.

Results
-------

The final layout has 44,829 cells. The route stage ended at -15.4 ps on the global routes,
and the final stage, extracted, reads:

.. code-block:: text

   stage 6_final   setup_wns_ss_ps 17.7   setup_tns_ss_ps 0.0   hold_wns_ff_ps 9.0

The clock split took two nets, one register each, among them the frame-context net of the
slow clock pin:

.. code-block:: text

   clock split: clknet_1_0__leaf_u_compare_row.u_frame_context.gated_clk, 1 registers over 65 ps
   clock split: clknet_1_0__leaf_u_frame_update.u_s5.gated_clk, 1 registers over 65 ps

The detailed router, ten passes on 6 threads in 27.3 min (12,863, 1,569, 986, 81, 62, 62,
37, 37, 28, 27), left 27 violations. 20 lie at the context memory's north-east corner
(x 128.7 to 131.0 um, y 42.5 to 49.4 um), where its pin edge meets its top: M4 shorts of
``_00057_`` to the memory and to both rails, and M3 and M4 spacing to the memory. 5 lie on
bank 5's pins ``read_data[10]`` and ``read_data[30]`` at x 146.4 um, y 32.4 um, and 2 on the
context memory's pins at y 22 um. The global router's overflow is in the same place: 89 of the
102 overflowing gcells after repair (overflow 108) lie at x 120 to 150 um, y 40 to 50 um.

Own checks on the final layout:

.. code-block:: text

   check_final: slvt ok: 0 of 44829 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/core_clk ok: 441 port registers, insertion 379.0 to 426.4 ps (mean 395.5), skew 47.4 ps against 60.0
   check_final: utilization FAILED: starting 0.555 against the specification's 0.54 +- 0.01
   chain 0: 1918 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 1: 1918 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 2: 1917 flops, inverting, 0 mismatches in 202 compared bits, pass
   chain 3: 1917 flops, inverting, 0 mismatches in 202 compared bits, pass
   SCAN SHIFT PASS

The utilization check fails because the outline is pinned and the new RTL has 5,749 um2 of
cells where the frozen netlist had 5,479. The views stage wrote the port registers' clock
arrival per corner (``views/lre_engine_ROLE_port_clock.txt``), each corner in its own
session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Latest (ps)
     - Mean (ps)
   * - SS
     - 344.0
     - 388.6
     - 359.3
   * - TT
     - 261.2
     - 303.6
     - 274.5
   * - FF
     - 214.2
     - 254.4
     - 226.3

Sign-off
--------

``signoff run signoff/lre_engine.toml --out build/signoff_engine6 -j 6 --record`` on the
final layout:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed     fail shorts: 3 shorts: VDD to VSS to _00057_ to net7917,
                                              net4936 to net4937, u_ring.gen_bank[5].u_bank.read_data[10]
                                              to u_ring.gen_bank[5].u_bank.read_data[30]
   OPEN  electrical   11 of 13 items passed   fail slew/func/SS: 8 pins over; worst _57453_/A2 0.3296 ns
   PASS  slack        36 of 36 items passed
   FAIL  clocks       10 of 11 items passed   fail pending/slew/*: nothing fails under the pending row
   OPEN  routing      4 of 12 items passed    Short/M4 9, Metal_Spacing/M3 6, Lef58EolKeepOut/M4 4,
                                              Short/M3 4, Metal_Spacing/M4 3, M2 1, EndOfLine/M4 1
   PASS  drc          3 of 3 items passed     the deck ran on 55 of the die's 272 windows
   SIGNOFF FAIL lre_engine (not signed off): 25 passed; failed: clocks; open: routing, lvs, electrical

Setup is +17.7 ps at SS and hold +10.6 ps at FF (+30.4 ps at SS) in the functional mode, and
the shift mode's hold is +10.7 ps at FF. The clock slew check passes at 56.2 ps (limit 60 ps
at TT), so its pending row is removed, and the clocks check alone, run again with the new
pending rows (``--only clocks``), passes 10 of 10 items. The full run would therefore now
read SIGNOFF OPEN, but it was not repeated. Sign-off's port skew is 24.5 ps and its clock
latency 403.5 ps. 25 checks pass, among them equiv, bench, gatesim, coverage, mutants
(86.7%, control 100%), crossings, ir (0.349%) and power (41.59 mW).

The LVS short of VDD to VSS runs through ``_00057_``, which the router shorted to both rails
at the context memory's corner. The 8 slew pins are the loads of ``net8582``: the repair
buffer ``wire8582`` at x 144.6 um, y 86.9 um drives them 84 um down to the bottom of the
east gap, 9.6 ps over the limit. In the old flow's layout the worst such net was 245 ps
over.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-route-5``
     - Old flow on this RTL
     - This run
   * - Global route overflow, before and after repair
     - 153 gcells (170) before repair
     - 72 (73), 79 (81)
     - 64 (70), 102 (108)
   * - Setup on the global routes after the route stage
     - +10.4 ps
     - -116.4 ps
     - -15.4 ps
   * - Detailed router violations after 10 passes
     - 18 (after 9)
     - 8
     - 27
   * - Sign-off routing markers
     - 18
     - not run
     - 28
   * - LVS shorts
     - 3
     - not run
     - 3
   * - Pins over the 320 ps slew limit
     - 1 at SS, 14 at FF
     - 13 at SS (565.3 ps), 10 at FF
     - 8 at SS (329.6 ps), 0 at FF
   * - Clock pins over 60 ps at TT
     - 1 (89.5 ps)
     - 2 (197.4 ps)
     - 0
   * - Port registers at SS (own check, extracted)
     - 346.6 to 375.0 ps, 28.4 ps
     - not run
     - 379.0 to 426.4 ps, 47.4 ps
   * - Setup WNS at SS (sign-off)
     - +19.1 ps
     - -79.1 ps
     - +17.7 ps
   * - Hold WNS at FF (sign-off)
     - +2.4 ps
     - +7.1 ps
     - +10.6 ps
   * - Cells
     - 42,402
     - 45,030
     - 44,829

Open after this run: the router's 27 violations and the 3 shorts at the context memory's
north-east corner and at bank 5's pins, where the global router overflows at the east gap's
north end; 8 slew pins on one net into the east gap; and the own utilization check, which
fails on the pinned outline. The memory moves above were judged on the global routes only.
Flat timing was not run, and neither was ``make views`` beyond the engine's three corners.
The first route stage with the clock split was stopped (its split of the memories' clock
nets), as were G after its route stage and H2 after the tree.
