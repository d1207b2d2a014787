Top placement without regions
=============================

Runs of the top's placement stage on the synthesized top of commits 13be028 and later, with
the engine's views from its placed database (ideal clock). They follow the runs in
``top-place-1.rst``, whose detailed placement failed (DPL-0036 on 3,070 cells).

Spreading cells onto rows first
-------------------------------

A trial that started global placement from cells spread at random over the rows, so that no
cell starts on ``u_engine3`` at the die's centre, diverged and reverted (GPL-0999, overflow
0.242) with a setup WNS of -20,800 ps before repair. It was dropped.

What holds cells over the engines
---------------------------------

Scratch runs of the global placement alone on the floorplan of commit 13be028's netlist
(blockages lifted during placement, as the flow does), counting the movable cells whose
origin lies inside an engine:

.. list-table::
   :header-rows: 1

   * - Settings
     - Final overflow
     - HPWL (um)
     - Cells over an engine
   * - hub and south-band regions, target density 0.9
     - 0.226 (diverged, reverted)
     - 884.7 M
     - 5,124
   * - hub and south-band regions, target density 0.6
     - 0.246 (diverged, reverted)
     - 958.3 M
     - 5,942
   * - no regions, target density 0.6
     - 0.203 (diverged, reverted)
     - 557.5 M
     - 359

The regions, which held only the hub's and the band's registers, cost 40% of wire length and
left a sixth of the top's cells over the engines. The top is now placed without them.
``repair_design`` then inserts about 5,500 buffers on the long nets to the engines, many of
them over an engine, where no row lies: the detailed placer, given a reach of 200 um, ran for
over 15 minutes on them without ending. Before each legalization the flow now moves every
cell that lies over a block or the keep-out to just outside its nearest edge
(``move_off_blocks``), and the detailed placer ends in seconds.

Placed results
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - top-place-4
     - no regions, cells moved off the engines (3,296) before legalizing
     - -448.3 / -781
     - +15.2
     - 36,762
   * - top-place-5
     - port registers moved to their pins after global placement (900 cells)
     - -448.3 / -44,547
     - -9.6
     - 37,561

In top-place-4 the worst path is ``gen_sent_port[1].u_sent_port.in_ready_reg`` to
``sent_ready[1]``: the register and its inverter sat at (449, 501) um by ``u_engine1`` while
the pin is on the west edge at (0.04, 273) um, and a BUFx24 drove 122 fF of wire to it (1,027
ps of wire delay). The specification registers every top port next to its pin, so the flow
now moves each port register to its pin after global placement. In top-place-5 that move
missed this register, since two cells (an inverter and a buffer) stood between it and the
port, and the port registers now at the pins moved the misses inward:

.. list-table:: Violating endpoints of top-place-5 by group (worst slack in 100 ps bins)
   :header-rows: 1

   * - Endpoints
     - Worst bin (ps)
     - Count
   * - ``sent_ready[*]``
     - -400
     - 3
   * - ``evt_data[*]_reg/D``, from ``evt_ready``
     - -300
     - 118
   * - ``u_decoder.u_splitter`` registers
     - -200
     - 122
   * - ``u_engine0``, ``u_engine2``, ``u_engine5`` ``range_data``
     - -200
     - 112
   * - ``engine_now[*]_reg/D``
     - -100
     - 13
   * - ``u_engine1``, ``u_engine4`` ``cfg_*``
     - -100
     - 9

Fixes that followed: the port-register move now follows up to three inverters and buffers in
the signal's direction; the event port register loads through its own clock gate, so that
``evt_ready`` no longer runs into the hub's data multiplexers (RTL, commit of the event
merge). The splitter and range paths are open.
