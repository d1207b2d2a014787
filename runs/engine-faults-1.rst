Engine faults at the ports: sent-port wait, RTT sample, walk-floor write
========================================================================

Three faults of ``lre_engine`` seen at the ports of ``lre_array`` on the design of commit
d691256 (review rows 41 to 43). Each got runs of the engine's long-time bench
(``tests/coverage/lre_engine_long_time_tb.sv``) that were run on the RTL of d691256, where
they fail, and on the repaired RTL, where they pass. The figures are quoted from the
commits that added the runs and the repairs (named below); the layout of the repaired engine
is ``runs/engine-route-8.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of d691256
     - Repaired RTL
     - Commits
   * - ``own_frames``: A's peer acknowledges packet 5 every 4 (and 1, 8) cycles while a SEND
       of A and SENDs of B's packets 10 to 25 wait
     - BENCH FAIL, 34 failures (packet 10 of B reported 0 times as acknowledged)
     - BENCH PASS
     - bcbac7c, c59f3ae
   * - ``other_frames``: one-packet frames of other connections back to back or 2 cycles
       apart while six SENDs wait; every command taken within 11 cycles of its offer
     - BENCH FAIL, 26 failures (a command taken 1,485 cycles after its offer)
     - BENCH PASS, longest port wait 6 cycles
     - bcbac7c, c59f3ae
   * - ``port_stress``: 30,000 cycles of random commands beside random frames, same bound
     - BENCH FAIL, 255 failures (a command taken 19,960 cycles after its offer)
     - BENCH PASS, longest port wait 7 cycles
     - bcbac7c, c59f3ae
   * - ``rtt_sample``: frames whose largest is not ack-eliciting while another packet that
       they newly acknowledge is
     - BENCH FAIL, 4 failures (``smoothed_rtt`` stays 200, window 843, 102 and 103 not lost)
     - BENCH PASS (``smoothed_rtt`` 20, window 421)
     - 87c8eab, 470828d
   * - ``timer_floor``: a timer walk of a pair without a walk-floor copy, then A's peer
       acknowledges 16 to 25
     - BENCH FAIL (acked mask 0x3ff, lost 0x7c00; 0xff and 0 expected)
     - BENCH PASS (acked mask 0xff)
     - c31539d, 3682f79
   * - ``floor_order`` with a timer walk
     - BENCH FAIL (pair 1 held walk control 4 cycles, 1 expected)
     - BENCH PASS
     - c31539d, 3682f79

With the sent-port repair, the engine's simulation also stops a run when a frame or probe of
a connection starts behind a waiting command of it, or when a command misses the bound that
the Interface specification, section "Sent port", states. With walk control's hold removed,
``own_frames`` stops on the first of these.

On the merged RTL (commit 5678313) the 14 long-time runs of the engine's sign-off pass;
``context_bound`` and ``walk_cost`` (``make test-context-bound``, the listed miss of the
context bound) fail as before, with the same figures. The engine's sign-off of run engine-route-9 runs them all in its coverage and
mutant checks, and the ECO level's configuration lists the same runs and planted faults.
