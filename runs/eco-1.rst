Kit update ECO, first pass
==========================

The kit update bans the SLVT combinational cells of drive 1 or below and adds 12% to the
capacitance of M2 to M5. These runs took it by ECO on the pre-closure databases: the engine
of engine-route-4 and the top of top-route-5, copied into the ECO's build folder. The
closure of both levels goes on, so the figures here are those of these two databases and not
of the frozen design. Every OpenROAD session ran on 4 threads. Setup is at SS and hold at FF.

The build folder holds copies of the frozen databases, older than the checkout's sources, so
make was told to take them as they are::

   make -o build/lre_engine/6_final.odb -o build/lre_engine/6_final.def ... eco-engine

Kit update views
----------------

``make kit-eco`` found 211 SLVT cells in the kit's Liberty, 42 of them sequential and 76
combinational above drive 1, and listed the other 93 as banned. ``make check-kit-eco``:

.. code-block:: text

   check_kit_eco: list ok: 93 cells listed, 93 expected from the LEF, missing {}, extra {}
   check_kit_eco: setRC.tcl ok: capacitance M2 x1.12000, M3 x1.12000, M4 x1.12000, M5 x1.12000, signal x1.12000, against x1.12; 0 other values or lines differ from the kit's
   check_kit_eco: rcx_patterns.rules ok: 1807 capacitance values on M2,M3,M4,M5 scaled by 1.11999 to 1.12000, against 1.12; 0 other values changed
   CHECK KIT ECO PASS

On its bad input (``make check-kit-eco-bad-input``: ``INVxp33_ASAP7_75t_SL`` left off the
list, M4's tables as the kit has them) it reads ``list FAILED ... missing
{INVxp33_ASAP7_75t_SL}`` and ``rcx_patterns.rules FAILED ... scaled by 1.00000 to 1.12000``.
``make check-banned-bad-input`` sees the banned cell check fail on the engine's netlist with
one ``INVx1_ASAP7_75t_R`` moved to its SLVT twin (``1 banned of 44989 instances``) and on an
empty list.

Engine: eco-engine-1, stopped
-----------------------------

The first ECO stage extracted the frozen layout at the new RC in its own session and then
wrote that database for the router. The detailed route counted 685,952 violations a third
into its first pass and 1,109,316 at 60%, at 19.3 GB, and was stopped. A second attempt
without the frozen route's violation nets counted 700,590 at the same point. Extraction
drops the router's patches from the wires that it reads, as the final stage already notes,
so every kept net had lost them. The extraction now runs in a start stage of its own
(``flow/stages/eco_start.tcl``) that writes only the SPEF, and the ECO stage reads that SPEF.
With that change the same point of the first pass counted 1,404 violations.

Engine: eco-engine-2
--------------------

Flow of commit d5a427b. The start stage took 2 min, the ECO stage 2 min, the detailed route
1 h 53 min in two attempts, GDS and the three views 3 min.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Slew violations
     - Router violations
   * - frozen, kit RC (engine-route-4, flow's report)
     - +17.2 / 0
     - +4.2
     - 21 pins in sign-off
     - 161
   * - frozen, new RC (``eco_start``)
     - -19.2 / -290.2
     - +6.6
     - 40
     -
   * - after repair, changed nets estimated (``eco_repaired``)
     - +10.2 / 0
     - +6.6
     - 8
     -
   * - ECO final layout, extracted at the new RC (``6_final``)
     - +10.8 / 0
     - +7.3
     - 5
     - 461
   * - ECO sign-off
     - +10.8
     - +6.0
     - 5 pins at SS
     - 138 markers (131 on engine-route-4)

The database held no banned cell (``banned_found 0``), since the engine uses LVT and RVT
only. The check stands all the same: the stage reads every instance against the list and
stops if a banned cell has no allowed twin.

``repair_design`` found 26 slew violations and inserted 23 buffers. Setup repair resized 73
cells (54 of them from RVT to LVT), cloned one gate, and reached +6.5 ps after 75 iterations
and +10.2 ps at its end. Hold was above its 6 ps margin, so hold repair added nothing. In all
24 cells were added and 73 resized. One resized buffer, ``place2342`` (BUFx5 to BUFx6f),
found no room in place and was moved 2.7 um; every other start cell stayed, locked. 306 nets
were routed again, the 111 nets of the frozen route's violations among them.

The detailed route of the first attempt stopped in its first pass with DRT-1231 on a pin among
the frozen wires::

   [ERROR DRT-1231] Pin u_flight_map.gen_row\[55\].u_row.q\[21\]_reg/SE does not have access point

``scripts/eco_route.sh`` then routed that pin's net (``net4520``) too. The second attempt ran
five passes: 4,481, 747, 618, 536 and 461 violations, 1 h 38 min, peak 17.4 GB. Of the 461,
232 involve a net that was routed again and 229 only kept nets; 378 involve a clock net, and
241 lie at x 80 to 100 um, y 120 to 140 um among the flight map's gated clock nets, where the
frozen route left its own. Routing the frozen violations' nets again, 29 of them clock nets
of that corner, did not mend them.

Sign-off of eco-engine-2
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lre_engine_eco.toml -j 4 --record --out build/signoff/lre_engine_eco``
(sign-off configuration of commit e6d990b), 26 min:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   FAIL  lvs          6 of 7 items passed
   FAIL  electrical   7 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       8 of 10 items passed
   FAIL  routing      4 of 21 items passed
   FAIL  drc          3 of 6 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF FAIL lre_engine_eco (not signed off): 25 passed; failed: routing, drc, lvs, clocks, electrical; not applicable: antenna, rebuilt, levels, record

The ``[frozen]`` table kept ports, pins, pin order, outline, logic and clock tree with no
change, and placement with the one exception, ``place2342``, whose reason stands in the
configuration (``figures: cells_added=24 cells_removed=0 cells_resized=73 cells_moved=1
nets_rerouted=434``). Setup +10.8 ps, hold +6.0 ps, static drop 0.591% (VDD), power 41.22 mW.
The banned-cell fault failed its check as it must.

The failures, each now a row of ``signoff/pending``:

- routing: 138 markers, 57 shorts;
- drc: M4.AUX.3, M4.S.1 and M4.S.2, 2 each, at x 82 to 93 um, y 122 to 127 um;
- lvs: 30 shorts;
- clocks: clock slew 64.0 ps at TT on ``u_flight_map.gen_row[33].u_row.q[14]_reg/CLK``
  against 60 ps, new at the new RC;
- electrical: 5 pins over 320 ps at SS, worst ``place3045/A`` 434 ps and ``wire6929/A``
  424 ps, the two loads of ``bank_write_data[24]``.
