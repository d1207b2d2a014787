Mutant survivors of the RTL proposed for freeze
===============================================

``signoff run signoff/lre_array.toml --only bench,mutants -j 4`` on the RTL and bench of commit
0057a81 (the same at f431557) catches 27 of the 30 mutants drawn over all modules (90%) and 20
of 20 in control logic. The bench passes 17 of 17 items in 106 s, and the mutants check takes
704 s at 4 jobs. Three mutants survive:

.. code-block:: text

   13  rtl/lre_timer_scan.sv:61: u_engine0.u_timer_scan.scan_connection[5] stuck at 0 as the
       condition of 'recovery_open[scan_connection]', in the logic of u_engine0.u_timer_scan.needed
   24  rtl/lre_engine_pkg.sv:120: 'a[i] && !b[i]' stuck at 0 in 'greater[i + width] ||
       (equal[i + width] && greater[i])', in the logic of u_engine2.u_step_accumulate.u_step.d
   27  rtl/lre_timebase.sv:130: u_timebase.gen_copy[1].copy[23] stuck at 0

None of them can be caught by a run of the top bench within its budget. The fault behind each
is now caught by a test at the level where time is an input, and the three stay listed as
survivors of the top's mutants check.

What each survivor needs
------------------------

Survivor 27 changes engine 1's view of ``now`` only once ``now`` reaches 2^23 ticks.

Survivor 24 sits in the compare of bank 1 of engine 2. In the mutated netlist its leaf is bit 27
of the bank's read data (the send time) against bit 27 of the recovery start, at the first level
of the tree. It shows only when the send time has bit 27 set, the recovery start has it clear,
and bits 30 to 28 agree. Both are values of ``now`` since the last core reset (an OPEN closes
the recovery period and clears the flight bits), so ``now`` must reach 2^27 ticks wherever the
recovery start is placed.

Survivor 13 makes engine 0's scan test ``recovery_open`` of connection c mod 32 instead of c
when it decides whether to probe. The probe's own flag is taken from the right connection, so
only two things change. A recovery period of connections 32 to 63 is never probed, and so
never closed by age, which shows after 2^30 ticks. And some idle cycles carry a probe that finds
nothing to do, or none where one was due. A probe holds the sent-port commands and the first
step of a frame of its own connection for up to three cycles. The interface specification
leaves that timing free, and the bench judges every result by time bounds rather than by cycle,
so a run that failed on it would test timing that the specification does not give.

``now`` adds at most 3 ticks per ``core_clk`` cycle. No register offsets it or scales it, a
time reset holds it, and a core reset restarts it from 0, so the only way to large times at the
top is to let them pass. A scratch run of the top bench with the time clock free and no traffic
takes 13.2 s of CPU for 200,000 cycles (15,200 cycles/s). With ``time_clk`` at 0.4 ns, outside
the specification's 6.4 ns, so that the 3-tick limit binds, it takes 26.2 s (7,600 cycles/s).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Ticks needed
     - Core cycles at the specification's clocks
     - Top bench CPU at 15,200 cycles/s
     - At 3 ticks per cycle
   * - 27
     - 2^23 = 8,388,608
     - 44.6 M
     - 2,930 s
     - 2.80 M cycles, 370 s
   * - 24
     - 2^27 = 134,217,728
     - 713 M
     - 46,900 s
     - 44.7 M cycles, 5,900 s
   * - 13
     - 2^30 = 1,073,741,824
     - 5.70 G
     - 375,000 s
     - 358 M cycles, 47,000 s

The sign-off allows 40 s of CPU for all twelve top runs together (13.6 s now) and stops each
mutant run after 44 s. ``design.json`` already lists twelve runs, the most that the sign-off
takes, so a new top run would also have to displace one of them.

Tests added
-----------

``now`` is an input of ``lre_engine`` and the timebase is a module of its own, so the faults
are tested there:

- ``make test-timebase`` (``tests/timebase/lre_timebase_tb.sv``, in CI after the engine test)
  runs ``lre_timebase`` alone at the specification's periods (1.204 and 6.4 ns) to 2^23 + 4,096
  ticks: 44.6 M core cycles and 8.39 M time edges in 19.1 s of CPU, and 5 s to build. At every
  tick it compares each engine's copy of ``now`` with the register's copy, and ``now`` with the
  time edges that the bench counts (no more than 3 ticks behind). The top's configuration plants
  survivor 27 as a fault (``tests/faults/timebase_copy_bit23.patch``), which the test must
  catch.
- The engine's long-time bench, ``+test=ageing``: connection 40 opens a recovery period and ages
  beside connection 1, while connection 8, with the same low five bits, has none.
- The engine's long-time bench, new run ``+test=recovery_bits``: for each k from 11 to 31, a
  recovery start at 2^k - 2 and losses sent at 2^k + 2, one in each bank over connections 20
  to 27, so that each lane's compare alone decides a window reduction. It checks 336 events in
  13,400 cycles and 0.1 s of CPU.

Each test was run on the clean RTL and on a scratch copy with the survivor's change written in
by hand (the fault check repeats the first):

.. list-table::
   :header-rows: 1

   * - Change
     - Test
     - Clean RTL
     - Changed copy
   * - engine 1's copy of ``now``, bit 23 stuck at 0
     - ``make test-timebase``
     - TEST PASS, 19.1 s
     - TEST FAIL, 4,098 errors from 2^23 on; ``signoff --only faults``: pass
   * - ``needed`` reads ``recovery_open`` of ``scan_connection[4:0]``
     - engine ``+test=ageing``
     - BENCH PASS
     - BENCH FAIL, event mismatch on connection 40 in each space
   * - bank 1's leaf ``a[27] && !b[27]`` stuck at 0
     - engine ``+test=recovery_bits``
     - BENCH PASS
     - BENCH FAIL, event mismatch on connection 21 at 2^27

One more case came out of the engine's own mutants check. Its run on 0057a81 (263 s at 4
jobs) leaves two survivors: the lost reset of ``u_lane_setup.out_valid``, listed since
``coverage-1.rst``, and ``'head.kind != SENT_OPEN'`` stuck at 0 in the sent port's drop. The
second lets a SEND or RETIRE for a closed connection through uncounted, and no top run sent
one. ``+test=connections`` now sends a SEND and a RETIRE for the closed connection 62 on every
engine and reads the counters (394 cycles more, 8,527 in all).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - 0057a81
     - a9e09a5
   * - Top bench
     - 17 of 17, 13.6 s of simulation
     - 17 of 17, 15.2 s of simulation
   * - Top mutants, all modules
     - 27 of 30 (90%), 704 s at 4 jobs
     - 27 of 30 (90%), 707 s at 4 jobs
   * - Top mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Engine mutants, all modules
     - 28 of 30 (93.3%), 83.3% by the top bench alone
     - 29 of 30 (96.7%), 86.7% by the top bench alone, 243 s at 4 jobs
   * - Engine mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Engine coverage, lines and branches
     -
     - 100% (578 of 578), 98.97% (192 of 194)
   * - Top coverage, lines and branches
     - 99.87%, 99.02% (README)
     - 99.87%, 99.02%, 131 s at 4 jobs
   * - Top fault check (``--only faults``)
     -
     - 1 of 1, 52 s

The top's survivors 13, 24 and 27 remain, each for the reason above. The tests under Tests
added catch their faults, but the top's mutants check does not run them. At the engine, the
figure by the top bench alone, which is what binds at a release, passes the 85% bar now
(83.3% before). The engine's one survivor is the lost reset of ``u_lane_setup.out_valid``.

The engine's mutants figure after the change is from a run at a9e09a5. Its coverage is from a
run at 185e610, before the closed-connection case, which still read 28 of 30 mutants. Not run:
gate-level simulation at either level, and ``make ci`` as a whole. The engine cases were not
tried against the engine check's own draw, which holds neither of the two faults.
