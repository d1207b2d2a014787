Top on the repaired engine, rebuilt from synthesis
==================================================

Every level rebuilt from committed files on a machine with an empty build folder, on the
RTL of commit 5678313 and the flow of commit 33be2ff (the commit whose flow reads a hard
placement blockage as hard). SS for setup and FF for hold. Thread counts as the levels pin
them: engine 6, top placement and tree 4, top detailed route 10.

Engine: engine-route-10
-----------------------

``make gds-engine`` from synthesis, then ``signoff run signoff/lre_engine.toml -j 6``. The
flow change of 33be2ff does not touch the engine, whose only blockage is the partial one
over the middle gap, and the run repeats engine-route-9 (``runs/engine-route-8.rst``)
figure for figure:

.. code-block:: text

   stage 5_cts          setup_wns_ss_ps 9.3
   stage 5_grt_repaired setup_wns_ss_ps 20.1     hold_wns_ff_ps 15.0
   droute               Number of violations = 0
   stage 6_final        setup_wns_ss_ps 26.8     hold_wns_ff_ps 5.5
   SIGNOFF PASS lre_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   setup_slack_ns=0.026848 hold_slack_ns=0.009451 synth_cells=40829

Synthesis through GDS took 43 minutes and sign-off 22. The top's views were written from
this layout, each corner in a session of its own (``make gds-engine``).

Top: placement and tree
-----------------------

top-place-42 is ``make build/lre_array/4_place.odb`` on the final engine views. Beside it,
top-place-43 placed the same netlist on views written from the engine's tree-stage
database (``VIEWS_SOURCE=5_cts``), to start before the engine was routed, and was then
taken on to its own tree and route stage on the final views:

.. code-block:: text

   run            4_place          5_cts_built        5_cts              cells after tree
   top-place-42   +1.7 / -31.8     -388.3 / -342.1    -269.0 / -120.6    49,641
   top-place-43   -2.7 / -28.9     -388.3 / -340.1    -269.0 / -118.7    49,593

The placement log now reads ``place: 0 partial blockages removed after global placement``:
the monitor keep-out's two hard blockages stay to the end. The tree stage inserts 3,484
hold buffers (3,471 on top-place-43) and leaves the worst hold at ``sent_valid[3]`` into
``gen_sent_port[3].u_sent_port.in_ready_reg`` (-108.0 ps at FF on placement parasitics,
``top-place-43``). The cause is in the clock, not the data path: the register's clock
arrives at 905 ps, against the 558 ps at which the port's budget is referred. Its root,
``clock_registers_nw_0``, drives 23 registers strewn over x 2 to 110 um and y 282 to
505 um along the die's west and north edges, which k-means grouped together; the group's
centre fell on an engine, the legalizer put the root 140 um away in the column channel
(x 177 um), and the tree from there runs back west through two of repair's long-wire
buffers (``max_length8575`` at x 177 um, ``max_length8574`` at x 12 um: 87 and 107 ps).
The same probe (``scripts/port_clocks.tcl`` on ``5_cts.odb``) puts the core port
registers' clock at 977 to 1,343 ps at SS on top-place-42: each gated port group lies
within 5 ps, but the groups lie from 979 ps (sent port 6) to 1,169 ps (sent port 0), and
the ungated port registers at the west edge reach 1,343 ps.

Trial, not kept: compact clock groups (top-cts-34, top-cts-35, top-grt-35)
---------------------------------------------------------------------------

Each k-means group was split at the median of its longer side until its registers span
at most 60 um (width plus height), and each root stood at the member register nearest the
group's centre. On top-place-42's placement (top-cts-35) the tree stage made 95 roots and
2,411 balance delay cells (549 before), and the port registers' clock at SS came to 1,030
to 1,176 ps: every gated port group within 1,030 to 1,057 ps, eight ungated registers
above 1,086 ps. Hold after the tree was -103.9 ps (3,842 hold buffers), setup -291.8 ps,
51,126 cells. The route stage (top-grt-35) then ended at -409.3 ps setup and +14.6 ps
hold, against -123.1 ps and +4.1 ps without the change: after the roots were balanced
again on the global routes, the worst paths run between registers of neighbouring small
groups (``u_merge.gen_pair[0].u_pair.out_ready_reg`` into ``idle[0]_reg``: launch clock
954 ps, capture 843 ps), through three hold buffers that the tree stage had put on them
(510 ps). The change is not in the flow. What it shows: the port skew comes from the
grouping and root placement, and a fix has to keep the balance of neighbouring groups, or
group the port registers alone. top-cts-34 ran the same change on top-place-43's
placement (-159.1 ps and -103.8 ps after the tree); its route stage was not run.

top-grt-36 ran top-grt-35's route stage again on the same tree with six rounds of the root
balance on the global routes in place of three, since top-grt-35's three rounds had left
the roots 70.8 ps apart against the 19 ps aimed at (``cfg_clk`` swung by +15 and -17
stages). The roots came within 27.8 ps (1,964 delay cells), but setup ended at -429.9 ps
and hold at +14.6 ps, on the same worst path. There the capture register's clock
arrives 131 ps before the launch register's. The three hold buffers on the path (hold8846
to hold8848) come from the tree stage's repair, which saw the two groups skewed the other
way on placement parasitics. So the loss comes from the skew between neighbouring small
groups moving between the placement and global-route estimates, not from the roots'
balance. A next trial should split only the groups of port registers.

Route stage and one detailed-route pass: top-route-12
-----------------------------------------------------

top-place-42 went on through ``make`` with ``DROUTE_END_ITER=0`` for a detailed route of
one pass, as on top-route-10 and top-route-11, since a second pass takes hours at this
violation count (``runs/top-route-9.rst``):

.. code-block:: text

   stage 5_grt            setup_wns_ss_ps -373.4   hold_wns_ff_ps -61.8
   stage 5_grt_balanced   setup_wns_ss_ps -121.5   hold_wns_ff_ps -58.5
   stage 5_grt_repaired   setup_wns_ss_ps -123.1   hold_wns_ff_ps 4.1    51,587 cells
   droute (one pass)      Number of violations = 84737
   stage 6_final          setup_wns_ss_ps -152.7   setup_tns_ss_ps -9841.6
                          hold_wns_ff_ps -35.9     hold_tns_ff_ps -339.0

The route stage took 30 minutes, the pass 47 minutes on 10 threads. top-place-43's route
stage (top-grt-33) ended at -78.7 ps and -6.8 ps, and was not routed in detail. The final
stage's worst setup path runs from ``gen_event_link[0].u_event_link.out_ready_reg`` into
its ``in_ready_reg`` (-152.7 ps), then a sent port's spare into ``u_engine2`` (-105.2 ps)
and the counters' read address (-102.8 ps); the worst hold paths are ``sent_valid[2]``
and ``sent_valid[3]`` into their ports' ``in_ready_reg`` (-35.9 and -23.3 ps) and sent
port 2's primary into its spare registers (-23.3 ps), the port-register skew above.

Own checks on top-route-12
--------------------------

``make check-final-top``:

.. code-block:: text

   check_final: slvt ok: 1353 of 51579 cells SLVT, 2.6% against the specification's 35%
   check_final: clock/cfg_clk ok: 103 port registers, insertion 847.7 to 896.9 ps (mean 884.0), skew 49.2 ps against 60.0
   check_final: clock/core_clk FAILED: 713 port registers, insertion 775.8 to 999.2 ps (mean 852.0), skew 223.5 ps against 60.0
   check_final: clock/time_clk FAILED: 2 port registers, insertion 377.3 to 508.7 ps (mean 443.0), skew 131.4 ps against 60.0
   check_final: keepout FAILED: 0 instances or rows , 1 signal nets net14926, supply shapes {} on the blocked layers M1 M2 M3 M4 M5 M6 M7, 1006 above them
   check_final: channels ok: channel widths 11.664 11.664 10.800 10.800 um, at most 12

With the keep-out's blockages kept, the check judges the keep-out again: no cell, and one
signal net across it, as on top-route-10.

Sign-off of top-route-12
------------------------

``signoff run signoff/lre_array.toml --record -j 10`` on the final database and GDS, with
the engine's run of engine-route-10 beside it (44 minutes, most of it the DRC deck):

.. code-block:: text

   FAIL  slack        27 of 32 items passed
     fail pending/hold/func/SS: nothing fails under the pending row lre_array:slack:hold/func/SS: remove the row
     fail pending/hold/shift/SS: nothing fails under the pending row lre_array:slack:hold/shift/SS: remove the row
     fail setup/func/SS: -0.15271 ns, gen_event_link[0].u_event_link.out_ready_reg/QN to gen_event_link[0].u_event_link.in_ready_reg/D; 228 of 17523 endpoints miss, by 9.543 ns in all [open]
     fail hold/func/FF, hold/shift/FF: -0.022218 ns, gen_sent_port[2].u_sent_port.primary[5]_reg/QN to gen_sent_port[2].u_sent_port.spare[5]_reg/D; 17 endpoints miss [open]
   OPEN  electrical   1 of 13 items passed
     slew/{func,shift}/SS, TT, FF: 1092, 259, 196 pins over, worst _51851_/A1 2.859 ns [open]
     capacitance/{func,shift}/{SS,TT,FF}: 1 pin over, hold9774/Y 25.16 to 25.27 fF (at most 23.04) [open]
   OPEN  lvs          6 of 7 items passed
     fail shorts: 1426 shorts: VDD to VSS to _00000_ to _00001_, ... [open]
   OPEN  clocks       14 of 19 items passed
     port_skew/func/SS/core_clk: 0.11514 ns (at most 0.060235), 135 of 699 port registers over [open]
     port_skew/func/TT/core_clk: 0.12279 ns, 119 over; port_skew/func/FF/core_clk: 0.13276 ns, 62 over [open]
     slew/func/TT, slew/shift/TT: 191.65 ps (at most 60), range_valid[2]_reg/CLK; 279 of 7533 pins over [open]
   PASS  ir           2 of 2 items passed
     drop/VDD 1.9899 % (at most 2.2) at clkbuf_1_1__f_clock_registers_nw_7_net (177.93, 346.95)
     drop/VSS 1.8183 % (at most 2.2) at u_engine6 (270, 88.02)
   OPEN  routing      4 of 46 items passed
     41 rules/RULE/LAYER items, 77,372 markers in all; shorts: 20211 [open]
   OPEN  drc          3 of 29 items passed
     26 rule/NAME items, 12,255 markers in the 562 of the die's 2808 windows that the deck ran
     (729,952 markers lie in 22 rules that stock blocks break too, and are not judged) [open]
   PASS  levels       lre_engine: build/signoff/lre_engine/report.json says PASS
   SIGNOFF FAIL lre_array (not signed off): 24 passed; failed: slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, record

The run failed only on two pending rows of hold at SS under which nothing fails any more:
the rows are removed. The other rows now carry top-route-12's figures, and the routing and
DRC rows name each failing rule item with its count, in place of one wildcard row for each
check. Beside the layout's misses, every check that judges the design and its bench passes
(design, bench, coverage, mutants 28 of 30 with the same two long-time survivors, equiv,
gatesim, rtl, crossings, sdc, exceptions, grid, macros, power 348.5 mW). The VDD drop rose
from 1.44% on top-route-10 to 1.99%, worst at a clock leaf buffer in the west column channel
beside the ``nw`` tap, 0.21 points under the limit; not traced further. ``--record`` wrote
the run's main figures to ``runs/signoff.csv``.

The updated rows were checked on the same layout with two runs of their own,
``--only slack,electrical,clocks`` and ``--only routing,drc,lvs``: every failure is open on
its row and no row is left without a failure (both SIGNOFF PARTIAL: open slack, clocks,
electrical; open routing, drc, lvs).

Flat timing of top-route-12
---------------------------

``make flat-timing`` (both netlists, the sign-off run's parasitics for each copy):

.. code-block:: text

   flat_timing: func ss setup/core_clk FAILED: worst -235.2 ps, TNS -13123.6 ps
   flat_timing: func ss setup/cfg_clk FAILED: worst -143.3 ps, TNS -1116.1 ps
   flat_timing: func ff hold/core_clk FAILED: worst -22.2 ps, TNS -212.2 ps
   flat_timing: func ff hold/cfg_clk FAILED: worst -1.9 ps, TNS -1.9 ps
   flat_timing: shift ss PASS; shift ff fails as func ff

The worst setup path is ``gen_sent_port[2].u_sent_port.spare_valid_reg`` into
``u_engine2``'s sent entry registers (-235.2 ps, where the top's view of the engine reads
-105.2 ps; the difference between the model and the flat netlist is not traced, as on
top-route-10), then ``s_axi_araddr[11]`` into ``counter_read_index`` (-143.3 ps). Hold at
FF inside the top is sent port 2's primary into its spare registers (-22.2 ps, as in
sign-off) and ``s_axi_arvalid`` into ``read_address_held_reg`` (-1.9 ps). No engine input
is among the hold misses.
