Engine to GDS, second pass
==========================

The engine from the placed database of the first pass (same RTL, floorplan and placement
settings; ``4_place`` rebuilt with identical content) through the clock tree, scan
stitching on the built tree, repair, global and detailed routing, fill and GDS. SS for setup
and FF for hold, as in ``engine-route-1.rst``.

Scan stitching on the tree
--------------------------

Cause, from a scratch session on the first pass's placement with the tree built and no hold
repair (``si_hold``): of the 7,386 shift hops from one scan flop's QN to the next SI, the
location order had put 5,206 (70%) across two leaves of the tree. Hold slack at FF on the SI
pins, with ``scan_en`` and ``test_mode`` free:

.. list-table::
   :header-rows: 1

   * - Hops
     - Count
     - Worst
     - Median
     - Under 15 ps (the hold margin)
   * - within one leaf
     - 2,180
     - +14.3 ps
     - +18.5 ps
     - 33
   * - across leaves
     - 5,206
     - -42.8 ps
     - +5.5 ps
     - 4,666

Fix: the chains are now stitched in the clock stage, after the tree is built and before
repair, leaf by leaf (``scan_order_by_leaf`` in ``flow/lib/stitch.tcl``): the next leaf is
the one with the flop nearest the last one placed in the chain, and within a leaf the order
is by nearest neighbour. The separate scan stage is gone. Chains: 1,848, 1,848, 1,847 and
1,847 flops, all ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
     - Utilization
   * - clock tree built, chains stitched (``5_cts_built``)
     - -37.3 / -254
     - -72.9 / -28,701
     - 38,863
     - 55.3%
   * - after setup and hold repair (``5_cts``)
     - -57.0 / -487
     - +14.8 / 0
     - 41,368
     - 56.4%
   * - global route, before repair (``5_grt``)
     - -113.3 / -9,800
     - -44.3 / -270
     - 41,368
     - 56.4%
   * - after repair on the global routes (``5_grt_repaired``)
     - -67.2 / -5,280
     - +15.0 / 0
     - 41,719
     - 56.5%

Hold repair inserted 60 buffers after the tree (the repairer's own count; 2,515 endpoints
were under the margin before it) and 318 after global routing, against 6,850 delay cells in
the first pass; the engine has 4,029 cells fewer after global routing (41,719 against
45,748). Setup at global route is 10 ps worse than in the first pass, and TNS ten times
worse; the worst paths are the same groups as before (``now_q`` into the frame update's
delayed copy, clock-gate enables of the range buffer).

Detailed routing
----------------

``detailed_route`` on 13 threads from ``5_grt.odb``, M2 to M5, bounded to three passes
(``droute_end_iter 2``). The first pass ran beside a second copy of itself for 26 minutes
(a make of the top that rebuilt the engine's stages too; that copy was stopped).

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Elapsed
   * - first (iteration 0)
     - 22,647
     - 31 min 41 s
   * - second
     - 6,506
     - 47 min 10 s
   * - third
     - 5,710: eolKeepOut 2,093, metal spacing 1,639, shorts 1,036, end of line 412, recheck
       290, cut spacing 240; M2 2,625, M3 1,701, M4 1,006
     - 44 min 38 s

In all 2 h 3 min and 24.0 GB at peak. The delay cells were not what held the router back:
with 4,029 cells fewer the first pass left as many violations as before (22,647 against
20,199), on the same layers. The markers stay on M2 and M3 in the dense logic between the
memories, where placement put 70% to 90% of each 10 um bin under cells (a scratch count on
the first pass's ``5_grt.odb``) although the logic area is 39% of the free core.

Final layout (``6_final``)
--------------------------

Fill, supplies, and extraction with the kit's ``rcx_patterns.rules``; timing on the extracted
parasitics in the flow:

.. code-block:: text

   stage 6_final
   setup_wns_ss_ps -28.5
   setup_tns_ss_ps -841.3
   hold_wns_ff_ps 6.5
   hold_tns_ff_ps 0.0
   cells 110393        (fill and decap cells included)

GDS through the kit's stream script, and the views (LEF abstract and Liberty at SS, FF and
TT, one corner a session) from ``6_final.odb``. ``doc/images/lre_engine_final.png`` is the
GDS as KLayout draws it: the ten memories at the west and east edges and along the south,
the logic between them, and the M5 and M6 grid.

Own checks on the final layout
------------------------------

- ``make check-final-engine``: SLVT 0 of 41,709 cells; starting utilization 0.544; port
  registers FAILED:

  .. code-block:: text

     check_final: clock/core_clk FAILED: 443 port registers, insertion 169.1 to 251.4 ps (mean 238.6), skew 82.3 ps against 60.0

- Scan shift of ``6_final.v`` (``scripts/scan_shift/run.sh engine``): 2,048 shift cycles,
  chains 0 to 3 of 1,848, 1,848, 1,847 and 1,847 flops, no mismatch, ``SCAN SHIFT PASS``.

Sign-off run
------------

``signoff run signoff/lre_engine.toml -j 8`` on this layout (27 min):

.. code-block:: text

   SIGNOFF FAIL lre_engine (not signed off): 22 passed; failed: structure, routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure (the tool's own words, shortened)
   * - routing
     - 23 rule groups from the router's 5,710 markers, such as ``Lef58EolKeepOut/M2`` 1,186
   * - drc
     - M4.AUX.3 110, M4.S.1 78, M4.S.2 146, M5.S.2 28, V3.S.1 1, V3.S.2 2, V4.S.1-2-3
   * - lvs
     - 190 shorts, VDD to VSS among them
   * - slack
     - setup/func/SS -0.02847 ns, ``u_frame_update.s7_delay[28]_reg/QN`` to
       ``u_event_queue.entries[112]_reg/D``, 68 of 15,757 endpoints, 0.8413 ns in all
   * - electrical
     - port_buffers: evt_ready, range_valid, scan_in[3], sent_valid meet logic unbuffered
   * - structure
     - unread_input: 52 inputs (sent_data[30] to [34] and 47 more)
   * - record
     - no row yet in runs/signoff.csv; a second run with ``--record`` on the same layout
       (``-j 6``, 40 min beside a CI rehearsal) gave the same verdict on the other checks and
       wrote the 14 figures to ``runs/signoff.csv``

Passed, among others: gatesim (24 of 24 on the synthesized and final netlists), equiv,
rtl, bench, coverage, mutants, crossings, clocks, corners, parasitics, ir (VDD 0.514%, VSS
0.479% against 1%), power (41.09 mW at TT on ``+test=workload``), grid, placement, size.
Hold at SS 29.4 ps; the flow's own hold at FF on the extracted layout is +6.5 ps.
