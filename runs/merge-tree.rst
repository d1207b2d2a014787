Event merge as a tree
=====================

Cause
-----

On the final layout of run top-route-5 all eight event links (8 x 125 wires) converged on
the merge's one round robin in the hub below the keep-out. The router left 3,841 of its
10,066 violations in the hub, and the merge's grant register to its 125-bit selection of the
arriving event failed setup by 227.9 ps through it (4.9 ps on the global routes of
top-grt-15):

.. code-block:: text

   count   worst      TNS   paths
     101  -192.1  -4938.9   gen_event_link.out_ready -> u_merge.gen_spare.entry
      76  -227.9  -4421.0   gen_event_link.out_ready -> merged_data

Change
------

The merge is now a tree of registered stages (commits da88d9c, b17fc70 and 5821040). Four
pair stages (``lre_event_pair``, ``u_merge.gen_pair[0..3].u_pair``) each take turns between
the links of two neighbouring engines, add the engine number and hold one output register.
The pairs (0 and 2, 1 and 4, 3 and 7, 5 and 6) are the ``EVENT_PAIRS`` table of
``lre_array`` and are the engines that share a tap of the clock trunk, so each pair stage
can stand at its channel crossing beside its engines. The last stage (``lre_event_final``,
``u_merge.u_final``) is the former merge over four 128-bit inputs, with its output register
and two spares, and is meant to stand beside the event pins. Every stage keeps a registered
grant, its own inverted copy of it beside the pointer, and the simulation check that the two
agree. The link registers stay as they were.

A pair stage grants only when its output register empties in the same cycle, and offers
its event to the last stage from the transfer cycle on, because the last stage's transfer
comes a cycle after its registered grant. The first version offered the event only once it
was in the register. That cost a cycle of latency and limited a pair to one event in three
cycles, so two engines of one pair shared 1/3 event per cycle (b17fc70 corrected it).

The first versions held the pair table as a packed array parameter, which Icarus does not
read, so the four-state simulation of the top stopped at compile. In 5821040 the table is a
flat vector of 3-bit fields, and ``make four-state-top`` passes.

The pair stages have no spares because of the scan chains. With two spares in each, the
top's core chains would hold about 2,734 flip-flops each, and the flow's stitch stops on a
chain over 2,500.

.. list-table:: Registers per stage (synthesis of 5821040)
   :header-rows: 1

   * - Stage
     - Flip-flops
     - Held
   * - ``u_merge.gen_pair[0].u_pair`` (engines 0, 2)
     - 132
     - output 126 (two engine-number bits are constant 0), grant 2, copy 2, pointer 1, full 1
   * - ``u_merge.gen_pair[1].u_pair`` (1, 4)
     - 133
     - output 127
   * - ``u_merge.gen_pair[2].u_pair`` (3, 7)
     - 133
     - output 127
   * - ``u_merge.gen_pair[3].u_pair`` (5, 6)
     - 134
     - output 128
   * - ``u_merge.u_final``
     - 399
     - output 128 (``merged_data``), spares 256, grant 4, copy 4, pointer 2, valid 1,
       spare count 2, spare pointers 2

In the flattened netlist each grant register takes the name of the net it drives. The pair
stages' grants are ``gen_event_link[k].u_event_link.out_ready_reg``, as the single merge's
were, and the last stage's are ``u_merge.gen_pair[p].u_pair.out_ready_reg``. A floorplan
script that finds the stages by instance name must take those registers by connection.

Bench
-----

``+test=backpressure`` gains a directed case. Every engine gets twelve one-packet frames on
one connection while ``evt_ready`` is held low for 200 cycles after the last beat, so that
every event slot, link and merge register is full. The port is then released. The run
checks each engine's events in frame order, at most 15 events of other engines ahead of any
event (the Interface specification's bound), and at most 7 between two events of one engine
once the nine events held in the merge and the port have left, until the first engine runs
out:

.. code-block:: text

   run backpressure: merge released 96 events in the engine order 012347501362475013624750136247501362475013624750136247501362475013624750136247501362475013624756
   run backpressure: merge passed engines 0 to 7 over at most 7 7 8 7 7 7 10 7 events, and 7 at full load (events 9 to 87)

Each check was seen to fail on a bad input in a scratch copy of the RTL. With a pair stage's
pointer stuck at its first input the run fails with
``merge: engine 6's event 0 left after 46 events of other engines, more than 15``. With the
last stage's pointer stuck, it fails with ``engine 6's event 0 left after 51 events``. A
grant copy held uninverted stops a scratch merge testbench at its first cycle after reset,
in the pair stage and in the last stage alike.

A scratch testbench of the links, the merge and the event port (not part of the repository)
measured throughput over 20,000 cycles with the inputs held valid. With random inputs and
random ``evt_ready`` it also measured events of others ahead of an event: at most 15.

.. list-table::
   :header-rows: 1

   * - Inputs loaded
     - Single merge (e7146f7)
     - Tree (5821040)
   * - all eight engines
     - 19,995 events, at most 7 between two of one engine
     - 19,994 events, at most 7 between two of one engine
   * - engines 0 and 2 (one pair)
     - 13,330
     - 9,997
   * - engines 0, 1, 2 and 4 (two pairs)
     - 19,995
     - 19,994
   * - one event at a time, edges from the engine's port to leaving
     - 4
     - 5

``signoff run signoff/lre_array.toml --only lock,design,bench,mutants -j 3`` on the RTL of
5821040 (the commits after it change only comments and documents): bench 17 of 17 items in
244 s (``bench_ranges_per_kcycle`` 1001, ``bench_cycles`` 12,915). Mutants catch 27 of 30
over all modules and 20 of 20 in control logic, in 879 s. The three survivors are
those of run mutants-3 (``lre_timer_scan.sv:61``, ``lre_engine_pkg.sv:120``,
``lre_timebase.sv:130``). Four mutants fell in the merge and its links, and every run
caught them. COVERAGE_RESULT

Synthesis
---------

``make synth-top``:

.. list-table::
   :header-rows: 1

   * - Figure
     - e7146f7 (single merge)
     - b17fc70 (tree)
     - 5821040 (tree, flat pair table)
   * - cells
     - 34,137
     - 34,667
     - 35,124
   * - flip-flops
     - 6,968
     - 7,491
     - 7,491
   * - cell area (um2)
     - 4,457.4
     - 4,643.1
     - 4,674.5
   * - core flip-flops per scan chain (three chains)
     - about 2,218
     - about 2,392
     - about 2,392

b17fc70 and 5821040 describe the same logic, written differently, and their syntheses differ
by 457 cells. 5821040 is the RTL at the end of this work: 987 cells (2.9%) and 523
flip-flops more than e7146f7.

Not checked
-----------

The layout has not been built with the tree. The floorplan does not yet place the stages at
the crossings and the east edge, and the placer is not fenced, so the timing of the tree is
unmeasured. No flow, constraint or sign-off file names the merge's internals. The flow finds
the event port's registers by connection from the ports, and its comments name the merge
only as a place.
