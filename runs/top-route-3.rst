Top rebuilt on the final engine views, with the RTL proposed for freeze
=====================================================================

The first routed top (``top-route-2.rst``) was built on early engine views and missed
setup by 526.9 ps. This record follows its worst paths to their causes in the clock
roots, the pins, the SDC and the RTL, shows two trial builds on the final engine views
(top-place-17 and top-place-18, with their trees top-cts-6 and top-cts-7), and then the
rebuild of the top from the new RTL to GDS and sign-off (top-place-19, top-cts-8,
top-route-3). Setup is at SS and hold at FF, as in the flow's reports.

Clock roots 400 ps apart after routing
--------------------------------------

On the final layout of top-route-2 the worst path, ``u_ack_port.primary[66]_reg`` to
``u_decoder.u_splitter.end_before[16]_reg``, lost 400 ps to clock skew between two top
register roots of one quadrant:

.. code-block:: text

   clock_tap_nw/Y                  286.7   (launch)
   max_length12129/Y               398.7   repair buffer on the way to the copy's chain
   clock_delay_176/Y               522.1   first of 23 delay cells at x 8 um
   clone_1_clock_registers_nw_1/Y 1180.1
   u_ack_port.primary[66]_reg/CLK 1267.8
   clock_registers_nw_1/Y          779.5   (capture, one period later: 1984.2)

The tree stage had balanced every root to 972 ps on wires estimated from placement.
The copy of the root that the tree builder made stood at x 5.35 um, 175 um from its
tap, and its chain of delay cells had been spread by legalization over y 241 to 281 um
of the full west band, so that its last hops were 40 to 60 um long. Read on the tree
stage's own database after repair, the four copies of roots already arrived 60 to 160
ps after the others.

Fix (``flow/lre_array/roots.tcl``, ``flow/lre_array/rebalance.tcl``): the balance can
now shorten a chain as well as lengthen it, and the route stage balances the roots again
on the global routes, with an incremental route after each round. On top-cts-7 the roots
arrived at 884 to 998 ps on the global routes, and three rounds brought them within 14.5
ps (setup -280.0 to -244.4 ps). A first version ran the balance ahead of
``repair_design``, which then stopped with EST-0104 (inconsistent parasitics); it now
runs after the route stage's repair.

The trunk from the centre to the taps and on to the engines' clock pins was one
unrepeated wire a leg, and brought the pins to 254 to 560 ps, so that every root of the
top's registers was delayed to 955.7 ps. With a repeater every 70 um in the channels and
the clock pin under the centre engine, the pins arrive at 491 to 525 ps on the same
estimate, and the target falls to 898.5 ps (a trial on the placement of top-place-18).

Pins
----

The pin placer put the ACK stream's 86 pins within 8 um (y 255.5 to 263.7 um), the
event stream's 130 within 12 um, and interleaved the eight sent streams over y 232 to
513 um each. The port registers follow their pins, and after the tree the west band
carried 7,700 of a one-pass global route's 14,549 overflow (top-cts-6). Each sent stream
now takes an even share of its engine's row on the west edge, the ACK stream the
north row's lowest part, level with the hub, and the event stream the whole of its
110 um on the east edge (``flow/lre_array/pins.tcl``). After the tree of top-place-18
the one-pass overflow was 8,583, none of it in the west band.

.. list-table:: One-pass global route (``-congestion_iterations 1``)
   :header-rows: 1

   * - Database
     - Overflow
     - West band (x below 50 um)
   * - top-place-17, placed
     - 7,640
     - 104
   * - top-place-18, placed
     - 8,040
     - 0
   * - top-cts-6 (pins as before)
     - 14,549
     - 7,702
   * - top-cts-7 (pins spread)
     - 8,583
     - 0

Most of what remains is horizontal, on M6 over the north edges of ``u_engine6`` and
``u_engine7`` (x 300 to 450 um, y 150 to 200 um), where the counters, the merge and the
event port's spares gather around the south-east tap. The congestion report also shows
gcells with a usage of 200 on the trunk's nets, whose non-default rule names only M6 and
M7. Those entries are the report's: with the rule taken off, or extended to every layer,
the router's own total stayed at 8,753 and 8,617.

Constraints
-----------

The reset ports' bound (``set_max_delay -ignore_clock_latency``) had no ``-to``. With
``test_mode`` at 0 the core synchronizer's test bypass passes nothing on, and the bound
then ended a path of its own at the bypass gate, far from the port (-279.1 ps after the
tree of top-place-16). The bound now names the synchronizers' first stages (+190.5 ps
and +116.3 ps after the tree of top-place-17).

The scan port budgets took chains 35 and 36 for cfg_clk and time_clk, while the stitcher
and the interface specification put them on 34 and 35. Sign-off then read two chain ends
as crossings without a bound. Chains 34 and 35 now get their own clocks' budgets.

RTL
---

Three structural paths of top-route-2 called for RTL changes (design review rows 23 to
25): the core reset's fan-out from one synchronizer across the die (-489 ps after the
tree of top-place-16), the counters' 34-way read into ``s_axi_rdata`` in one core period
(-278.6 ps), and the ACK port at the west pins feeding the decoder's splitter (-526.9
ps). The core reset now passes one kept register per region (``lre_reset_fanout``, 20
registers, all present in the netlist), the counter read is registered on each side,
and a second skid buffer (``u_ack_beat``) registers the ACK beat beside the decoder.
Synthesis: 32,784 cells and 5,944 flip-flops (32,318 and 5,712 before).

Bench 17 of 17, coverage 99.86% of lines and 99.01% of branches, four-state checks pass
at both levels. Mutants: 27 of 30 caught. The third survivor is new: bit 23 of engine 1's
copy of ``now`` stuck at 0 (``lre_timebase.sv``), which needs 2^23 ticks (53.7 ms of
``time_clk``) that no bench run reaches. A bench test that moved ``now`` forward by
writing into the design killed it, but sign-off's design check refuses a bench that
reaches inside the design, so the test was not kept and the mutant stays listed.

Trials on the final engine views
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS / TNS (ps)
     - After the tree and repair, WNS / TNS / hold (ps)
   * - top-place-17 / top-cts-6
     - final engine views, old pins, first roots library
     - -304.1 / -6,960
     - -419.1 / -49,890 / +14.8
   * - top-place-18 / top-cts-7
     - pins spread
     - -356.0 / -84,451
     - -350.2 / -107,686 / +6.7

On top-cts-6 the reset's fan-out still led (-419.1 ps, ``ack_ready_reg``). On top-cts-7
the event port's select stood beside the merge, 400 ps of wire ahead of its output
registers (-350.2 ps, ``u_event_port.spare_valid_reg`` to ``evt_data[35]_reg``). The
placement stage now moves the gate that alone feeds a port register's data input with
the register.

Rebuild on the new RTL
----------------------

top-place-19 is the RTL of the merge commit 4fac1a2 with every change above, placed with
the spread pins; top-cts-8 its tree; top-route-3 its routing, final stage and GDS. The
stages ran one after another from the checkout (``flow/stages/run.tcl``), with the flow of
commit e948fe1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - placed (``4_place``)
     - -417.4 / -4,944
     - +15.2 / 0
     -
   * - tree built (``5_cts_built``)
     - -554.0 / -161,291
     - -281.0 / -57,384
     -
   * - after repair (``5_cts``)
     - -519.3 / -12,966
     - -147.4 / -1,943
     - 47,712
   * - global route (``5_grt``)
     - -414.9 / -16,673
     - -144.4 / -38,275
     -
   * - repair and root balance (``5_grt_balanced``)
     - -248.9 / -3,895
     - -75.0 / -12,213
     -
   * - hold mended (``5_grt_hold``)
     - -248.9 / -3,829
     - -74.4 / -7,667
     - 49,663

After the tree the worst path ran from ``u_engine0``'s event valid to the merge's pointer
over one unrepeated wire of 81 fF (634 ps, 234 ps of slew), which the slew limit did not
flag. The route stage now repeats wires over 200 um and repairs setup on the global
routes again: 453 endpoints, -415.4 to -162.4 ps in 10 minutes. The root balance then
took the useful skew that the merge had enjoyed (its registers were clocked 231 ps after
the engine's pin) and left the merge's grant from ``u_engine5`` as the worst path, at
-248.9 ps: the round robin over eight engines spread across the die is one cycle deep
in the RTL. The hold mend found 716 inputs under its 15 ps margin and put 728 delay cells on those with setup room; the worst misses left are
the sent ports' data inputs (-74.4 ps on ``sent_data[109]``), whose port registers are
clocked later than the mean and have no setup room for a delay cell.

The first global route of top-cts-8 (one pass, scratch session) overflowed by 11,927,
6,102 of it on M6 and 3,733 on M2, most of it over the north edges of ``u_engine6`` and
``u_engine7`` around the south-east tap.

Detailed route and final stage
------------------------------

Five passes on 10 threads, 3 h 04 min, peak 19.1 GB:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Violations
     - 51,516
     - 30,008
     - 29,041
     - 22,007
     - 20,107

The first routed top had 75,039 after its one pass. The final stage's report: setup
-360.0 ps (TNS -30,309 ps), hold -78.4 ps (TNS -3,836 ps), 218,353 cells with fill. The
worst setup paths remain the merge's grant from ``u_engine5``.

Two faults of this session's own output buffers showed only in sign-off. The buffers that
the placement stage put behind the engines' scan outputs took the ports' nets onto new
nets and left the old nets, which kept the ports' names, on the engines' pins. The
netlist writer joined those nets to the ports, and the final netlist looped 32 buffers on
themselves (gate simulation did not build). With the old nets renamed in the final stage
(commit b003e0a), extraction and power then read the buffers' own names,
``output_scan_out[20]`` and so on, as bus bits: 64 nets without parasitics, and power and
IR could not map the parasitics. The buffers and their nets are now named without
brackets (commit ab73dae); the final stage renames any such name on a database placed
before.

Sign-off of the renamed final layout
------------------------------------

The final stage ran again on the same routed database with the committed flow (commit
ab73dae), and ``signoff run signoff/lre_array.toml -j 10 --record`` then judged it in full
(figures in ``runs/signoff.csv``, commit 0481960): SIGNOFF FAIL, 21 checks passed, among
them parasitics and power; ``ir`` failed, and routing, drc, lvs, slack, clocks,
electrical and levels are open as listed in ``signoff/pending``.

.. code-block:: text

   PASS  power        5 of 5 items passed, 635 s
           note: each lre_engine counts with the 41.15 mW of its own run
   FAIL  ir           0 of 2 items passed, 902 s
           fail drop/VDD: 5.6071 % (at most 2), 39.3 mV at u_engine5 (94.176, 88.404)
           fail drop/VSS: 5.0687 % (at most 2), 35.5 mV at u_engine7 (445.824, 88.02)

With the IR drop's row added to ``signoff/pending``, a second full run from a checkout of
commit 0481960 read SIGNOFF OPEN: 21 checks pass; routing, ir, drc, lvs, slack, clocks,
electrical and levels are open.

Power is 340.87 mW on the workload: the 11.70 mW of the earlier run of parasitics, power
and ir alone had no engine in it, because that run left out the ``levels`` check, through
which each engine counts with its own run's power. With the engines' current, the top's
grid drops 5.61% (VDD) and 5.07% (VSS), where the run without them read 1.084% and
1.26%. The worst nodes are the engines' own; the top's cells reach 3.1% (21 mV) in the
channels level with the engines' middles, and 2.3 to 12.6 mV at worst in the other 60 um squares of the die. The
grid's M8 and M9 straps stand 25 um apart.

A trial of the grid on the floorplan (``pdngen`` on ``2_floorplan.odb`` of the top, the
bump feed points of ``scripts/bump_sources.tcl``, each engine at 41.15 mW, VDD solved
with sign-off's layer resistances) reproduced 5.60% as built and read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - as built: M7 every 8.64 um, M8 and M9 every 25 um
     - 5.60%
   * - M8 every 10 um
     - 3.35%
   * - M8 and M9 every 12.5 um
     - 3.65%
   * - M8 every 8 um
     - 3.20%
   * - M8 every 6.4 um
     - 3.05%
   * - M8 every 6.4 um, M9 every 12.5 um
     - 3.01%
   * - M8 every 6.4 um, M7 every 4.32 um
     - 2.11%

M8 and M9 carry no signals, so denser M8 straps cost no routing; the grid now has M8
straps every 6.4 um (commit of this record). Denser M7 straps would take a quarter of
the M7 tracks over the engines, where the vertical buses run, and are not taken yet. No
layout has the new grid yet.

Flat timing
-----------

``make flat-timing`` on this layout (both netlists, each engine copy's SPEF by ``-path``,
both modes at SS and FF) fails, as expected from the open slack:

.. code-block:: text

   flat_timing: func ss setup/core_clk FAILED: worst -361.6 ps, TNS -37614.7 ps
   flat_timing: func ss hold/core_clk FAILED: worst -48.5 ps, TNS -2110.2 ps
   flat_timing: func ff hold/core_clk FAILED: worst -75.0 ps, TNS -3712.1 ps
   flat_timing: func ff hold/time_clk FAILED: worst -8.3 ps, TNS -16.0 ps
   flat_timing: shift ss hold/core_clk FAILED: worst -116.7 ps, TNS -2226.9 ps
   flat_timing: shift ss hold/cfg_clk FAILED: worst -108.5 ps, TNS -108.5 ps
   flat_timing: shift ss hold/time_clk FAILED: worst -69.4 ps, TNS -69.4 ps
   FLAT TIMING FAIL

Setup agrees with sign-off's -360.0 ps. Flat hold shows what the engine's timing model
hides at the top: the range registers of the top into ``u_engine2``'s range buffer miss
by up to 48.5 ps at SS, the timebase's ``limited[0]`` by 75.0 ps at FF. In the shift mode
the three reset ports' paths to their synchronizers' first stages miss hold by 69.4 to
116.7 ps at SS. All the other checks (setup in shift mode, cfg_clk and time_clk setup)
pass.
