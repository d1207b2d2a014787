Engine to GDS, third pass
=========================

The engine on the RTL and floorplan of ``engine-route-2``, placed again and taken to GDS
with three flow changes (commit e951516): placement padding for the router, input buffers,
and a balance of the port registers' clock. SS for setup and FF for hold.

Placement spread for the router
-------------------------------

Cause, from ``engine-route-2``: the detailed router took 40 to 55 minutes a pass and left
5,710 violations after three passes, mostly on M2 and M3 in the logic between the memories.
Cells were placed edge to edge, the global router's reserve was 0.1 on every layer, and so
its guides packed the dense logic that the detailed router then could not clear.

Fix: one site of padding on each side of every cell, in global placement (``-pad_left``,
``-pad_right``) and in every legalization; routability-driven placement in the second,
timing-driven pass; reserves of 0.3 on M2 and M3 and 0.2 on M4 and M5. A first try set the
padding for the detailed placer alone, which left the densest bins as they were. Scratch
counts on ``4_place.odb`` (cell area in each 10 um bin) and a five-pass global route of it:

.. list-table::
   :header-rows: 1

   * - Placement
     - Densest bin
     - 90th percentile bin
     - Global route overflow (5 passes)
   * - ``engine-route-2``
     - 62%
     - 58%
     - 914
   * - this run
     - 54%
     - 49%
     - 279

Placement: +0.1 ps setup (ideal clocks), hold -12.0 ps, 38,527 cells, utilization 54.7%.
``buffer_ports -inputs`` gave every input a buffer (``signoff`` had found four inputs meeting
logic directly).

Port registers' clock
---------------------

After the tree, ``balance_port_registers`` (``flow/lib/balance.tcl``) timed the 436 port
registers at 319.5 to 406.7 ps and set a target of 389.2 ps, 15 ps below their 95th
percentile. It put 12 chains of 35 BUFx2 in all ahead of the early leaves: all of them on
the first entries of the range buffer and of the sent port, whose gated leaves the tree
builder had clocked ahead of the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - tree built, chains stitched (``5_cts_built``)
     - -55.3 / -1,423
     - -67.6 / -18,485
     - 39,444
   * - after repair (``5_cts``)
     - +10.9 / 0
     - +14.8 / 0 (42 hold buffers)
     - 41,615
   * - global route (``5_grt``)
     - -133.1 / -8,058
     - -49.7
     - 41,615
   * - after repair on the global routes (``5_grt_repaired``)
     - -136.6 / -4,912
     - -2.1
     - 41,891

``engine-route-2`` had -57.0 ps after its tree and 378 hold buffers in all; this run has 44.
The worst path at global route is launched late and captured early:
``u_frame_update.s5_context[29]_reg`` (clock at 439.2 ps) drives 44 fF at 585 ps of slew into
``place3366`` (388.6 ps), to ``u_frame_update.s6[238]_reg`` (clock at 300.8 ps).

Detailed routing
----------------

``detailed_route`` on 10 threads, bounded to five passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``engine-route-2``
     - This run
   * - 0
     - 22,647
     - 14,949 (31.6 min)
   * - 1
     - 6,506
     - 2,673
   * - 2
     - 5,710
     - 2,030
   * - 3
     -
     - 318
   * - 4
     -
     - 185

The five passes took 2 h 55 min (peak 20.1 GB); each pass after the first took 25 to 46
minutes. The 185 markers left: metal spacing 71, shorts 57, end-of-line keep-out 41, cut
spacing 7, end-of-line spacing 6, rechecks 3; on M2 86, M4 67, M3 21, the rest on vias, M5 and
M1.

Final layout
------------

Fill, extraction and the outputs (``6_final``): setup -52.3 ps at SS (TNS -532 ps), hold
+5.7 ps at FF, 41,881 cells. The worst path is still the one of global routing, from
``u_frame_update.s5_context[29]_reg``. No timing repair runs on the routed database: a repair
stage was tried on the final layout of ``engine-route-2`` in a scratch folder, where
``repair_timing`` resized 5 cells and the incremental detailed route of 1,845 changed nets
took 19 GB on three threads for over 25 minutes, and it was stopped; it is not part of the
flow.

The first scan shift of ``6_final.v`` failed to compile: ``insert_buffer`` had given a delay
buffer and its output net the same name (``port_delay_2_34490``). The balance step now names
the nets ``port_clock_*``; the 35 nets of this run were renamed so in ``5_route.odb`` by a
scratch script, and the final stage, GDS and views were run again from it.

Own checks on the final layout:

.. code-block:: text

   chain 0: 1848 flops, not inverting, 0 mismatches in 201 compared bits, pass
   chain 3: 1847 flops, inverting, 0 mismatches in 202 compared bits, pass
   SCAN SHIFT PASS
   check_final: slvt ok: 0 of 41881 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/core_clk FAILED: 442 port registers, insertion 199.0 to 270.9 ps (mean 253.5), skew 71.9 ps against 60.0
   check_final: utilization ok: starting 0.544 against the specification's 0.54 +- 0.01

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-route-2``
     - This run
   * - Setup WNS / TNS at SS, final (ps)
     - -28.5 / -841
     - -52.3 / -532
   * - Hold WNS at FF, final (ps)
     - +6.5
     - +5.7
   * - Detailed routing violations
     - 5,710 after 3 passes
     - 185 after 5 passes
   * - Hold buffers
     - 378
     - 44
   * - Port register spread (ps)
     - 82.3
     - 71.9

Sign-off
--------

``signoff run signoff/lre_engine.toml -j 8 --record`` on the final layout (figures in
``runs/signoff.csv``): SIGNOFF FAIL, 22 checks pass, among them gatesim (24 of 24), equiv,
bench, coverage, mutants, crossings, clocks, corners, ir and power (41.15 mW at TT on the
workload run), ir at VDD 0.583% and VSS 0.556% against 1%.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed      fail shorts: 18 shorts
   OPEN  routing      4 of 19 items passed     97 markers, most at x 77 to 106 um, y 119 to 128 um
   OPEN  drc          3 of 6 items passed      M4.AUX.3 4, M4.S.1 6, M4.S.2 2
   OPEN  slack        35 of 36 items passed    setup/func/SS -0.052299 ns, 19 of 15757 endpoints
   FAIL  electrical   7 of 14 items passed     slew/func/SS: 12 pins over; worst place3366/A 0.731 ns
   FAIL  structure    7 of 8 items passed      pending/unread_input: nothing fails under the pending row

The port buffers and the unread inputs now pass, so their pending rows are removed; slew is a
new miss, on the net of the worst setup path. In ``engine-route-2`` LVS found 190 shorts and
the router had left 5,710 markers.
