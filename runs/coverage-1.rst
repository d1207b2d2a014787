Coverage, gate simulation and mutants after the survivors' cases
================================================================

``signoff run --only coverage``, ``--only gatesim`` and ``--only mutants`` on both levels, with
the bench cases added for the surviving mutants and the uncovered branches (commit d4920e4,
on the RTL of commit 786fbcc). The earlier coverage figures are from the RTL before commit
13be028.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines
     - Branches
   * - ``lre_array``
     - before the new cases
     - 99.34% (1,357 of 1,366)
     - 97.38% (483 of 496)
   * - ``lre_array``
     - after
     - 99.86% (1,415 of 1,417)
     - 99.38% (484 of 487)
   * - ``lre_engine``
     - before the new cases
     - 99.66% (578 of 580)
     - 96.04% (194 of 202)
   * - ``lre_engine``
     - after, with the engine's extra bench
     - 100% (578 of 578)
     - 98.97% (192 of 194)

At the engine the top bench alone gives 99.7% of lines and 98.5% of branches, which is what
binds at a release. The twelve top runs take 23.1 s together.

Left uncovered, each reachable only by a run far longer than the bench allows, and not
excluded:

- ``lre_frame_update.sv`` line 63: cwnd saturating at 2^32 needs about 8,000 full frames on
  one connection.
- ``lre_frame_update.sv`` line 192: the byte count passing 2^32, only with ``MAX_DATAGRAM`` 0,
  a very small cwnd and about 8,000 frames.
- ``lre_engine.sv`` line 518, at the top only: recovery-period ageing needs 2^30 ticks
  (6.9 s); the engine's extra bench covers it.

Excluded, each with its reason in the sign-off configuration, because no input reaches them:
the saturating arm at ``lre_frame_update.sv`` line 194 (the count there is always below cwnd),
the else arms at ``lre_step_accumulate.sv`` lines 146 and 147 (no step starts 32 or more below
the frame's largest), the arm that holds the offset at ``lre_walk.sv`` line 199 (the offset
never reaches 64), and the else arm at ``lre_counters.sv`` line 124 (the register decoder
gives only counter numbers 0 to 33).

Cases added
-----------

- ``+test=decoder``: gaps running past 2^62; a clear of ``BAD_FRAMES`` and ``FRAMES`` and
  counting again; 48 frames with random 1-, 2-, 4- and 8-byte fields.
- ``+test=connections``: event windows of 8 MiB and more, which saturate; a held SEND on
  every engine.
- ``+test=time_threshold``: a loss found only by the timer, on every engine.
- ``+test=reset_minimum``: the three resets with ``test_mode`` bypassing the synchronizers;
  this case fails with ``test_mode`` left at 0.
- The bench's ``scan_in`` and ``scan_out`` were 20 bits wide against 36 in the RTL.
- The engine's extra bench (``tests/coverage/lre_engine_long_time_tb.sv``) drives ``now``
  directly: recovery-period ageing, an ACK Delay with bit 19 set, recovery-start compares in
  every bank, RTT samples saturating at 2^28 - 1.
- The reference model gains recovery-period ageing and the 2^32 - 1 saturation of cwnd and
  the byte count.

Gate-level simulation
---------------------

Every run passes on both synthesized netlists, from seeds 1 to 3 and from all ones. The
check's second half, on the final netlists, did not run: no routed database existed then.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``lre_array``
     - 28 of 30
     - 20 of 20
   * - ``lre_engine``
     - 29 of 30
     - 20 of 20

Survivors:

- top 22: a bit 27 of the timer scan's serial compare, which needs times of 2^27 ticks or
  more; the top bench cannot reach them in its run time.
- top 25: bit 23 of one engine's registered copy of ``now``
  (``u_timebase.gen_copy[1].copy[23]`` stuck at 0), which needs 2^23 ticks.
- engine 12: ``lre_lane_setup`` ``out_valid`` without its reset. It changes only the first
  cycle of a reset that lasts at least 4 cycles, and every later stage is reset too; it looks
  equivalent, but the prover did not decide it within its time.

The survivors of the earlier runs (ACK Delay bit 19 and recovery-start bit 19 at the engine;
the splitter, engine 4's timer scan and engine 0's held SEND at the top) are now caught.
Weaknesses of the bench: the engine bench builds its own range descriptors from the model's
decoded frame and sends only good frames; the model's ageing rule assumes that the engine's
idle scan has already run, so the bench leaves 800 idle cycles after each time jump.
