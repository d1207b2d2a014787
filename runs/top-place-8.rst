Top placement and clock tree: port logic and the RTL's long paths
=================================================================

Four placements of ``lre_array`` with the engine views of ``engine-route-2`` (its final
layout). Slack is at SS with ideal clocks and placement parasitics, after the placement
stage's repair. The classes below group the violating endpoints by their startpoint
(a scratch query of ``find_timing_paths``).

Pre-placed port registers (top-place-8)
---------------------------------------

The first try held every port register at its pin through global placement, so that the
logic around it would follow. The valid/ready control did follow, but so did everything
that the ACK port registers feed, and the decoder was drawn from the hub towards the west
edge:

.. code-block:: text

   CLASS   -773.1   641 u_core_reset_sync.synced_reg -> ...
   CLASS   -635.8    76 u_decoder.u_splitter.$100.next_at[*]_reg -> ...
   CLASS   -633.4   110 u_decoder.u_splitter.queue_count[*]_reg -> ...
   CLASS   -612.9     4 cfg_init_rtt[*]_reg -> ...
   CLASS   -588.3    12 u_registers.read_word[*]_reg -> ...

The splitter's paths had slews of 171 to 228 ps and wire stages of 150 to 210 ps. The port
registers are moved after global placement again, as before.

Port control follows its registers (top-place-9)
------------------------------------------------

After global placement, the cells between an input and a port register now follow the
register to the pin (``move_port_registers`` in ``flow/lib/session.tcl``, 62 cells, the
valid/ready control). This moved the problem, not removed it: ``in_ready_reg`` sat at the
pin but the skid buffer's valid flags stayed beside the engine that they feed, and every
cycle of their loop crossed the die twice.

.. code-block:: text

   in_ready_reg/QN (at the west edge) -> 4 wire buffers, 600 ps -> OR3x4 -> 2 wire buffers, 517 ps
     -> OA21x2 -> 2 wire buffers, 203 ps -> NOR2x2 -> gen_sent_port[7].u_sent_port.primary_valid_reg/D
   slack -805.2

RTL b9595ba (top-place-10)
--------------------------

The event port stage and the per-engine range registers (commit b9595ba) took away the
event, range broadcast and configuration classes: apart from the sent ports (-938.2 to
-308.5), the core reset synchronizer's fanout (-303.3), the counters' clear (-233.1) and a
counter (-150.9), no class missed by more than 21 ps.

Loops with output port registers (top-place-11)
-----------------------------------------------

Registers in a loop with an output's port register, within five cells and two steps, now
follow it to the pin with the cells on the loop (112 cells: the sent ports' valid flags, the
ACK port's, the event stage's). The RTL is 11c7768, which adds the third core scan chain.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Cells
   * - top-place-7 (``top-cts-2.rst``)
     - a3d0dcf
     - -682.4 / -157,829
     - -9.6
     - 37,760
   * - top-place-8, port registers pre-placed
     - a3d0dcf
     - -773.1 / -713,691
     - +15.3
     - 38,102
   * - top-place-9, port control moved after placement
     - a3d0dcf
     - -805.2 / -134,032
     - +15.2
     - 38,518
   * - top-place-10
     - b9595ba
     - -938.2 / -11,982
     - +15.2
     - 42,139
   * - top-place-11, loops moved too
     - 11c7768
     - -434.0 / -5,895
     - +15.2
     - 42,193

The worst paths of top-place-11 start at an engine's ``sent_ready`` and end at the enable of
the sent port's spare clock gate, which stands with the spare data registers beside the engine:

.. code-block:: text

   u_engine6/sent_ready (slew 557.6 ps, 311.1 ps) -> 4 wire buffers, 546 ps -> XOR2x2 at the port
     -> 3 wire buffers, 458 ps -> AND2x4 -> gen_sent_port[6].u_sent_port.u_spare_gate.u_cell/ENA
   slack -434.0

Two causes remain open: the engine drives its ``sent_ready`` output from a register with no
output buffer (557.6 ps of slew into the top's wire), and the spare entry of each sent port
buffer, with its gate, is not drawn to the port. The counters' clear (-134.5 ps) and the AXI
read data (-3.1 ps, ``cfg_clk``) are the other misses.

Clock tree on top-place-11 (top-cts-4)
--------------------------------------

``flow/lre_array/clock.tcl`` now splits each quadrant's registers into groups of about 300
under roots at their centres. Only 841 of the top's 5,380 ``core_clk`` registers hang on the
trunk directly (132, 410, 207, 70 and 22 under the five roots); the rest sit behind clock
gates, whose trees the tree builder builds apart and does not balance. The balance chains
brought the engines' registers and the five roots to 969.7 to 986.8 ps (285 delay buffers),
but the top's registers arrive at 894.2 to 1,336.1 ps at SS (5th to 95th percentile 927.8 to
1,147.4 ps, a scratch query of ``5_cts.odb``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS / TNS at FF (ps)
     - Cells
   * - top-cts-3 (``top-cts-2.rst``), RTL a3d0dcf
     - -816.3 / -420,886
     - +14.9 / 0
     - 43,238
   * - tree built (``5_cts_built``)
     - -749.8 / -290,166
     - -283.6
     -
   * - after repair (``5_cts``)
     - -669.4 / -104,159
     - -23.6 / -254 (2,957 hold buffers)
     - 46,447

The worst path is the one of top-place-11, with the spare gate clocked at 803.0 ps and the
engine's ``sent_ready`` leaving 700.5 ps after its clock pin. Port register balance is off at
the top: a trial on the top-place-7 placement put 595 delay cells on 109 leaves and took hold
at FF to -747.3 ps, because the gated registers spread over 200 ps and the chains were up to
27 cells long.

Global routing
--------------

The route stage of this run (10 extra global-routing passes, ``grt_congestion_iterations``)
ran for two hours on one thread without finishing its global route, and was stopped, so its
figures are not measured. A scratch global route of top-cts-3 with one extra pass had ended
in 2 minutes at an overflow of 45,205, most of it on M7 (26,808) and M6 (11,721), in gcells
over the engines that the report gives no vertical capacity although no strap or blockage
was found there on M7; that cause is not found yet.
