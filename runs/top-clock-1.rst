Top clock trunk on M6 and M7
============================

On top-route-5 the top's registers were clocked 916 to 1,067 ps after the ``core_clk`` pin
at SS, and the roots were balanced to 925.6 ps, the arrival that ``u_engine1``'s registers
were counted at. Sign-off also read clock slews up to 375 ps at TT against 60 ps. This
record reads where the insertion delay comes from, and follows the changes into the build
top-place-25, top-cts-16 (RTL 0057a81, engine views of engine-route-4).

Trunk wires on the lowest layers
--------------------------------

The trunk, tap and repeater nets of top-route-5 were read from its routed database. The
trunk from the centre buffer to the south-west tap, for one, ran 77 um on M2 and 67 um on M3,
where a minimum wire has 46 and 36 ohm/um, against 6.3 ohm/um for the double-width M7 of
the trunk's rule. The global router took every clock net on M2 to M7.

The same tree (top-cts-15's database) was routed globally again with the clock nets held to
upper layers. The router holds only the nets that drive other clock cells to the clock
layers; the nets to registers and to the engines' pins keep the signal layers.

.. list-table:: Clock arrival at SS on the global routes of top-cts-15, before any balance
   :header-rows: 1

   * - Clock layers
     - South taps
     - North taps
     - Engines' pins
     - Setup WNS
   * - M2 to M7 (as built)
     - 168.2 ps
     - 267.1 to 269.5 ps
     - 552.7 to 644.9 ps
     - -195.1 ps
   * - M5 to M7
     - 140.0 to 140.6 ps
     - 219.9 to 221.9 ps
     - 480.7 to 526.8 ps
     - -283.7 ps
   * - M6 and M7
     -
     -
     - 423.9 to 504.6 ps
     -

The WNS of the second row is not comparable: the balance chains were sized for the first
row's arrivals. The flow now sets ``clock_layers`` to M6 and M7.

Engine insertion
----------------

The roots were balanced to the engines' pin arrival plus the engine view's
``max_clock_tree_path`` (394.6 ps), the latest of all the engine's registers. The engine's
port registers, which exchange data with the top's, arrive 311.2 to 351.5 ps after the pin
(mean 330.0 ps) at SS on engine-route-4's final layout. The views stage now writes that
figure (``lre_engine_slow_port_clock.txt``), and the roots and the final check use it.

Slew
----

On top-cts-16, 142 register clock pins were over 50 ps at TT on the placement estimates, up
to 455 ps at ``merged_ready_reg`` and ``evt_valid_reg``: port registers at the pins, far from
the rest of their root's group, reached by one long wire. ``repair_clock_nets
-max_wire_length 60`` after the tree buffers such wires; it is in the flow from the build
that follows top-cts-16.

top-cts-16
----------

.. code-block:: text

   clock balance round 0: clock_engine_1                   828.1 ps, target   828.1 ps, +0 stages
   clock balance round 0: clock_registers_se_1             356.8 ps, target   828.1 ps, +23 stages
   clock balance round 0: cfg_clk                          409.6 ps, target   828.1 ps, +20 stages

The target fell from 925.6 to 828.1 ps on the placement estimates, which still take the
trunk on M5. On the global routes of the same database, before the route stage's balance,
the engines' pins arrived at 404.5 to 458.5 ps with their chains, the engines' port
registers at 734.5 to 788.5 ps, the top's roots at 715.6 to 818.9 ps and ``cfg_clk`` at
869.3 ps. The chains sized on the estimates are long: the route stage's balance shortens
them. The route stage of top-cts-16 was stopped after 45 minutes in its first pass of
setup repair; its placement had the event links fenced at their engines with the single
merge of RTL 0057a81 in the hub, 892 failing endpoints (-330.2 ps), which the merge tree
removes. Its global routes overflowed in 8,399 gcells, 7,502 of them in the keep-out,
crossed by the links of ``u_engine0`` and ``u_engine1`` on their way to the hub.
