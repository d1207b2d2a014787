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
   * - top-place-6
     - port registers traced through up to three buffers in the signal's direction (906
       cells moved); event port register behind its own gate (RTL of commit a3d0dcf,
       30,303 cells synthesized)
     - -452.7 / -83,087
     - -9.6
     - 37,042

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

Violating endpoints of top-place-6, with the scan ports still timed in the functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst bin (ps)
     - Count
     - Cause
   * - ``gen_sent_port[*].u_sent_port.in_ready_reg/D``
     - -500
     - 8
     - the skid buffer's control registers sit by the engine, its port registers by the pins
   * - ``u_engine0``, ``u_engine1`` ``scan_in``; ``scan_out``
     - -500
     - 16
     - scan ports timed at 45% of the core period in the functional mode; now set up in
       shift mode only (commit 80ad98d)
   * - ``evt_data[*]_reg/D``
     - -400
     - 126
     - the merge's 8-way choice of engine data runs from every engine's pins to the east edge
       in one cycle
   * - ``u_engine1``, ``u_engine4`` ``cfg_*``
     - -300
     - 32
     - one set of configuration registers in the south band drives all eight engines
   * - ``u_decoder.u_splitter`` registers
     - -300
     - 36
     - the ACK port registers now sit at the west pins, about 250 um from the hub
   * - ``engine_now[*]_reg``, ``u_timebase.gen_copy[*]`` gates, ``u_counters``
     - -200
     - 18
     -

The fixes these call for are in the RTL and the floorplan: a register stage between the
merge's choice and the event port register, a configuration copy near each pair of engines
(the specification gives a change 3 cycles), the sent skid buffer's control kept by its pins
with only the registered data crossing the die, and the hub nearer the ACK pins. None is made
yet.
