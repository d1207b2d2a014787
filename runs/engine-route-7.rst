Engine to GDS, seventh pass
===========================

The engine on the RTL and synthesis of ``engine-route-6`` (40,833 cells, 7,670
flip-flops), in the same pinned outline, with the south row's gaps rebalanced and the rows
cut back round the context memory's pin edge. Every stage from the floorplan on ran again,
on 6 threads beside the top's job. SS for setup and FF for hold.

The east gap
------------

``engine-route-6`` left 27 router violations, 20 of them at the context memory's north-east
corner, and 3 LVS shorts. The global router had already put wires there. Its congestion
report after repair lists 101 gcells, 89 of them at the east gap's north end, and 53 of
those lie inside the memory, where the capacity is zero:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_00057_
     comment: capacity:0 usage:1 overflow:1
     bbox = (127.1100, 43.8900) - (127.6800, 44.4600) on Layer -

``_00057_`` runs from ``u_frame_update.s5_context`` in the east gap to ``_43762_`` above
the memory, and the detailed router followed its guide into the memory's M4 supply pins.
The corner itself was not the cause. The vertical gcells at the gap's north end (y 42 to 49 um)
were all one over their capacity of 19 to 20 across the whole width of the gap, from x 129.4
to 139.7 um. Every wire that leaves the east gap leaves it there, since the context memory
closes its west side and bank 5 its east side, and the corner is where the wires to the
update logic above the memory turn west. On the layout of ``engine-route-6``, 518 nets join
a cell or pin in the gap to one north of it, against about 590 vertical tracks (16.86 um,
29 gcells of 20 tracks after the global router's reserve). The context memory brings 521
pins into the gap and bank 5 has 86 below its north end, while bank 7 and the per-space
memory bring 278 into the middle gap, which was the wider of the two.

A trial on the tree-stage database of ``engine-route-6`` lowered the reserve on M3 and M5
inside the two gaps with ``set_global_routing_region_adjustment``. The global router then
reported 4,366 overflowing gcells, 3,730 of them over macros, so region adjustments were
dropped.

Fix
---

The floorplan takes 0.87 um from the west gap, which held almost no cells, and 0.87 um from
the middle gap, and gives both to the east gap: 10.06, 16.54 and 18.59 um, in the same
order of memories. The rows now end 2.16 um from the context memory's pin edge (the taps'
halo was 1.08 um), and above the memory they keep 2.16 um clear of its top for the 5.4 um
nearest its pin corner:

.. code-block:: text

   floorplan: logic gaps between facing memories 10.06, 16.54 and 18.59 um
   floorplan: 182 rows cut clear of the context memory's pin edge and corner

The floorplan check passes (10 memories facing in, 489 pins on the north edge, starting
utilization 55.5%). After placement 479 nets cross the gap's north end (495 on the
placement of ``engine-route-6``).

The 8 slew pins of ``engine-route-6`` were the loads of ``net8582``, which a repair buffer
drove 84 um down the east gap. Repair on the global routes now works to 25% under the
320 ps limit (15% before). A bound on wire length would have split 1,041 nets over 60 um
on ``engine-route-6``, among them the ring banks' outputs, which pass, so the margin was
preferred. The first repair on
the global routes found 51 slew violations and put 92 buffers on 48 nets (46, 81 and 44 on
``engine-route-6``).

Results
-------

The global route of the tree stage's database ends without congestion, in under four
minutes. On the tree stage's database of ``engine-route-6`` the same step, in a trial on 3
threads, took ten minutes with its extra iterations and overflowed on 64 gcells. After repair and
the second incremental route one gcell overflows by one, inside the memory's top edge at
x 127.1 um, y 48.5 um (``net7896``, a repair buffer's net from the east gap to ``_44039_``
above the memory). The whole route stage took 15 minutes (38 before).

.. code-block:: text

   stage 5_grt            setup_wns_ss_ps -68.9   hold_wns_ff_ps -20.6
   stage 5_grt_repaired   setup_wns_ss_ps 10.2    hold_wns_ff_ps 15.0
   stage 6_final          setup_wns_ss_ps 14.2    hold_wns_ff_ps 3.8

The detailed router finished in five passes and 11.5 minutes (12,120, 1,766, 988, 46, 0
violations). The tree stage ended at -31.7 ps of setup (-5.9 ps on ``engine-route-6``),
which the repair on the global routes recovered. The final layout has 44,793 cells.

Own checks on the final layout:

.. code-block:: text

   check_final: slvt ok: 0 of 44793 cells SLVT, 0.0% against the specification's 35%
   check_final: clock/core_clk ok: 441 port registers, insertion 384.6 to 415.8 ps (mean 395.7), skew 31.2 ps against 60.0
   check_final: utilization FAILED: starting 0.555 against the specification's 0.54 +- 0.01
   SCAN SHIFT PASS

The utilization check fails as on ``engine-route-6``, since the outline is pinned and the
netlist is unchanged. The scan shift passes on all four chains. The views stage wrote the
port registers' clock arrival at SS as 347.5 to 376.5 ps (mean 357.7), at TT 262.4 to
291.3 ps (mean 273.1) and at FF 214.5 to 242.3 ps (mean 225.0).

Sign-off
--------

The first run, ``signoff run signoff/lre_engine.toml --out build/signoff_engine7 -j 6
--record``, passed every check but failed three of them on their pending rows alone:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed     fail pending/shorts: nothing fails under the pending row lre_engine:lvs:shorts: remove the row
   FAIL  electrical   13 of 14 items passed   fail pending/slew/*: nothing fails under the pending row lre_engine:electrical:slew/*: remove the row
   FAIL  routing      6 of 7 items passed     fail pending/*: nothing fails under the pending row lre_engine:routing: remove the row

With the rows ``lre_engine:routing``, ``lre_engine:lvs:shorts`` and
``lre_engine:electrical:slew/*`` removed, the same command gives:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed     the deck ran on 55 of the die's 272 windows
   SIGNOFF PASS lre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup is +0.7 ps at SS and hold +6.4 ps at FF (+32.9 ps at SS) in the functional mode, and
the shift mode's hold is +6.4 ps at FF. The worst setup path is a port path, ``evt_ready``
through a ``BUFx10`` that drives 78 loads into ``evt_data[120]_reg``, timed against the
port budget from the port registers' mean clock arrival. The flow, whose own mean arrival
is taken from its session, read it at +14.2 ps. The worst slew is 266.4 ps at SS
(``place4024/A``), clock slew 43.1 ps at TT, port skew 17.2 ps and clock latency
398.6 ps. IR drop is 0.360% and power 41.55 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``engine-route-6``
     - This run
   * - South row gaps, west to east
     - 10.93, 17.41, 16.86 um
     - 10.06, 16.54, 18.59 um
   * - Global route overflow, before and after repair
     - 64 gcells (70), 102 (108)
     - 0, 1 (1)
   * - Setup on the global routes after the route stage
     - -15.4 ps
     - +10.2 ps
   * - Route stage, detailed router
     - 38 min, 27.3 min
     - 15 min, 11.5 min
   * - Detailed router violations
     - 27 after 10 passes
     - 0 after 5 passes
   * - Sign-off routing markers
     - 28
     - 0
   * - LVS shorts
     - 3
     - 0
   * - Pins over the 320 ps slew limit
     - 8 at SS (329.6 ps)
     - 0 (worst 266.4 ps at SS)
   * - Clock slew at TT
     - 56.2 ps
     - 43.1 ps
   * - Port skew (sign-off, own check)
     - 24.5 ps, 47.4 ps
     - 17.2 ps, 31.2 ps
   * - Setup WNS at SS (sign-off)
     - +17.7 ps
     - +0.7 ps
   * - Hold WNS at FF (sign-off)
     - +10.6 ps
     - +6.4 ps
   * - IR drop
     - 0.349%
     - 0.360%
   * - Cells, utilization in sign-off
     - 44,829, 58.4%
     - 44,793, 58.4%
   * - Verdict
     - SIGNOFF FAIL (routing, lvs, electrical open)
     - SIGNOFF PASS

Setup margin fell from +17.7 to +0.7 ps, on a port path that the flow reads about 13 ps
better than sign-off does, and hold at FF from +10.6 to +6.4 ps, which still keeps the
4 ps that flat timing needs. Flat timing was not run, and the top has not been laid out
again with this engine's views, so its ``levels`` check still meets ``engine-route-6``.
The DRC deck ran on 55 of 272 windows, as sign-off samples them. The ECO level was not run
on this layout.
