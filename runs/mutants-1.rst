First mutant runs
=================

With every bench run passing (commit d79ade3), ``signoff run --only bench,mutants`` was run on
both levels. Both miss the 85% bar of the draw over all modules and pass the control draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (85% needed)
     - Control logic (70% needed)
     - Time
   * - ``lre_array``
     - 24 of 30 (80%)
     - 18 of 20
     - 848 s at 6 jobs
   * - ``lre_engine``
     - 24 of 30 (80%)
     - passed
     - 466 s at 4 jobs

Survivors at the top:

.. code-block:: text

   6   rtl/lre_skid_buffer.sv:83    sent-port skid buffer of engine 3, spare entry bit 3 stuck at 1
   13  rtl/lre_timer_scan.sv:61     scan_connection[5] stuck at 0 in recovery_open[scan_connection]
   14  rtl/lre_clock_gate.sv:10     a flight-map row clock gate's test enable stuck at 1
   15  rtl/lre_flight_map.sv:36     engine 6 flight bit 1653 (connection 51, slot 21) read as 0
   19  rtl/lre_frame_update.sv:78   carry bit 16 of the smoothed-RTT update stuck at 0
   22  rtl/lre_engine_pkg.sv:120    one leaf of the send-time against recovery-start compare

Survivors at the engine: the ACK delay bit 19 (``lre_walk.sv:212``), the timer scan's space
test for recovery ageing (``lre_timer_scan.sv:61``), two leaves of the serial compare
(``lre_engine_pkg.sv:114`` and ``:120``), bit 21 of the smoothed-RTT update
(``lre_frame_update.sv:78``) and a lost reset of ``u_lane_setup.out_valid``.

Diagnosis. The bench keeps RTT values, ACK delays and time differences small, uses 16 of the
64 connections of each engine, and never lets ``now`` run far past a recovery start, so high
bits of times and most connections' flight bits are never exercised. The survivors in the
recovery-ageing scan only change behaviour after 2^30 ticks, which no top-level run reaches;
the engine-level test (``make test-engine``) covers ageing itself but is not part of the
sign-off bench.

Follow-up. New bench cases were written for the survivors (commit d213934): a sweep over all
512 connections with full windows, large RTT samples and INIT_RTT values with high bits set,
four sends queued behind a held SEND on engine 3, and sends at growing distances after a
recovery start. All twelve runs still pass, in 16 s together. The mutant checks were then run
again on the same draw.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
     - Time
   * - ``lre_array``
     - 28 of 30, passed
     - 18 of 20, passed
     - 770 s at 7 jobs
   * - ``lre_engine``
     - 26 of 30, passed
     - passed
     - 379 s at 6 jobs

Mutants that still survive, each a known weakness of the bench:

- Top 13 and engine 2 (``lre_timer_scan.sv:61``): the choice of connections and spaces for
  the recovery-age probe. Within the specification this changes only when idle probes
  happen, until a recovery period is 2^30 ticks old, which no top-level run reaches. The
  engine-level test ``make test-engine`` reaches it but is not part of the sign-off bench.
- Top 22 and engine 18 (``lre_engine_pkg.sv:114`` and ``:120``): leaves of the serial compare
  of send time against recovery start at bit positions above 13, which need ``now`` to pass
  2^14 ticks or more after a recovery start.
- Engine 1 (``lre_walk.sv:212``): bit 19 of the ACK delay register. By reading the RTL, it
  can matter only for ACK delays of 2^19 ticks (3.4 ms) or more with a larger
  ``MAX_ACK_DELAY``, which the bench does not send; not confirmed by a run.
- Engine 12 (``lre_lane_setup.sv:33``): a lost reset of the lane-setup stage's valid flag.
  Its effect after reset was not analysed.
- Control 100 and 102: idle-scan advance and the idle condition during a dropped frame. By
  reading the RTL, they change only the timing of probes; not confirmed by a run.
