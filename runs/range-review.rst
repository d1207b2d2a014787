Review of the one-packet range change
=====================================

The change that lets a one-packet range finish in one walk step (the walk floor in
``lre_walk_floor`` and the forwarding between stages, commit 5dee8fa and the merge 61ed6c0)
was reviewed against the requirements and both specifications. The review found six faults,
now rows 33 to 38 of the design review, and reopened row 17. Its cases were ported into the
engine bench as five runs. Three of them pass and joined the engine's sign-off runs. The two
that measure the 8-cycle context bound and the ceil(N / 8) walk cycles fail, and
``make test-context-bound`` runs them.

Cause
-----

The specifications gave the bound and the walk cycles of a range without their conditions.
A second frame sees the first one's state 8 cycles after the first entered only when the
first takes its first step in cycle 1, walks one step, and nothing else holds either frame's
first step. A SEND applied in the first step's cycle takes its banks, an OPEN or an older
commit takes the memory ports, and four events waiting at the port hold every event slot. Each
cycle of such a wait moves the first frame's commit, and so the bound, by one cycle. A pair
without a walk-floor copy walks the whole window in four steps, and a frame in recovery takes
an empty step first. A range of 8 new packets walks down to 2 below the copy, 11 numbers in
two steps.

The walk floor replaces its copies in the order in which pairs first got one, not by recency
as the specification said. A peer that acknowledges a packet never sent leaves the stored
largest above every packet in flight, so that later frames pass over packets far below it,
packets sent later included. Both are now specified as built.

A timer walk counted the numbers below a stored largest under 32 as if the space ended at 0.
Packet numbers wrap at 2^32, so a timer walk below a largest of 1 missed 2^32 - 1, and below
0 it missed both packets:

.. code-block:: text

   BENCH FAIL cycle 423: event mismatch (timer)
     expected engine 0 kind 1 conn 1 space 2 largest 00000001 acked 00000000 lost 00000006 window 406
     seen     engine 0 kind 1 conn 1 space 2 largest 00000001 acked 00000000 lost 00000002 window 406
   BENCH FAIL cycle 434: event mismatch (timer)
     expected engine 0 kind 1 conn 2 space 2 largest 00000000 acked 00000000 lost 00000006 window 406
     seen     engine 0 kind 1 conn 2 space 2 largest 00000000 acked 00000000 lost 00000000 window 406

Fix
---

A timer walk now counts a whole window below every largest (``lre_walk``, commit 7d6cd9b).
Its floor still ends it after one step, and the tag check passes over the slots of numbers
that were never sent. The other findings change no RTL. A first step that went ahead of SEND
writes and commits, or a second memory port, would change the pipeline and needs a review of
its own, so the misses of rows 33 and 34 stay open in ``signoff/pending`` (``context_bound``).

Runs
----

The bench measures from its ports. A frame's first descriptor is in the range port register
in the cycle after it is driven, and its event is offered in the cycle after its commit. A
second frame's memory read is done at the end of the cycle after its first step, as the
design specification counts it. The runs below are from commit d4e13a9.

.. code-block:: text

   run context_bound: SEND 1 cycles ahead: first frame commits in cycle 8, second frame's read done in cycle 6, state seen 9 cycles after the first entered (bound 8)
   run context_bound: two frames ahead: first frame commits in cycle 7, second frame's read done in cycle 8, state seen 9 cycles after the first entered (bound 8)
   run context_bound: 7 of 11 cases within the bound of 8 cycles
   run walk_cost: round 1, pair 0: range of 1 packets in the port in cycle 0, commit in cycle 10, walk control held 4 cycles (ceil(N / 8) = 1)
   run walk_cost: eight new packets: range of 8 packets in the port in cycle 0, commit in cycle 8, walk control held 2 cycles (ceil(N / 8) = 1)

.. list-table:: Engine bench runs
   :header-rows: 1

   * - Run
     - Case
     - Before (bench of 6d82d81, RTL of 61ed6c0)
     - After (d4e13a9)
   * - ``context_bound``
     - two one-packet frames of a connection, nothing else
     - 8 cycles
     - 8 cycles
   * - ``context_bound``
     - a SEND of another connection applied in the first step's cycle (offered 1 cycle
       ahead; 0, 2 and 3 cycles give 8)
     - 9 cycles, fail
     - 9 cycles, fail
   * - ``context_bound``
     - an OPEN of another connection applied in that cycle (offered 1 cycle ahead)
     - 9 cycles, fail
     - 9 cycles, fail
   * - ``context_bound``
     - one-packet frames of two other connections just ahead
     - 9 cycles (10 to the frame registers), fail
     - the same, fail
   * - ``context_bound``
     - four events waiting, ``evt_ready`` low until cycle 4
     - 12 cycles, fail
     - 12 cycles, fail
   * - ``walk_cost``
     - nine pairs in turn, one-packet ranges 20 cycles apart, two rounds
     - 4 cycles each (18 of 18), fail
     - the same, fail
   * - ``walk_cost``
     - second frame of a pair without a copy
     - 11 cycles, fail
     - 11 cycles, fail
   * - ``walk_cost``
     - one-packet range in recovery, and a second frame behind it
     - 2 cycles, 9 cycles, fail
     - the same, fail
   * - ``walk_cost``
     - range of 8 new packets with a copy
     - 2 cycles, fail
     - 2 cycles, fail
   * - ``floor_order``
     - pairs 0 to 7 store, pair 0 again, pair 8; then pairs 1 and 0
     - 1 and 4 cycles, pass
     - pass
   * - ``wrap``
     - timer walks below a stored largest of 1 and of 0
     - lost masks 0x2 and 0x0, fail
     - 0x6 and 0x6, pass
   * - ``unsent``
     - 40 acknowledged with 0 to 25 sent, then 16 to 25
     - 18 to 25 acknowledged, 16 and 17 not, no TIMER event, pass
     - pass

The six earlier runs of the engine bench pass after the change as before.

Sign-off
--------

``signoff run --only lock,design,bench,mutants -j 3`` ran at commit 7d6cd9b on the engine
(``build/signoff/rr_engine``), with the three new runs among the extra bench's nine, and on
the top (``build/signoff/rr_top``). Lock and design passed at both levels. The engine's run
was repeated at d4e13a9 (``build/signoff/rr_engine_head``) with the same results, bench in
263 s and mutants in 382 s. ``make test-engine`` and ``make test-engine-ports`` pass at
d4e13a9.

.. code-block:: text

   lre_engine  PASS  bench        15 of 15 items passed, 284 s
   lre_engine  PASS  mutants      2 of 2 items passed, 419 s
   lre_array   PASS  bench        17 of 17 items passed, 272 s
   lre_array   PASS  mutants      2 of 2 items passed, 922 s

.. list-table::
   :header-rows: 1

   * - Check
     - Before (one-cycle-range, 670b0c4)
     - After (7d6cd9b, engine again at d4e13a9)
   * - Engine bench
     - 15 of 15
     - 15 of 15
   * - Engine mutants, all modules / control
     - 29 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Top bench
     - 17 of 17
     - 17 of 17
   * - Top mutants, all modules / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20

The top's three survivors are the long-time ones of the earlier runs, now numbered 13, 26 and
28: the timer scan's recovery term (``lre_timer_scan`` line 61), a serial-compare leaf of
``u_engine2.u_step_accumulate`` (``lre_engine_pkg`` line 121) and bit 23 of engine 1's copy of
``now``. Each shows only once ``now`` passes 2^30, 2^27 or 2^23 ticks, beyond the top bench's
time, and the engine's long-time runs and ``make test-timebase`` catch the same faults. No
engine mutant survived. Mutant 13, the lost reset of ``u_lane_setup.out_valid``, which
survived the one-cycle-range run, is caught by ``+test=short_reset``.

Not run
-------

Coverage, gate-level simulation, synthesis and the physical flow were not run on the changed
walk, whose timer count loses a comparator and a multiplexer. The top's sign-off ran at
7d6cd9b only, because d4e13a9 changes nothing that the top's bench reads.
