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

Follow-up. New bench cases were written for survivors 6, 14, 15, 19 and 22 (a sweep over all
512 connections, large RTT samples and INIT_RTT values, sends at growing distances after a
recovery start); see the run table for whether they landed. Until the draw passes, the
mutant checks stand in ``signoff/pending``.
