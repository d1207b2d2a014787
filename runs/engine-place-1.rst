Engine placement, first full-size run
=====================================

The first run of the engine flow on the real RTL (commit 2dae3f5, ``WALK_WIDTH`` 8):
synthesis, floorplan, power grid, scan-flop swap, global placement, ``repair_design`` and
``repair_timing``, with the SS corner for setup and FF for hold, 5% derates, 10% on the
memories and 36 ps of setup uncertainty. An earlier run on the same day used the RTL before
the commit bypass and reached +9.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (flow mapping, buffers included)
     - 38,444
   * - Scan flip-flops
     - 7,390
   * - Placed cells (taps and repair buffers included)
     - 38,007
   * - Core
     - 162.432 x 151.200 um
   * - Starting utilization (floorplan) / placed
     - 54.4% / 54.7%
   * - Setup WNS / TNS at SS, ideal clocks
     - +41.7 ps / 0
   * - Hold WNS / TNS at FF, ideal clocks
     - -12.3 ps / -1,781 ps
   * - Cells by flavor
     - 25,795 RVT, 15,064 LVT, 0 SLVT

The hold misses are at the memories' inputs, whose Liberty asks 50 ps of hold at every corner
(``u_ring.gen_bank[4].u_bank.u_macro``: required 58.0 ps, arrival 45.7 ps). They are
repaired after the clock tree, which is the next stage and not built yet.

The worst setup path after the bypass runs from the sent port's buffer pointer to the apply
stage's bank address (``u_sent_port.read_pointer[0]`` to ``apply_address[*]``), through three
placement buffers of fanout 21 to 27. The memory-to-compare paths have about 60 ps more.

The floorplan check passed on this database (utilization, routing layers M2 to M5, 489 ports
on the north edge, ten memories with three banks on each side column facing in, 7,390 scan
flops with their enables on ``scan_en``). On a copy with ring bank 0 turned to face the die
edge it failed, as it must (``macros FAILED: 10 memories, 2 banks on the west edge``).

``signoff run --early`` on this database gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc passing, 31,776 timed endpoints and two exceptions.
