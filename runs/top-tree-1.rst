Top with the merge tree, first placements
=========================================

The merge tree (``runs/merge-tree.rst``) replaces the single merge in the hub by four pair
stages and a last stage. These builds place it, with the top grid of ``top-grid-1.rst``,
the clock changes of ``top-clock-1.rst`` and each engine's event link fenced in front of its
pins. The RTL is main after the merges of the tree (5821040) and the engine changes of
f0c405f and 670b0c4; the engine is still the layout and views of engine-route-4 (RTL
0057a81), so the engine's own timing figures do not yet follow the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
   * - top-place-27, top-cts-17, top-grt-17
     - pair stages fenced in 30 um strips at the four channel crossings, the last stage in
       the channel between the two east crossings; long clock wires to registers buffered
       after the tree
   * - top-place-28, top-cts-18, top-grt-18
     - the last stage in the hub between the two north crossings; the trunk held while
       the long clock wires are buffered

Fences by flat name
-------------------

A review of the tree found that the first placement fenced each stage's grant at the far
end of its wire: the flat netlist names a register after the net it drives, so a pair
stage's grant is ``gen_event_link[k].u_event_link.out_ready_reg`` and the last stage's grants
are ``u_merge.gen_pair[p].u_pair.out_ready_reg`` (design review row 30). That placement was
stopped. From top-place-27 on, the fences take these registers, the links' full flags and
``merged_valid``/``merged_data`` with the stage that uses them:

.. code-block:: text

   link regions: u_engine0, 127 cells in 93.58 502.20 152.59 504.36 um
   link regions: pair stage 0 (engines 0,2), 135 cells in 167.09 335.88 197.09 344.52 um
   link regions: pair stage 3 (engines 5,6), 137 cells in 167.09 169.56 197.09 178.20 um
   link regions: last stage, 402 cells in 353.16 227.07 362.66 287.01 um

top-grt-17
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
   * - placement (top-place-27)
     - -165.5 ps
     - -9,489 ps
     - +8.7 ps
   * - tree and repair (top-cts-17)
     - -349.3 ps
     - -39,081 ps
     - -171.1 ps
   * - global routes, before repair (top-grt-17)
     - -351.2 ps
     - -76,400 ps
     - -115.9 ps

At placement the worst paths are the engines' ``sent_ready`` into the top's sent-port flags
at the west pins (``u_engine4`` and ``u_engine7``, -165.5 ps), as on top-place-24; no path of
the merge is among them. On the global routes the decoder's field step
(``u_decoder.field_bytes`` to ``step_prefix``, -351.2 ps) is the worst.

The keep-out holds 50 congested gcells (4,507 on top-grt-15): no link crosses it. The global
router's overflow rose to 60,679 in 8,030 gcells, with 12,865 in the 50 um tile of the last
stage (x 350 to 400 um, y 250 to 300 um). Its 512 input and 128 output wires enter an
11.7 um channel. The west channel beside ``u_engine0`` and ``u_engine2`` held 21,483 more,
where link 0's bus runs down to its pair stage past the keep-out's 3.9 um strip.

The tree stage's balance aimed at 1,009.5 ps (828.1 ps on top-cts-16). ``repair_clock_nets
-max_wire_length 60`` had found 67 long clock wires and put 134 buffers into them, among
them every 70 um step of the trunk and the engine drivers, so ``u_engine0``'s and
``u_engine1``'s pins came about 200 ps later. It also left 3,786 hold buffers (2,417 on
top-cts-16). The trunk is now held while the long wires are buffered. The route stage was
stopped in its first repair pass, and the last stage was moved to the hub.

top-grt-18
----------

With the last stage in the hub and the long clock wires buffered above 80 um (at 60 um
with the trunk held, ``dont_touch`` stopped the repair with RSZ-3006):

.. code-block:: text

   link regions: last stage, 402 cells in 240.00 346.68 300.00 358.56 um
   clock balance round 0: clock_engine_1                   882.1 ps, target   882.1 ps, +0 stages
   [INFO RSZ-0046] Found 1655 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2594 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
   * - placement (top-place-28)
     - -165.5 ps
     - -950.7 ps
     - +8.7 ps
   * - tree and repair (top-cts-18)
     - -262.4 ps
     - -28,080 ps
     - -30.8 ps
   * - global routes, before repair (top-grt-18)
     - -272.3 ps
     - -51,996 ps
     - -29.6 ps

The placed TNS is a quarter of top-place-24's (-4,202 ps) and a tenth of top-place-27's.
On the global routes the worst path is again the decoder's field step, now with 152.5 ps of
clock skew between its registers (launch 917.7 ps, capture 765.1 ps), which the route
stage's balance of the roots on the global routes addresses; the figures above are from
before it.

The global router's overflow fell to 29,887 in 7,244 gcells, 25 of them in the keep-out.
That is still three times top-grt-15's 5,400 outside the keep-out. The worst tiles are the
north-east crossing (x 350 to 400 um, y 300 to 350 um, 5,152), where pair stage 1 meets the
channels, and the hub's west end (3,844). The pair stages' 30 by 8.6 um strips concentrate
250 input and 128 output wires at each crossing, beside the clock taps.

What is left for the next floorplan: spread each pair stage along its row channel instead
of a strip at the crossing, give the crossings' tracks a budget in the specification, and
judge again at global route before any detailed route. No detailed route was run on either
build.

The route stage of top-grt-18 then ran to its end (45 minutes): setup repair, the roots
balanced again on the global routes, and hold mended with delay cells.

.. code-block:: text

   clock balance round 2: clock_registers_ne_5             816.2 ps, target   822.8 ps, +0 stages
   clock balance round 2: cfg_clk                          827.1 ps, target   822.8 ps, +0 stages

.. list-table::
   :header-rows: 1

   * - After
     - Setup WNS
     - TNS
     - Hold WNS
   * - the roots' balance on the global routes
     - -210.0 ps
     - -11,646 ps
     - -21.4 ps
   * - the hold mend (end of the route stage, 50,730 cells)
     - -243.6 ps
     - -14,114 ps
     - -3.7 ps

The roots are balanced to 822.8 ps on the global routes (918.9 ps on top-grt-15). The worst
paths are inside the decoder, ``u_decoder.field_bytes`` into the classifier's
``pairs_left`` (-243.6 ps), none in the merge tree; top-grt-15 ended the route stage at
-111.4 ps and -5,937 ps with hold at -54.1 ps. The route stage's incremental global route
writes no congestion report, so the overflow after repair is not known.
