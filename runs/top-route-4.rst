Event links, the merge's grant copy and clock gates under roots of their own
============================================================================

The top's final layout of ``top-route-3.rst`` missed setup by 360.0 ps on the merge's
round-robin grant from ``u_engine5`` (design review row 26) and spread its core port
registers' clock over 198.8 ps in sign-off. This record follows one RTL change, its
first build to the global routes, the clock-tree change that build called for, and a
second RTL change, each judged after the tree or on the global routes. None of these
builds was routed in detail in the session; the layout that stands signed off is still
top-route-3. Setup is at SS and hold at FF, as in the flow's reports; the tree figures
are on wires estimated from placement.

Builds
------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Change
   * - top-place-20, top-cts-9, top-grt-9
     - 3d5946e; flow of c0efcd6
     - a link register per engine between its event port and the merge
   * - top-cts-10
     - as top-place-20; clock gates under roots of their own
     - tree only, on the placement of top-place-20
   * - top-cts-11, top-grt-11
     - as top-place-20; and the gates levelled under each root
     - tree on the placement of top-place-20; its route stage stopped during setup repair
   * - top-place-21, top-cts-12, top-grt-12
     - 0057a81; flow of eaf374e (both changes above)
     - the merge's round robin reads its own copy of the grant register

Event links
-----------

``lre_link_register`` (one entry, 125 bits, its ready from a register) stands between
each engine's event port and the merge. Synthesis: 34,472 cells and 6,960 flip-flops
(32,784 and 5,944 before); the three core scan chains hold 2,213 each. Bench 17 of 17,
``ranges_per_kcycle`` 1,000, coverage 99.865% of lines and 99.016% of branches, mutants
27 of 30 with the three survivors of before.

On top-place-20 the links stood where the placer split the way: those of the south row's
engines at y 172 um, between ``u_engine5`` to ``u_engine7`` and the merge, which stood at
x 351 um, y 340 um, beside the north-east corner of ``u_engine3``. The merge's grant from
an engine's event port was no longer among the worst paths. After the tree:

.. code-block:: text

   -793.06  s_axi_wvalid  ->  s_axi_wready_reg
   -264.30  gen_event_link[6].u_event_link.out_ready_reg  ->  u_merge.pointer[2]_reg
   -253.53  evt_data[43]_reg  ->  u_counters.event_acked[4]_reg

``out_ready_reg`` is the merge's grant register, named by synthesis after the link's
port. It stood beside the pointer (x 353 um, y 330 um, against x 352 um, y 340 um), but it
also drives the links' flags and the 125-bit selection of the arriving event, and the
path through its fan-out and the round robin took 264.3 ps too long. top-place-21 gives
the round robin its own copy of the grant, held inverted (review row 26), and a
simulation check stops a run where the copies differ; a copy that follows the grant
uninverted stops ``+test=backpressure`` at 178 ns.
With the copy (commit 0057a81): 34,137 cells and 6,968 flip-flops, core chains of 2,216,
2,216 and 2,215, bench 17 of 17 (``ranges_per_kcycle`` 1,000), coverage 99.866% of lines
and 99.020% of branches, mutants 27 of 30 (the same three survivors), four-state
simulation of the top passes.

The AXI path ``s_axi_wvalid`` to ``s_axi_wready_reg`` (-793.1 ps) went from the south pins
to the hub and back: the placer had drawn the AXI slave's registers to the hub (centre x
217 um, y 369 um), where the counters that it reads stood, where top-place-19 had them at
y 163 um. It passes on top-place-21 (+52.7 ps), so it is left to placement for now.

Port registers' clock
---------------------

On the global routes of top-grt-9 the worst path was an input port:

.. code-block:: text

   sent_valid[7] -> gen_sent_port[7].u_sent_port.primary_valid_reg
     clock network delay (propagated)   1242.83   launch: the port budget's reference
     input external delay                480.00
     data arrival time                  2396.42
     clock network delay (propagated)    806.31   capture
     slack (VIOLATED)                   -422.37

Sign-off's port budgets count from the layout's mean clock arrival, and the flow's SDC
does the same (``at_mean_arrival``). Most of the top's registers stand behind clock gates,
and each gate's registers had a tree of their own below the gate, about 300 ps deeper than
the registers beside the gate. The roots were balanced on the mean of all their
registers, so the ungated registers came early and the gated ones late. Grouped by gate,
the core port registers after each tree (``scripts/port_clocks.tcl`` on the tree stage's
database, placement estimates; top-cts-12 is on the placement of top-place-21):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - top-cts-9 (ps)
     - top-cts-11 (ps)
     - top-cts-12 (ps)
   * - ``gen_sent_port[0..1]`` primary
     - 2 x 57
     - 1,048.6 to 1,058.9
     - 1,130.3 to 1,138.7
     - 940.0 to 955.3
   * - ``gen_sent_port[2..7]`` primary
     - 6 x 57
     - 851.8 to 978.0
     - 934.4 to 956.7
     - 909.3 to 931.7
   * - ``u_ack_port`` primary
     - 84
     - 848.6 to 852.4
     - 960.9 to 964.6
     - 907.5 to 911.1
   * - ``u_event_port`` output
     - 128
     - 949.4 to 953.8
     - 951.0 to 955.4
     - 936.0 to 940.1
   * - no gate
     - 33
     - 751.4 to 921.2
     - 902.7 to 1,059.4
     - 886.5 to 1,069.9
   * - all 704: within 60 ps of their mean
     -
     - 363 (worst 187.2 off)
     - 585 (worst 157.2 off)
     - 695 (worst 141.8 off)

Each gate's registers lie within 4 ps of each other; the spread is between gates, and
between gated and ungated registers. The tree stage now (``flow/lre_array/clock.tcl``,
``balance_gates`` in ``flow/lre_array/roots.tcl``):

- puts each quadrant's clock gates under roots of their own (groups of about 12 gates),
  apart from the roots of the registers, so that the balance of the roots to a common
  arrival takes gated and ungated registers there alike (top-cts-10: 443 of 704 within
  60 ps);
- levels the gates under each root before the roots are balanced: a gate whose registers
  come more than 15 ps before the latest gate of its root gets a chain of delay cells
  ahead of its clock pin (top-cts-11: 69 gates, 387 cells; top-cts-12: 62 gates, 186
  cells).

On top-cts-11 the first two sent ports still came 180 ps late: the tree's repair had put a
buffer (``wire10858``) at x 177 um on the net from x 38 um to their gates at x 2 um. On
top-cts-12 that did not recur. The nine registers left outside 60 ps on top-cts-12 are
ungated flags: the event port's valid, spare and ready flags at the east pins (1,069.9 ps),
``event_left_reg``, which stood at x 295 um instead of at its pin, and flags of sent ports
2 to 4. The route stage balances the roots again on the global routes, but not the gates;
the check on the final layout has not been run on any of these builds.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - top-place-20 (links)
     - top-cts-11 (gates levelled)
     - top-place-21 (grant copy, gates levelled)
   * - placed
     - -679.1 / -3,481
     -
     - -149.1 / -3,787
   * - tree built
     - -817.3 / -146,244 / -237.7
     - -825.3 / -150,689 / -237.7
     - -332.3 / -116,564 / -185.0
   * - tree and repair
     - -793.1 / -7,775 / -16.6
     - -801.1 / -21,464 / -53.9
     - -326.6 / -91,049 / -64.8
   * - global routes
     - -474.9 / -75,768 / -163.7
     - -340.6 / -39,637 / -90.8
     - -288.3 / -58,552 / -138.1
   * - route stage (repair, root balance, hold mend)
     - -422.4 / -12,972 / -196.6
     - stopped
     - -189.2 / -29,485 / -75.3

Setup WNS / TNS at SS and hold WNS at FF, in ps. The route stage of top-grt-12 took 61
minutes, 58 of them in ``repair_design`` on the global routes (one pass over 50,722 nets);
its root balance brought the roots within the same 20 ps, and the hold mend put 744 delay
cells on 797 inputs under its 15 ps margin and left 94 without setup room (hold TNS -234.9
ps, against -7,667 ps on top-route-3). After the route stage the worst paths are the event
port's spare flag to ``evt_data[124]`` (-189.2 ps) and the merge's output valid to its
pointer (-160.7 ps). After the tree of top-place-21 the worst
paths are the merge's output valid to its pointer (-326.6 ps: ``merged_valid_reg``, which
also feeds the event port at the east pins, reaches the round robin through its occupancy
test) and the
event port's spare flag to ``evt_data[126]`` (-268.9 ps). The congestion report of
top-grt-9's global route lists 6,984 gcells with an overflow summing to 13,989 (top-route-3:
5,062 and 11,384); that of top-grt-12, 5,998 and 10,830.

Open
----

- No build of this record was routed in detail: top-grt-12 still overflows and misses
  setup by 189.2 ps on the global routes, so the sign-off of top-route-3 stands.
- TNS on the global routes is -29,485 ps against -3,829 ps on top-route-3; its failing
  endpoints have not been broken down yet.
- The gates are levelled after the tree only; the route stage balances the roots on the
  global routes but leaves the gates as they are.
- The port registers that stand away from their pins (``event_left_reg``) and the event
  port's flags, which arrive last.
- The merge's occupancy test reads its output valid register, which the event port at the
  east pins draws away from the merge.
