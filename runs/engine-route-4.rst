Engine to GDS, fourth pass
==========================

The engine rebuilt from a clean build folder on the flow of commit 66834ac: the flow of
``engine-route-3`` with one change, a buffer at every output pin (``buffer_outputs``,
``flow/lre_engine/setup.tcl``), since the engine's ``sent_ready`` had left it with 557.6 ps of
slew into the top's wire (``top-place-8.rst``). RTL as ``engine-route-3``; synthesis 38,444
cells, 7,390 flip-flops. SS for setup, FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - placement (``4_place``)
     - +0.1 / 0
     - -12.0 / -577
     - 38,658
   * - tree built, chains stitched (``5_cts_built``)
     - -55.6 / -1,434
     - -67.6 / -18,467
     -
   * - after repair (``5_cts``)
     - +10.9 / 0
     - +14.8 / 0
     -
   * - global route (``5_grt``)
     - -119.5 / -6,871
     - -47.0 / -320
     -
   * - after repair on the global routes (``5_grt_repaired``)
     - +10.1 / 0
     - +14.1 / 0
     - 42,127
   * - final layout, extracted (``6_final``)
     - +17.2 / 0
     - +4.2 / 0
     - 42,117 placed (``signoff``)

The port balance step found the port registers at 319.5 to 406.7 ps after the tree and put
12 chains of 35 delay cells in all, as in ``engine-route-3``: placement and the tree are the
same as that run's up to the output buffers. The repair on the global routes ended at +10.1 ps
here against -136.6 ps there.

The output buffers were added in ``place`` (``buffer_ports -outputs``); the repair on the
global routes (``RSZ-0038``) put 81 buffers on 46 nets.

Detailed routing
----------------

``detailed_route`` on 10 threads, bounded to five passes, alone on the machine:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``engine-route-3``
     - This run
   * - 0
     - 14,949 (31.6 min)
     - 15,132 (11.4 min)
   * - 1
     - 2,673
     - 2,804 (16.0 min)
   * - 2
     - 2,030
     - 2,113 (13.1 min)
   * - 3
     - 318
     - 357 (11.7 min)
   * - 4
     - 185
     - 161 (8.1 min)

The five passes took 1 h 01 min, peak 20.6 GB. ``engine-route-3`` took 2 h 55 min for the
same work while other runs shared the machine.

Sign-off
--------

``signoff run signoff/lre_engine.toml -j 6 --record`` (figures in ``runs/signoff.csv``):
SIGNOFF FAIL, 22 checks pass, among them equiv, bench (15 of 15), coverage (lines 100%,
branches 99.0%), mutants (93.3%, control 100%), crossings, clocks, corners, power (41.15 mW at
TT on the workload) and ir (VDD 0.583%, VSS 0.556%, against 1%). Setup +17.2 ps at SS, hold
+8.6 ps.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed      fail shorts: 20 shorts
   OPEN  electrical   7 of 13 items passed     fail slew/func/SS: 21 pins over; worst init_cwnd[8]_reg/D 0.407 ns
   FAIL  slack        36 of 37 items passed    pending/setup/func/SS: nothing fails under the pending row
   OPEN  routing      4 of 22 items passed     131 markers
   FAIL  gatesim      0 of 24 items passed     %Fatal: lre_skid_buffer.sv:97 ... the ready's copy of the buffer flags differs
   OPEN  drc          3 of 5 items passed      M4.AUX.3 4, M4.S.1 2

Setup now passes, so its pending row is removed. The router's 131 markers: 48 at x 80 to
120 um, y 120 to 140 um among the flight map's gated clock nets, as before, and 40 at x 60 to
80 um, y 40 to 60 um by the pins of ``u_ring`` bank 7 and ``u_space_memory``.

Gate-level simulation failed on every run, in the top's RTL, not in the engine's netlist:
the simulation check of the skid buffer's two flag copies (design review row 22) fired before
the first reset, in the runs that power the registers up as ones, since the synchronized
reset then starts high with the flags unequal. The check now waits for the first reset
(``rtl/lre_skid_buffer.sv``); the gate simulation was run again alone (``--only gatesim``):
24 of 24 pass, on the synthesized and the final netlist.

Repair on the routed database, tried
------------------------------------

A repair stage on ``5_route.odb`` (extracted wires, ``repair_design``, setup and hold repair,
unchanged cells locked around legalization, wires of changed nets destroyed, incremental
global route, then ``detailed_route``) found 13 slew violations, resized 8 cells and added 17
buffers and 27 hold buffers, but counted 1,142 cells as added or resized and destroyed the
wires of 2,233 nets; its detailed route then reported 706,117 violations at 30% of its first
pass and was stopped. The stage is not in the flow. Slew stays open (21 pins).

Own checks on the final layout
------------------------------

.. code-block:: text

   chain 0: 1848 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 1: 1848 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 2: 1847 flops, inverting, 0 mismatches in 202 compared bits, pass
   chain 3: 1847 flops, inverting, 0 mismatches in 202 compared bits, pass
   SCAN SHIFT PASS
   check_final: slvt ok: 0 of 42117 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/core_clk FAILED: 442 port registers, insertion 199.0 to 270.9 ps (mean 253.5), skew 71.9 ps against 60.0
   check_final: utilization ok: starting 0.544 against the specification's 0.54 +- 0.01
