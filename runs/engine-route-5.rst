Engine to GDS, fifth pass
=========================

The engine on the RTL of ``engine-route-4`` (synthesis 38,444 cells, 7,390 flip-flops),
placed again from a new floorplan and taken to GDS on 6 threads. SS for setup and FF for
hold. Each class of ``engine-route-4``'s misses is taken in turn below with its cause, its
fix and the figures. Several attempts failed on the way, and they are listed too.

Outline
-------

The floorplan script had computed the core from the netlist's cell area, so a logic change
would have moved the outline. It now sets the frozen core, 162.432 x 151.200 um (outline
164.160 x 155.520 um, 25,530.2 um2 against the goal of 25,600), and prints the starting
utilization:

.. code-block:: text

   floorplan: cells 5479 um2, macros 7876 um2, core 162.432 x 151.200 um
   floorplan: starting utilization 54.4% against the specification's 54%
   floorplan: logic gaps between facing memories 10.93, 17.41 and 16.86 um

Routing
-------

Two causes stood behind ``engine-route-4``'s router violations.

The flight map (x 80 to 120 um, y 120 to 140 um). Each of the 64 flight-map rows has its
own clock gate, and its 32 flip-flops are spread over the whole flight map, since each bit
sits with the compare lane that reads it. The 64 gates and their root buffers therefore
stood in one pile at the flight map's centre, and the four leaf buffers of every row in
four piles. The tree builder gives each root net double spacing, so 128 double-spaced root
nets ran side by side from the centre to the leaf piles. Of the detailed router's 76
markers in that window, 44 named one of these root nets and 3 more another flight-map
clock net. The tree is now built with ``-apply_ndr none``, and clock gates and clock
buffers get 8 sites of padding on each side.

The gaps between the south row's memories. Every wire of the middle and east gaps leaves
through the gap's north end. With three gaps of 15.2 um, the middle one (bank 7 and the
per-space memory, 278 pins, and the per-space logic placed among them) overflowed at its
north end: 153 of the 176 overflowing gcells on ``engine-route-4``'s global routes lay at
x 60 to 100 um, y 40 to 60 um. The west gap held almost no cells, since bank 6 faces bank 2
only along its upper half. The west gap was cut to 10.93 um.

.. list-table::
   :header-rows: 1

   * - Gaps west, middle, east (um)
     - Global route overflow after repair
     - Detailed route
   * - 15.19, 15.19, 14.70 (``engine-route-4``)
     - 176 gcells
     - 161 after 5 passes (10 threads, 61 min)
   * - 10.93, 19.57, 14.70 (attempt A)
     - 9 gcells, 8 at the middle gap's north end
     - 11,423, 1,307, 827, 35, 1 (6 threads, 15.5 min, peak 8.0 GB)
   * - 10.93, 17.41, 16.86 (this run)
     - 153 gcells (overflow 170), 116 at x 60 to 80, y 40 to 60
     - 11,604, 1,190, 831, 62, 23, 23, 18, 18, 18 (the router stopped after nine passes; 6 threads, 12.6 min, peak 7.8 GB)

Attempt A left one violation, an M3 spacing to VSS at x 136.2, y 51.9 um, at the east gap's
north end. The context memory brings 521 pins into the east gap, and in the later attempts
below (the same floorplan with the scan chains stitched in another order) the global router
sent the frame update's clock net ``clknet_2_1_0_u_frame_update.u_s5.gated_clk`` 250 um
round bank 5 instead of through that end, which put 213 ps of skew between the frame
update's registers (setup -264.4 ps, hold -183.5 ps on the global routes). Lowering the
reserve of M3 and M5 to 0.1 at both north ends did not help (-346.7 ps, -168.6 ps), so it
was dropped. This run therefore moved 2.16 um from the middle gap to the east one. That
cured the clock net (the worst path on the global routes is now a data net into the
context memory, repaired to +10.4 ps), but the middle gap's north end overflowed again.
The two gaps appear to need about 19.5 and 16.5 um, and 34.65 um is left beside the west
gap, so neither floorplan serves both. The router's 18 violations of this run lie at the
pin edges: 13 at bank 7's and the per-space memory's (x 59.6 to 81.2 um, y 35.6 to 43.3 um, M4 shorts to their pins
and to the rails) and 5 on bank 5's pin ``read_data[63]`` at x 146.5 um, y 41.9 to 48.6 um.

The router is now bounded to ten passes rather than five, since a pass takes minutes on
this placement.

Slew
----

The 21 pins over 320 ps sat behind input buffers, not behind one high fanout. The net
behind ``input3781`` has one load:

.. code-block:: text

   input3781 HB3xp67_ASAP7_75t_R 135.97 153.09
   Y -> net3781 pins 2
      init_cwnd\[8\]_reg  SDFHx1_ASAP7_75t_L  132.84  81.00

``buffer_ports`` picked the delay cell ``HB3xp67``, which the flow frees for hold repair, as
its buffer (``RSZ-0027 Inserted 296 HB3xp67_ASAP7_75t_R input buffers``, and 131 at the
outputs), and the cfg registers stand up to 74 um from their pins. The port buffers are now
``BUFx4_ASAP7_75t_R`` (level setting ``port_buffer_cell``): placement's repair then found 9
slew violations where it had found 83. The rest of the 21 were five repair buffers and
gates on long nets, 10 to 71 ps over the limit once extracted although repair on the global
routes had passed them, so that repair now keeps 15% under the limit. No max_fanout was
set, since no pin was over for fanout. On the final layout one pin is over at SS, ``place1911/Y`` at 324.3 ps (-4.3
ps), where ``engine-route-4`` had 21. Attempt A had four, the worst a scan hop from
``u_frame_update.s5_context[179]_reg`` at 591 ps, a hop of about 41 um out of the middle
gap.

Port registers' clock
---------------------

The own check's 71.9 ps was the check's fault. ``check_final`` extracted the wires with
``extract_parasitics`` and timed without reading them back, so the timer saw no wire
capacitance on any net:

.. code-block:: text

   Net clknet_0_core_clk_regs   SPEF: Wire capacitance: 8.51   check_final: Wire capacitance: 0.00

It now writes the extraction to a SPEF and reads it. The top's final check takes the same
path, so the figures of the ``top_port_skew`` row came from unannotated wires as well; the
top was not checked again. On ``engine-route-4``'s final layout the port registers then
arrive at 347.1 to 383.9 ps at SS (36.8 ps), 258.7 to 287.4 ps at TT
and 210.6 to 235.2 ps at FF.

On the new tree the check found a real miss. The first and last flip-flop of each scan
chain sit on the scan ports, so they are port registers, but the chains were stitched after
the balance step, and the walk's cut points fell on flight-map and frame-update flip-flops
behind clock gates: attempt A's port registers spread 326.9 to 408.0 ps at SS (81.1 ps),
with the two chain ends of ``u_frame_update.u_s7`` at 327 ps and two flight-map chain starts
at 404 and 408 ps. The chains are now stitched before the balance step, and each chain
begins and ends on a flip-flop of the ungated tree. After the tree the port registers then
lay at 348.7 to 374.9 ps (placement estimate). A balance target set 25 ps below the latest
register instead (123 delay cells) was tried first and dropped: it was the first run whose
global routes sent the clock net above round bank 5.

``make check-final-engine``'s check on this run, extracted, one corner a session:

.. code-block:: text

   check_final: clock/core_clk ok: 441 port registers, insertion 346.6 to 375.0 ps (mean 359.1), skew 28.4 ps against 60.0
   check_final: clock/core_clk ok: 441 port registers, insertion 258.0 to 280.8 ps (mean 267.2), skew 22.7 ps against 60.0
   check_final: clock/core_clk ok: 441 port registers, insertion 208.0 to 229.7 ps (mean 216.9), skew 21.7 ps against 60.0

These are SS, TT and FF. The means are the engine's insertion delay for the top's clock
plan.

Hold
----

The hold margin of the repairs stays 15 ps. At 20 ps, 6,960 endpoints (most of them scan
shift hops) fell under it after the tree against 2,344 at 15, repair added 6,042 cells and
setup fell to -37.4 ps. Attempt A, at 15 ps, ended at -5.7 ps at FF in a session of its own
(``cfg_max_datagram[4]`` into ``max_datagram[4]_reg``): the input's path is a port buffer and
a wire, and the capture register's clock came 31 ps after the input delay's reference
register. A functional margin of 30 ps on the global routes was tried and stopped, since
7,257 endpoints fell under it. The inputs are now repaired for one more round on the global
routes against an arrival 15 ps early (``input_hold_margin`` in the constraints, which
sign-off leaves at 0); 81 endpoints took part. On the final layout, timed at FF in a
session of its own with the extracted wires, functional hold ends at +2.4 ps (11 endpoints
under 6 ps, all ``u_frame_update.s6`` registers) and shift hold at +9.7 ps. The final stage's own report,
with both corners in one session, reads +1.6 ps. So the block does not keep the 4 to 6 ps
that flat timing takes off inside it.

Views
-----

``flow/stages/views.tcl`` sets ``sdc_without_drivers``, under which the constraints leave
out ``set_driving_cell`` for every input, the clock port included, and reads one corner
(``read_views 0 $corner``). Make runs each corner in its own session, and this run did the
same: ``CORNER=ss``, ``ff`` and ``tt`` each in its own ``openroad`` session from
``6_final.odb`` and its SPEF, with the abstract from the slow session. The slow view gives a
rise ``max_clock_tree_path`` of 389.9 ps, the fast one 252.8 ps.

Results
-------

``signoff run signoff/lre_engine.toml -j 4 --out build/signoff/lre_engine`` on this run's
final layout (27 min):

.. code-block:: text

   OPEN  lvs          6 of 7 items passed     fail shorts: 3 shorts
   OPEN  electrical   9 of 13 items passed    fail slew/func/SS: 1 pins over; worst place1911/Y 0.3243 ns
                                              fail slew/func/FF: 14 pins over; worst _45206_/B 0.3247 ns
   FAIL  clocks       8 of 10 items passed    fail slew/func/TT: 89.54 ps (at most 60), frame_context[68]_reg/CLK
   OPEN  routing      4 of 9 items passed     Short/M4 12, Lef58EolKeepOut/M4 3, Metal_Spacing/M4 2, M2 1
   FAIL  drc          3 of 4 items passed     fail pending/*: nothing fails under the pending row lre_engine:drc
   SIGNOFF FAIL lre_engine (not signed off): 25 passed; failed: drc, clocks; open: routing, lvs, electrical

DRC now passes (the deck ran on 55 of the die's 272 windows), so its pending row is removed,
as is the own check's port-skew row. The clock slew at one register is new: it hangs on the
branch net ``clknet_1_0__leaf_u_compare_row.u_frame.gated_clk``, which runs from x 126 um,
y 50 um into both the middle and the east gap, and it now stands in the pending list. A run of
the five checks alone with the new rows (``--only clocks,drc,routing,lvs,electrical``) read
OPEN for routing, lvs, clocks and electrical and PASS for drc, so the full run would now
read SIGNOFF OPEN; the full run was not repeated. The other 25 checks
pass, among them slack (setup +19.1 ps at SS, hold +2.4 ps at FF), equiv, bench, gatesim,
coverage, mutants, crossings, ir (0.608%) and power (41.18 mW). Sign-off's own port skew is
19.0 ps and its clock latency 365.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-route-4``
     - This run
   * - Global route overflow after repair
     - 176 gcells
     - 153 gcells (170)
   * - Detailed router violations
     - 161 after 5 passes
     - 18 after 9 passes
   * - Sign-off routing markers
     - 131
     - 18
   * - DRC markers (judged)
     - 6
     - 0
   * - LVS shorts
     - 20
     - 3
   * - Pins over the 320 ps slew limit
     - 21 at SS, 2 at FF
     - 1 at SS, 14 at FF
   * - Clock pins over 60 ps at TT
     - 0
     - 1 (89.5 ps)
   * - Port registers at SS (own check, extracted)
     - 347.1 to 383.9 ps, 36.8 ps (the check read 71.9)
     - 346.6 to 375.0 ps, 28.4 ps
   * - Setup WNS at SS (sign-off)
     - +17.2 ps
     - +19.1 ps
   * - Hold WNS at FF (sign-off)
     - +8.6 ps
     - +2.4 ps
   * - Cells
     - 42,117
     - 42,402

Own checks on the final layout: ``make check-final-engine`` passes as above (SLVT 0 of
42,402 cells, starting utilization 0.544), and the engine scan shift passes:

.. code-block:: text

   chain 0: 1848 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 1: 1848 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 2: 1847 flops, inverting, 0 mismatches in 202 compared bits, pass
   chain 3: 1847 flops, inverting, 0 mismatches in 202 compared bits, pass
   SCAN SHIFT PASS

Open after this run: the two south-row gaps, which no split of the width serves both (a
floorplan that moves a memory, not tried), the router's 18 violations and 3 shorts that
follow from them, one clock pin's slew, slew at 15 pins by up to 4.7 ps, and hold of
+2.4 ps, short of the 4 to 6 ps that flat timing takes. Flat timing was not run.
