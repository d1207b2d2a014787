One-packet ranges in one step
=============================

Design review row 17 had a one-packet range hold its engine for four cycles, and
``+test=one_cycle_range`` failed at 115 one-packet frames per 1,000 cycles against the
decoder's 333. This record covers the change to the engine that closes it, from the RTL of
commit e7146f7 (before) to commit 670b0c4 (after), and the runs that judged it.

Cause
-----

Two limits stacked. The last descriptor of every frame covers the window down to its bottom,
so a frame of one packet walked 32 numbers in four steps. And the first step of a frame waited
while an older frame of its connection was anywhere in S2 to S6, so even a frame of one step
could follow another of its connection only six cycles later, beside its commit. The run as
extended here (the bench of commit 319f83b), built on the RTL of e7146f7, shows both and fails
16 checks:

.. code-block:: text

   FIGURE one_range_frames_per_kcycle 111
   BENCH FAIL cycle 6468: one-packet frames retire at 111 per 1,000 cycles, below the decoder's 333
   run one_cycle_range: spacing 3: events of the first two 9 cycles apart, 111 frames per 1,000 cycles

Fix
---

Walk control now ends a frame's walk at the step that reaches 2 below the stored largest
acknowledged of its space. Once a frame with that largest has committed, sender rules 1 and 2
leave nothing in flight further down, so the skipped lanes could never be acknowledged or
lost, and every result of the specification stays as it was, provided that the peer
acknowledges only packets that were sent. The message model asserts this for every frame. The engine takes the stored largest from ``lre_walk_floor``, eight copies of
the last stored ones (connection, space and bits 21:0), and walks the whole window of a frame
without a copy. A copy for every connection, tried first, gave 45,871 cells and 9,019
flip-flops in the same synthesis and was dropped for its size.

A second frame of a connection now waits only while the first is in S2 or S3, or in S4 when
the first leaves a packet 1 or 2 below its largest to the time threshold. S2 and S3 remove
the flight bits that the first frame clears in S6 and S7 and take its recovery state, the S3
frame registers follow its commit, and S5 takes the commit of its cycle. The pipeline model
carries the same stalls and paths and checks the context version that S3, S5 and S6 use.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e7146f7)
     - After (670b0c4)
   * - One-packet frames per 1,000 cycles, two-beat frames back to back
     - 115 (the run as it stood); 111 (the extended run)
     - 333, against the decoder's 333
   * - One-beat frames of one connection 1 to 8 cycles apart, per 1,000 cycles
     - 111 at every spacing
     - 333, 333, 333, 250, 198, 166, 142, 125
   * - Cycles between the events of the first two frames of each stream
     - 9 at every spacing
     - 3, 3, 3, 4, 6, 6, 7, 8
   * - Committed context in the second frame's registers, first frame in P in cycle 0
     - end of cycle 8 for a second frame in P by cycle 6
     - end of cycle 7 by cycle 4, end of cycle 8 in cycle 5 or 6
   * - Engine cells, flip-flops (``make synth-engine``)
     - 38,444, 7,390
     - 41,104, 7,670
   * - Engine cell area with macros (synthesis report)
     - 12,649.4 um2
     - 12,925.1 um2
   * - ``+test=workload``, ranges per 1,000 cycles
     - 1,000
     - 1,000

The context row follows from the first-step cycles of the Design specification's section
"Context visibility", which the event spacing above confirms; the bench sees only the top's
ports and does not read the registers themselves. At spacing 5 the second frame's first step
meets the first frame in S6, which holds the memory port, and goes a cycle later.

Sign-off and models
-------------------

The sign-off figures below come from commit 670b0c4: ``signoff run --only
lock,design,bench,mutants -j 4`` at both levels into ``build/signoff/range_top`` and
``build/signoff/range_engine``, and ``--only coverage`` into folders of their own. The lock
and design checks passed at both levels. ``make model`` and ``make test-engine
test-timebase`` ran on the same models and RTL, before the last two bench commits.

.. code-block:: text

   lre_array   PASS  bench     17 of 17 items passed, 134 s
   lre_array   PASS  mutants   2 of 2 items passed, 780 s
   lre_engine  PASS  bench     15 of 15 items passed, 246 s
   lre_engine  PASS  mutants   2 of 2 items passed, 369 s
   lre_engine  PASS  coverage  7 of 7 items passed, 158 s
   lre_array   PASS  coverage  8 of 8 items passed, 138 s

.. list-table::
   :header-rows: 1

   * - Check
     - Before (mutants-3, coverage-1 and README)
     - After
   * - Top mutants, all modules / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 20 of 20; the same three long-time survivors, now numbered 14, 25 and 27
   * - Engine mutants, all modules / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20; survivor 13, the lost reset of ``u_lane_setup.out_valid``
   * - Engine coverage, lines / branches
     - 100% / 99.0%
     - 100% (620 of 620) / 99.10% (221 of 223)
   * - Top coverage, lines / branches
     - 99.87% / 99.02%
     - 99.87% (1,530 of 1,532) / 99.44% (536 of 539)
   * - ``make model``
     - 3 models pass
     - 3 models pass: 2,070,470, 2,561,622 and 1,275,048 states, 1 min 58 s
   * - ``make test-engine test-timebase``
     - pass
     - pass

The first mutants runs, of the top on 839c402 and of the engine on 2726f37, left three
survivors in the new logic. Each is caught since by a case of ``+test=one_cycle_range``, seen
to fail on a copy of the RTL with the change written in by hand:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Case that catches it
     - Changed copy
   * - top 97
     - ``u_engine5.u_walk_floor.write`` inverted: a bad frame's largest is copied
     - a frame 2^19 above the stored largest, then one over a window in flight, on every
       engine
     - event mismatch on every engine, 23 losses of ``one packet 1031`` unreported
   * - engine 93
     - a write takes the copy of its connection's other space
     - one connection's one-packet frames of spaces 1 and 2 in turn
     - 301 frames per 1,000 cycles
   * - engine 108
     - one copy never taken as the oldest
     - bursts on eight connections in turn
     - 330 frames per 1,000 cycles, with the copy of the fourth connection left out

Faults written by hand into copies of the RTL, one at a time, show what the run catches in
the forwarding itself:

.. list-table::
   :header-rows: 1

   * - Fault
     - ``+test=one_cycle_range``
   * - S3 keeps the flight bits that an older frame in S6 clears
     - event mismatch (repeat cases)
   * - S2 keeps the flight bits that the commit of its cycle clears
     - event mismatch (repeat cases)
   * - the frame registers do not take the commits of their connection
     - event mismatch (repeat cases)
   * - a first step in S3 beside a commit loads the memory read
     - event mismatch (repeat cases)
   * - S3 ignores a recovery period that an older frame opens
     - event mismatch (``one packet 1030``)
   * - a first step goes beside an older frame in S4 with time candidates
     - the engine's simulation check stops the run; without that check, event mismatch on
       the time-threshold losses (``one packet 2017``), which the case was added for


What was not run
----------------

The physical flow was not run on the new RTL. The new paths (the S7 commit into S2, S3, the
frame registers and S5, the S6 masks into S3, and the copy's lookup at the head of the range
buffer) are therefore not timed, and the engine's starting utilization in its frozen outline
is not measured: if it grows like the synthesized area (2.2%), it reaches about 55.6%
against 54.4% on engine-route-4. Gate-level simulation, equivalence and the other sign-off
checks after synthesis were not run, nor was ``make test-one-cycle-range`` itself, whose
recipe builds with 8 jobs; the same bench run passed in both sign-off bench checks and in a
build of its own. The pipeline model is too small for the walk floor to end a walk early,
so the floor rests on the message model's check.
