# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level with eight copies of
the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM macros
each) and the shared logic: ACK frame decoder, range steering, an event merge tree, AXI4-Lite
registers and the timebase.

<img src="doc/images/lre_array_final.png" alt="Routed lre_array" width="450">

*`lre_array` streamed to GDS, metal layers M5 to M7 (run top-route-12, one detailed-route
pass, flow 33be2ff, RTL 5678313, engines of engine-route-10; the top's half of `make
pictures`): eight engines in a 3 by 3 grid, the monitor keep-out on the north edge, the hub
below it.*

<img src="doc/images/lre_engine_final.png" alt="Routed lre_engine" width="300">

*`lre_engine` streamed to GDS, metal layers M1 to M6 (run engine-route-10, which repeats
engine-route-9 figure for figure; flow 33be2ff, RTL 5678313; the engine's half of `make pictures`): the ring banks in columns on the west and
east edges, the south row of memories with its three gaps, the pins on the north edge.*

## Status

**Not signed off.** `lre_engine` signs off: its current layout, engine-route-9 (RTL of
5678313, with the repairs of the sent port's wait against ACK frames, the RTT sample by
RFC 9002 and the walk-floor write), gives SIGNOFF PASS, and so does its rebuild from
synthesis, engine-route-10, with the same figures, and its kit-update ECO (eco-engine-7 on
engine-route-9, `runs/eco-5.rst`). `lre_array` does not. Its newest layout, top-route-12
(RTL 5678313, flow 33be2ff, engines of engine-route-10, one detailed-route pass), gives
SIGNOFF FAIL on two stale pending rows, since removed, and is otherwise open on routing,
DRC, LVS, clocks and electrical: setup -152.7 ps, hold -22.2 ps at FF, port-register spread
115.1 ps, clock slew 191.7 ps, 84,737 router violations after the pass, 1,426 LVS shorts;
IR drop, the grid and every check of the design and its bench pass
(`runs/top-route-12.rst`). The top figures below come from top-route-12 unless a row names
another run. Every miss is listed in `signoff/pending` with its figure. The top's ECO has
run up to its routing stage on an older layout, and release 1.0 has not been made.

The repairs of the three engine faults were taken by a new engine layout, not by a
functional ECO, so no ECO or metal-change script for them exists. The kit-update ECO scripts
(`make eco-engine`, `make eco-top`) stay in the flow; the engine's ran on the flow of commit
ac3a95c (eco-engine-7).

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles | at least 750 | 1,000 | bench, 1cd8fd2 |
| One-packet frames of one connection per 1,000 cycles | 333 (one per walk step of the decoder's rate) | 333 at spacings 1 to 3 when the pair's walk floor is held; 4 cycles a range for a pair outside the last eight (`make test-context-bound` fails) | one-cycle-range, range-review, 1cd8fd2 |
| Second frame sees the first one-cycle range's context | within 8 cycles | 8 cycles when nothing else holds a bank or port; 9 to 12 cycles in 4 of 11 contended cases | range-review, 1cd8fd2 |
| Bench runs, coverage (lines / branches) | all pass; 90% / 90% | top 17 of 17 items, 99.29% / 98.42%; engine 15 of 15, 100% / 98.70% (99.7% / 98.3% by the design's own bench alone) | CI rehearsal of 5678313; engine-route-9 sign-off |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 20 of 20 (two long-time survivors, caught by `make test-timebase` and the engine's long-time runs); engine 30 of 30 / 20 of 20, of which the design's own bench alone catches 83.3% / 100%: the other five are caught by the engine's long-time runs, and the release bar, which counts the own bench alone, is missed | CI rehearsal of 5678313; engine-route-9 sign-off |
| Cells (planned at RTL freeze) | engine 38,500; top 34,200 | engine 40,839 synthesized, 44,713 placed and routed; top 34,784 synthesized, 51,579 placed and routed | engine-route-10; top-route-12 |
| Outlines (frozen) | engine at most 25,600 um2; top at most 278,000 um2 | engine 25,530.2 um2, pinned in its floorplan; top 277,603 um2 | engine-route-5; top-route-5 |
| Engine starting utilization | 54% +- 1 point | 55.5% in the outline frozen at 54.4%: a miss of CI's floorplan check (reported OPEN on its pending row) and of `make check-final-engine` | engine-route-9 |
| Engine setup / hold, sign-off | 0 / 0 (4 to 6 ps of hold margin kept for flat timing) | +26.8 ps / +9.5 ps | engine-route-9 |
| Engine routing, DRC, LVS | clean | no router violation after eight passes, no marker, DRC clean in the 55 windows that the deck ran on, no LVS short | engine-route-9 |
| Top setup / hold, sign-off | 0 / 0 | -152.7 ps (228 of 17,523 endpoints) / -22.2 ps at FF (17 endpoints); top-route-11: -122.4 ps / -28.2 ps; top-route-10: -110.7 ps / -10.3 ps | top-route-12 |
| Top after placement and global route | no overflow, timing nearly met | placed +1.7 ps; first global route -373.4 ps; after the route stage -123.1 ps, hold +4.1 ps, with congestion left (GRT-0115); top-grt-29: after the route stage -56.7 ps, 3,233 congested gcells | top-route-12 (`runs/top-route-12.rst`); top-grt-29, 51e85d3 (`runs/top-route-9.rst`) |
| Top routing, DRC, LVS | clean | 84,737 violations after one pass, 77,372 markers on 41 rule items and 20,211 shorts in sign-off's routing check, DRC 12,255 markers on 26 judged rules in the 562 windows run, 1,426 LVS shorts (top-route-11: 88,219 after one pass; top-route-10: 110,141); best: 10,066 after three passes, 681 shorts on the earlier floorplan (top-route-5) | top-route-12; top-route-5 |
| Static IR drop per rail | engine 0.8%, top 2.2% | engine 0.361%; top VDD 1.99%, VSS 1.82% | engine-route-9; top-route-12 |
| Port registers' clock arrival | within 5% of the period (60.2 ps) of the mean | engine 26.2 ps in sign-off, 40.5 ps in the own check; top 115.1 ps at SS in sign-off (135 of 699 over; 132.8 ps at FF) and 223.5 ps in the own check | engine-route-9; top-route-12 |
| Clock slew at registers, TT | at most 60 ps | engine 44.0 ps; top 191.7 ps, 279 of 7,533 pins over (top-route-11: 160.7 ps) | engine-route-9; top-route-12 |
| Monitor keep-out | no cells or signal routing | no cell; one signal net (`net14926`) crosses it (`make check-final-top` fails; top-route-10: `net14437`) | top-route-12 |
| SLVT share of cells | at most 35% | engine 0%; top 2.6% | engine-route-9; top-route-12 |
| Scan chains | at most 2,500 flip-flops | engine 4 of 1,918 to 1,919, shifted clean; top core chains of about 2,392 | engine-route-9; synthesis of 1cd8fd2 |
| Flat timing across the hierarchy | 0 / 0 | setup -235.2 ps at SS on core_clk (into `u_engine2`'s sent entries; the top's view reads -105.2 ps) and -143.3 ps on cfg_clk; hold -22.2 ps at FF inside the top, -1.9 ps on cfg_clk; no engine input misses hold | top-route-12 |
| Full sign-off | SIGNOFF PASS at both levels and both ECO levels | `lre_engine` PASS on engine-route-9 (29 checks) and on its rebuild engine-route-10 (30 checks); `lre_engine_eco` PASS on eco-engine-7 (30 checks: setup +24.4 ps and hold +9.4 ps at the kit update's RC, no banned cell, frozen on its generated except list); `lre_array` FAIL on top-route-12 (24 checks pass; failed only on two stale pending rows, since removed; open: routing, DRC, LVS, clocks, electrical; figures recorded in `runs/signoff.csv`); `lre_array_eco` not run (its routing stage did not finish) | engine-route-10 (`runs/top-route-12.rst`); eco-engine-7 (`runs/eco-5.rst`); top-route-12 |

Figures come from the run records in `runs/` (table in `runs/runs.rst`); `runs/signoff.csv`
holds the recorded sign-off figures.

## Open

Each open item has its row in `signoff/pending` or in the review table
(`doc/design_review.rst`), with its best figure:

- The top's detailed route: one pass of top-route-12 leaves 84,737 violations (top-route-10:
  110,141), and the second pass runs too slowly to finish in a session
  (`runs/top-route-9.rst`). Setup (-152.7 ps), hold inside the top (-22.2 ps at FF),
  port-register spread (115.1 ps in sign-off, 223.5 ps in the own check), clock slew
  (191.7 ps), 1,426 LVS shorts, the DRC markers and the top's ECO are open with it
  (`runs/top-route-12.rst`). The spread comes from the top's clock grouping: a root of port
  registers strewn along the die's edges stood 140 um from its registers; a trial with
  compact groups brought the port registers' clock at SS to 1,030 to 1,176 ps after the tree
  (977 to 1,343 ps without), but lost 286 ps of setup at the route stage between
  neighbouring groups, and is not in the flow.
- The monitor keep-out: one signal net (`net14926`) of top-route-12 crosses it
  (`top_keepout`).
- Engine: the starting utilization is 55.5% against 54% +- 1 point in the frozen outline, a
  miss of CI's floorplan check (OPEN on `engine_utilization`) and of `make check-final-engine`
  (engine-route-9, `runs/engine-route-8.rst`).
- Engine mutants: 30 of 30 are caught, but the design's own bench alone catches 83.3%,
  under the release bar of 85% that counts it alone; the other five are caught only by the
  engine's long-time runs (engine-route-9 sign-off). Release 1.0 needs a better own bench.
- The review of the merge tree leaves open whether the wire between stages fits inside the
  round robins (review row 31); the review of the one-packet range leaves the 8-cycle bound
  and ceil(N/8) unmet under contention and for pairs outside the walk floor's eight entries
  (rows 17, 33 and 34).
- The kit-update ECO (`make eco-engine`, `make eco-top`, `make check-banned`): the engine's
  signs off PASS on engine-route-9 (eco-engine-7, `runs/eco-5.rst`); the top's ran its start and
  repair stages on top-route-8 (274 banned SLVT cells found and replaced), and its routing
  stage has not finished (`runs/top-route-7.rst`).
  The hand-off views of `lre_engine` and `lre_engine_eco` are written from engine-route-9 and
  eco-engine-7 (`make views-lre_engine views-lre_engine_eco`); the top levels' views and
  release 1.0 wait for a final top layout.

## Tools

Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
Debian package `rumur` for `make model`, and the `signoff` command. `signoff` is the
project's sign-off: only its verdict SIGNOFF PASS signs a level off, and the project writes
no check of its own in its place. The ASAP7 views are read from `$FLOW_HOME/platforms/asap7`
at run time and never copied here.

## Commands

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run` calls it): sign-off's lock, design, bench, mutants and coverage at both levels, the engine and timebase tests, the decoder against its earlier RTL, the engine through placement with `signoff run --early`, the top's synthesis with `--early`, and the floorplan check |
| `make signoff` | Both levels and both ECO levels from a clean checkout to GDS, `signoff run` at each level, the own checks and the views; it fails unless every level gives SIGNOFF PASS and every own check passes |
| `make synth-engine`, `make place-engine`, `make gds-engine` | Engine synthesis, placement, and the rest to GDS with its views |
| `make synth-top`, `make place-top`, `make gds-top` | The same for `lre_array` |
| `make eco-engine`, `make eco-top` | Kit-update ECO of each level on its frozen final database |
| `make check-floorplan`, `make check-final-engine`, `make check-final-top` | Floorplan and scan targets of the placed levels; SLVT share, port-register clock skew, keep-out and channels of the final layouts |
| `make check-banned`, `make check-kit-eco` | No level holds a cell that the kit update bans; the kit update's files (don't-use list, SLVT Liberty without the banned cells, scaled rules) match the kit |
| `make views` | Hand-off views of every level into `build/views/LEVEL`: GDS, LEF abstract, netlist, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of each mode |
| `make flat-timing` | Flat timing of the top with every engine's netlist and parasitics |
| `make scan-shift-engine`, `make scan-shift-top`, `make four-state-engine`, `make four-state-top` | Shift through every scan chain; no control output unknown after reset |
| `make test-engine`, `make test-engine-ports`, `make test-timebase` | Engine recovery ageing, sent-port and timer waits, the timebase past 2^23 ticks |
| `make test-decoder-equivalence` | The ACK decoder beside its RTL of commit 56f54a2, every output compared in every cycle |
| `make test-context-bound` | The context bound and walk cost under contention (fails: listed in `signoff/pending`) |
| `make unit-sizes`, `make bump-sources`, `make pictures`, `make model` | Cell count of each unit, the bumps of the top's sign-off, the layout pictures, the Murphi models |

Each own check has a `*-bad-input` target that passes only when the check fails on a planted
fault. Build products go to `build/`; make it a link to a folder outside the checkout to keep
them across checkouts.

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | SystemVerilog, bench and reference model, Murphi models, engine-level tests and planted faults |
| `constraints/` | SDC by level, with the `func` and `shift` modes |
| `flow/` | Tcl flow library, stage scripts, and each level's setup, floorplan, power, clock and ECO files |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `scripts/`, `mk/` | Own checks, CI and sign-off drivers, their make targets |
| `doc/` | Design and interface specifications, design review, integration notes, models |
| `runs/` | Run table and records |
