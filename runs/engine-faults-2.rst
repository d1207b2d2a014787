Engine fault: commands behind a SEND held a first step twice
=============================================================

The sent-port repair of ``runs/engine-faults-1.rst`` made a frame's first step wait for
commands of other connections that it had not waited for before (review row 44). A SEND of
connection 4 applied in the cycle of connection 1's first step holds that step for its bank,
and the frame commits in cycle 8, as the design specification's context table gives. A
command right behind the SEND then cost the frame one or two cycles more.

Cause
-----

The head command was refused the flight-map read port in every cycle in which walk control
held a first step (``row_read``), even when that step was waiting for the SEND's bank and
read nothing. The refusal set the command's turn (``check_turn``), so in the next cycle the
turn held the step that could now go, and an OPEN then held it once more in the apply stage
with the context port. A RETIRE or an OPEN reads no flight-map row at all.

Fix
---

Two forms of the fix were run. Both pass the new run below.

#. 53e07bf gave the port to the command in every cycle in which no first step issued, so the
   read address followed ``frame_read``, and added the apply-stage wait of item 3 below. The
   engine's placement of it (``make gds-engine``, stopped after placement) put the first
   step's whole issue decision in front of the flight-map read and the SEND's slot check:
   setup -228.3 ps at SS after global placement and -57.1 ps after repair, from
   ``frame_connection[0]_reg`` through the read mux to ``apply_address[7]_reg``.
#. e36d0b7, the one laid out, keeps the read address on registered state:

   - Only a SEND waits for the read port, and only a SEND takes a turn.
   - Walk control registers ``first_waited`` when a pending first step waited the cycle
     before for nothing but a command of another connection that took its bank, the context
     port or the read port. While it is set, a SEND's turn does not hold the step, and an
     OPEN, or a SEND whose bank the step needs, waits a cycle in the apply stage
     (``command_yield``).
   - A command that the apply stage holds for a commit sets no flag, so an OPEN that waits
     for the commits ahead of it still holds the first steps until it is applied.

Runs
----

``behind_send`` is a new run of the engine's long-time bench. Connections 1 to 7 hold a
stored largest in space 2. A SEND of connection 4, followed by nothing, by a SEND of
connection 5, by a RETIRE of the SEND's packet or by an OPEN of connection 30, is offered 0 to
6 cycles ahead of two one-packet frames of connection 1. The run fails when the first frame
commits after cycle 8.

.. list-table::
   :header-rows: 1

   * - Command behind the SEND
     - 1e123ae, latest commit cycle
     - e36d0b7, latest commit cycle
   * - nothing
     - 8
     - 8
   * - a SEND of connection 5
     - 8
     - 8
   * - a RETIRE of the SEND's packet
     - 9 (lead 1; state seen 10 cycles after the first frame entered)
     - 8
   * - an OPEN of connection 30
     - 10 (lead 1; state seen 11 cycles)
     - 8

On 1e123ae the run gives BENCH FAIL with 2 failures; on e36d0b7 BENCH PASS. The other 14
long-time runs pass on e36d0b7, and no head-wait assertion fires. ``context_bound`` and
``walk_cost`` print the same figures as on 1e123ae and fail as before, the listed miss of the
context bound. The longest wait of a command at the engine's sent port, against the bench's
bound of 11 cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - 1e123ae
     - e36d0b7
   * - ``port_stress``, seed 1 (three phases)
     - 5, 6, 7
     - 8, 7, 7
   * - ``port_stress``, seeds 2 to 5
     - 6, 6, 7, 7 (largest of each seed)
     - 8, 8, 8, 8 (seeds 6 and 7 also 8)
   * - ``other_frames`` (four phases)
     - 3, 6, 3, 6
     - 3, 6, 3, 6
   * - ``own_frames`` (three phases)
     - 7, 9, 7
     - 7, 9, 7

In ``port_stress`` with seed 1 the engine takes 4,290, 4,799 and 5,181 commands and 8,142
events by the end (4,060, 4,471, 4,496 and 5,294 on 1e123ae): commands and frames both move
faster, and a SEND behind a waiting step may now wait one cycle more.

The new phase of ``behind_send`` runs one-packet frames of connections 2 and 3 back to back
behind a SEND of connection 4, offered 0 to 6 cycles ahead. The SEND loses the read port to
the first frame's step, holds the second's with its turn and then waits for it in the apply
stage, so each frame must commit by cycle 8 of its own. It was added after the engine's
first sign-off of e36d0b7 left one control mutant alive (``command_yield`` stuck at 0 in walk
control's bank conflict, ``rtl/lre_walk.sv`` line 152), which no other run reaches. Every
frame commits in cycle 7 or 8 on e36d0b7, the connection 3 frame in cycle 10 at lead 0 with
that mutant applied by hand, and in cycle 9 at lead 0 on 1e123ae.

Layout and sign-off: engine-route-11 and eco-engine-8
-----------------------------------------------------

``make gds-engine`` from synthesis on the RTL of e36d0b7 (flow of 33be2ff, 6 threads), then
``signoff run signoff/lre_engine.toml -j 6 --record``. The kit-update ECO followed on the new
layout (``make eco-engine``, then ``signoff run signoff/lre_engine_eco.toml -j 6 --record``).
Both sign-off runs were repeated once the new phase of ``behind_send`` was in, and the figures
below are from the second runs.

.. code-block:: text

   stage 4_place          setup_wns_ss_ps -0.4     hold_wns_ff_ps -12.3
   stage 5_cts            setup_wns_ss_ps 3.0      hold_wns_ff_ps 14.4
   stage 5_grt            setup_wns_ss_ps -140.8   hold_wns_ff_ps -11.9
   stage 5_grt_repaired   setup_wns_ss_ps 20.2     hold_wns_ff_ps 15.0
   droute                 11632, 1588, 829, 38, 2, 1, 1, 0 violations in eight passes
   stage 6_final          setup_wns_ss_ps 27.3     hold_wns_ff_ps 5.1
   SIGNOFF PASS lre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-route-10 (RTL 5678313)
     - engine-route-11 (RTL e36d0b7)
   * - Synthesized cells, placed cells
     - 40,829, 44,713
     - 41,012, 45,340
   * - Starting utilization (specification 54% +- 1)
     - 55.5%
     - 55.6%
   * - Setup at SS, hold at FF (sign-off)
     - +26.8 ps, +9.5 ps
     - +27.3 ps, +9.4 ps
   * - Port skew at SS, clock slew at TT
     - 26.2 ps, 44.0 ps
     - 24.1 ps, 50.9 ps
   * - Worst slew, IR drop VDD / VSS
     - 275.1 ps at FF, 0.361% / 0.331%
     - 254.4 ps at FF, 0.258% / 0.262%
   * - Power on the workload at TT
     - 41.55 mW
     - 41.55 mW
   * - Coverage, lines / branches
     - 100% / 98.7%
     - 100% / 98.7%
   * - Mutants caught, all / control (design's own bench alone)
     - 30 / 30 and 20 / 20 (83.3% / 100%)
     - 30 / 30 and 20 / 20 (83.3% / 90%)

The worst setup path now runs from ``frame_connection[0]_reg`` into a flight-map row's clock
gate enable, and the worst hold path from ``u_sent_port.entries[136]_reg`` into
``apply_tag[7]_reg``. The own checks: ``make check-final-engine`` passes its SLVT share (0 of
45,340 cells) and port-register skew (37.3 ps against 60 ps, 440 registers) and fails its
utilization (55.6%, the listed miss ``engine_utilization``); ``make scan-shift-engine`` passes
on four chains of 1,919, 1,919, 1,919 and 1,919 flip-flops; ``make four-state-engine`` passes.
``make check-banned`` finds no banned cell in either engine level.

The ECO started at -3.2 ps setup and +6.7 ps hold at the kit update's RC, and its three rounds
added 2 cells, resized 50 and moved 12, with no router violation in either routed round:

.. code-block:: text

   stage eco_start        setup_wns_ss_ps -3.2     hold_wns_ff_ps 6.7
   stage eco_repaired_3   setup_wns_ss_ps 18.7     hold_wns_ff_ps 6.8
   SIGNOFF PASS lre_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Sign-off of the ECO reads setup +18.7 ps at SS (``frame_connection[0]_reg`` into a range
buffer entry's clock gate enable) and hold +8.6 ps at FF at the kit update's RC, with no
change of logic or placement outside its generated except list.
