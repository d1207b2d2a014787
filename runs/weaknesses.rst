Sent-port waits, the timer under command streams, and a reset of one cycle
============================================================================

Two weaknesses of the engine were found by reading its RTL as proposed for freeze (commit
e7146f7, RTL of 0057a81), and one engine mutant survived every bench. Each got a directed run of
the engine's bench with time as an input (``tests/coverage/lre_engine_long_time_tb.sv``), which
the engine's sign-off runs as ``[[extra_bench]]`` cases and ``make test-engine-ports`` runs
alone. The two weaknesses failed their runs and were fixed in ``rtl/lre_engine.sv`` and
``rtl/lre_sent_port.sv``; the mutant's run passed on the clean RTL and failed on the mutant.

Commands held by a timer probe
------------------------------

``check_busy`` held the sent port's head command while a probe of its connection was issued or
in any of its three stages, for every kind of command, whether or not the probe found a loss
time due. A connection with a loss time in each space is probed three times in a row, 12
cycles. ``+test=probe_wait`` gives connection 1 a loss time in each space, 112,500 ticks ahead,
and offers 600 SEND and RETIRE commands on it at one every other cycle, then the same on
connection 2, which has none:

.. code-block:: text

   run probe_wait: connection 2, gap 1: 600 commands, 0 cycles with sent_valid and no sent_ready, longest wait 0 cycles
   run probe_wait: connection 1, gap 1: 600 commands, 63 cycles with sent_valid and no sent_ready, longest wait 8 cycles
   BENCH FAIL cycle 2924: connection 1, gap 1: commands waited 63 cycles at the port (longest 8) with no frame or walk of their connection

The interface specification listed only frames and walks as reasons for a command to wait and
gave no bound on the wait. It now states that the port takes one command per cycle and lists
every wait. A probe reads the per-space state and the recovery start, which a SEND or RETIRE
does not change, so these now wait only from the cycle in which the probe starts a walk
(commit c3ba80b). An OPEN still waits for every probe of its connection, because a probe that
read the state before the OPEN would start a walk on it. A timer walk's first step now waits
for a command of its connection in the apply stage, so that the walk reads the flight map
after that command.

Timer held off by a command stream
----------------------------------

A probe issued only with ``port_free``, which required an empty apply stage, and with no
command of its connection there. An unbroken stream keeps the apply stage full, so the scan
stopped at the first space with a loss time. ``+test=command_stream`` lets connection 1's loss
time pass 50 cycles into a stream of 1,984 commands on connections 2 to 63 (SEND, then RETIRE,
then OPEN), with a bound of 1,000 cycles from the change of ``now`` to the TIMER event:

.. code-block:: text

   run command_stream: no stream: TIMER event 21 cycles after now passed the loss time
   run command_stream: SEND stream: TIMER event 1959 cycles after now passed the loss time, the stream ended 1935 cycles after it
   BENCH FAIL cycle 2747: SEND stream: TIMER event 1959 cycles after the loss time, bound 1000

The RETIRE and OPEN streams read the same. Only an OPEN takes the context port that a probe
reads, so the probe now waits for an OPEN alone. Two scratch copies under ``build/`` showed
what else was needed. With that change and the OPEN spacing below, but without the SEND
spacing, the RETIRE and OPEN streams passed and the SEND stream did not (1,949 cycles): the
probe got through and the walk started, and then each step lost a ring bank to the SEND in the
apply stage in every cycle. With the SEND spacing but without the OPEN spacing, the OPEN stream
failed (1,959 cycles). Commit f0c405f therefore also keeps a SEND from following a SEND while
a frame or walk is in progress, and an OPEN from following an OPEN, so that the walk and the
probes get the banks and the context port at least every other cycle. The bound of 1,000
cycles is derived in the interface specification (192 spaces of at most 5 cycles, then the
walk); the interface gave none before.

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL (e7146f7)
     - Probe fix (c3ba80b)
     - Stream fix (f0c405f)
   * - ``probe_wait``, connection 1, stall cycles (longest wait)
     - 63 (8), fail
     - 0 (0), pass
     - 0 (0), pass
   * - ``command_stream``, no stream
     - 21
     - 21
     - 157
   * - ``command_stream``, SEND stream
     - 1,959, fail
     - 1,959, fail
     - 59, pass
   * - ``command_stream``, RETIRE stream
     - 1,959, fail
     - 1,959, fail
     - 77, pass
   * - ``command_stream``, OPEN stream
     - 1,959, fail
     - 1,959, fail
     - 107, pass
   * - ``short_reset``
     - pass
     - pass
     - pass

The TIMER figures are cycles from the change of ``now`` to the event. The case without a stream
moved from 21 to 157 cycles because the scan stood at another space when ``now`` changed; both
are within one pass of the scan. With the stream fix, the SEND stream stalls the port for 5
cycles in 1,984 and the OPEN stream runs at one OPEN every other cycle (1,982 stall cycles).

Lost reset of the S2 valid flag
-------------------------------

The engine's mutant ``rtl/lre_lane_setup.sv:33: reset_n stuck at 1 in 'out_valid <= 1'b0;'``
survived the top bench and the engine's own cases. The flag then takes ``step_valid`` at the
reset edge, which is 0 from the second cycle of a reset on, so the mutant shows only after a
reset of exactly one cycle at the engine's flip-flops, with a walk step issued in that cycle.
The top gives every engine at least three cycles of reset, so only the engine's own port can
show it. ``+test=short_reset`` gives the engine one cycle of reset (``core_rst_n`` low at one
edge) at 20 offsets from a frame's first descriptor, with commands waiting behind the frame,
and checks that nothing comes out afterwards and that an OPEN offered in the first cycle after
the reset opens afresh. On a copy with the reset branch removed by hand
(``tests/faults/lane_setup_valid_reset.patch``, now a ``[[fault]]`` of the engine's sign-off
with ``make test-engine-ports``):

.. code-block:: text

   BENCH FAIL cycle 228: output after reset: evt_valid 1 range_credit 0 range_dropped 0 sent_held 0 sent_dropped 0
   BENCH FAIL cycle 229: unexpected event: engine 0 kind 0 conn 5 space 2 largest 0000000b acked 00000000 lost 00000f00 window 150

The last step of the frame in progress went on through S3 to S7 after the reset and committed.
The clean RTL passes at every offset.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - e7146f7 (``base_engine``)
     - f0c405f
   * - Engine bench (``weak_engine``)
     - 15 of 15
     - 15 of 15, and the six cases of the engine's extra bench pass
   * - Engine mutants, all modules (``weak_engine``)
     - 29 of 30, survivor 12 (``out_valid``)
     - 30 of 30, survivor 12 caught by ``short_reset``; the same draw
   * - Engine mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Engine coverage, lines and branches (``weak_engine_coverage``)
     - 100% (578 of 578), 98.97% (192 of 194)
     - 100% (578 of 578), 98.97% (192 of 194)
   * - Engine faults (``weak_engine_faults``)
     - 1 of 1
     - 2 of 2, the new fault included
   * - Top bench (``weak_top``)
     - 17 of 17 (mutants-3)
     - 17 of 17
   * - Top mutants, all modules / control (``weak_top``)
     - 27 of 30 / 20 of 20 (mutants-3)
     - 27 of 30 / 20 of 20, the same survivors 13, 24 and 27
   * - Top coverage, lines and branches (``weak_top_coverage``)
     - 99.87%, 99.02% (mutants-3)
     - 99.87% (1,488 of 1,490), 99.02% (505 of 510)

The engine runs were ``signoff run signoff/lre_engine.toml --only lock,design,bench,mutants -j
3`` (393 s of mutants), ``--only coverage`` and ``--only faults``, and the same for
``signoff/lre_array.toml`` (868 s of mutants), at commit f0c405f with the bench of e1e98b3. The
engine's figures before the change are from the same commands on a checkout of e7146f7. The
mutant draw is the same before and after at the engine. The engine's own bench alone still
covers 99.7% of its lines and 97.4% of its branches, as before.

Not checked
-----------

The changed paths have not been through placement or routing. The sent port's check stage now
decodes the head command's kind into its wait, and in engine-place-1 the sent port's read
pointer to the apply stage was the worst setup path of the engine. A scratch synthesis of both
RTLs with the flow's script (threads pinned to 3), timed by OpenSTA at SS with ideal wires,
gives:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - e7146f7
     - f0c405f
   * - ``u_sent_port``, worst slack
     - 447.8 ps
     - 435.2 ps
   * - ``u_walk``, worst slack
     - 443.4 ps
     - 440.5 ps
   * - ``u_timer_scan``, worst slack
     - 438.2 ps
     - 425.5 ps
   * - whole engine, worst slack (``u_event_queue``, unchanged)
     - 244.6 ps
     - 269.8 ps
   * - Cells
     - 38,444
     - 36,628

Gate-level simulation, the Murphi models and the layouts were not run. The pipeline model
starts a timer walk in one step with no probe stages, so it never had commands wait for a
probe, and it leaves out the SEND and OPEN spacing and the timer walk's wait for a command in
the apply stage.

Found while correcting the interface specification
--------------------------------------------------

Reading the RTL against the interface specification's corrected sentences (commits b96faff and
8df5c0f) showed three places where the reference model or the specification still differs
from the design. None was changed, and no bench run covers the first two:

- The reference model reports an ERROR event's largest only once the First ACK Range is
  complete. The decoder reports it as soon as Largest Acknowledged is complete and the frame
  has a byte of its First ACK Range, so a frame cut inside a multi-byte First ACK Range gives
  Largest Acknowledged in the RTL and 0 in the model. No bench frame is cut there.
- The reference model counts one dropped descriptor for a bad frame of a connection that is not
  open, with a warning that the count is free. The specification now bounds it at one
  descriptor for each range that reaches into the window, which the RTL meets (4, 3 and 2
  descriptors for bad frames with 4, 3 and 2 such ranges, in a scratch run).
- The interface specification, section "Timer", defines an idle cycle as one with the range
  buffer empty and no step of walk control. The RTL also needs no frame waiting for its next
  descriptor, no descriptor held at walk control and no drop in progress.
