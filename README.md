# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level with eight copies of
the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM macros
each) and the shared logic: ACK frame decoder, range steering, an event merge tree, AXI4-Lite
registers and the timebase.

<img src="doc/images/lre_array_final.png" alt="Routed lre_array" width="450">

*`lre_array` streamed to GDS, metal layers M5 to M7 (run top-route-13, one detailed-route
pass, flow 33be2ff, RTL e36d0b7, engines of engine-route-11; the top's half of `make
pictures`): eight engines in a 3 by 3 grid, the monitor keep-out on the north edge, the hub
below it.*

<img src="doc/images/lre_engine_final.png" alt="Routed lre_engine" width="300">

*`lre_engine` streamed to GDS, metal layers M1 to M6 (run engine-route-11, flow 33be2ff, RTL
e36d0b7; the engine's half of `make pictures`): the ring banks in columns on the west and east
edges, the south row of memories with its three gaps, the pins on the north edge.*

## Status

**Not signed off.** The figures below come from runs engine-route-11, eco-engine-8 and
top-route-13 (RTL of e36d0b7, flow of 33be2ff), unless a row names another run. `lre_engine` signs off: its layout engine-route-11 (RTL of e36d0b7, in which only
a SEND waits for the flight-map read port and a first step never waits two cycles in a row for
nothing but commands of other connections) gives SIGNOFF PASS, and so does its kit-update ECO,
eco-engine-8 (`runs/engine-faults-2.rst`). `lre_array` does not. Its newest layout,
top-route-13 (the same top netlist as top-route-12, laid out again on engine-route-11's views
because the engine's pins moved; flow 33be2ff, one detailed-route pass), gives SIGNOFF
FAIL on routing, slack and electrical, and is open on DRC, LVS and clocks: setup -140.2 ps, hold -28.2 ps at FF, port-register spread 102.7 ps at
SS, clock slew 133.3 ps, 89,898 router violations after the pass, 1,487 LVS shorts;
IR drop, the grid and every check of the design and its bench pass (`runs/top-route-13.rst`).
Every miss is listed in `signoff/pending` with its figure. The top's ECO has run up to its
routing stage on an older layout, and release 1.0 has not been made.

The engine's fault repairs were taken by new engine layouts (engine-route-9, then
engine-route-11), not by a functional ECO, so no ECO or metal-change script for them exists.
The kit-update ECO scripts (`make eco-engine`, `make eco-top`) stay in the flow; the engine's
ran on engine-route-11 (RTL e36d0b7, flow 33be2ff) as eco-engine-8.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles | at least 750 | 1,000 | bench, 1cd8fd2 |
| One-packet frames of one connection per 1,000 cycles | 333 (one per walk step of the decoder's rate) | 333 at spacings 1 to 3 when the pair's walk floor is held; 4 cycles a range for a pair outside the last eight (`make test-context-bound` fails) | one-cycle-range, range-review, 1cd8fd2 |
| Second frame sees the first one-cycle range's context | within 8 cycles | 8 cycles when nothing else holds a bank or port; 9 to 12 cycles in 4 of 11 contended cases; 9 with a SEND of another connection applied in the first frame's first-step cycle, with or without a command right behind it | range-review, 1cd8fd2; behind_send, e36d0b7 |
| Bench runs, coverage (lines / branches) | all pass; 90% / 90% | top 17 of 17 items, 99.29% / 98.42%; engine 15 of 15, 100% / 98.70% (99.7% / 98.3% by the design's own bench alone); the engine's 15 long-time runs pass; `+test=backpressure` now ends with the sent-port commands test, and passes at both levels | top-route-13 and engine-route-11 sign-off; CI rehearsal of bc0c121 |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 20 of 20 (two long-time survivors, caught by `make test-timebase` and the engine's long-time runs; top-route-13's sign-off, before the commands test, read 27 / 19 with two more survivors in the sent port's new logic); engine 30 of 30 / 20 of 20, of which the design's own bench alone catches 83.3% / 95%: the others are caught by the engine's long-time runs, and the release bar, which counts the own bench alone, is missed | CI rehearsal of bc0c121; engine-route-11 sign-off |
| Cells (planned at RTL freeze) | engine 38,500; top 34,200 | engine 41,012 synthesized, 45,340 placed and routed; top 34,776 synthesized, 50,837 placed and routed | engine-route-11; top-route-13 |
| Outlines (frozen) | engine at most 25,600 um2; top at most 278,000 um2 | engine 25,530.2 um2, pinned in its floorplan; top 277,603 um2 | engine-route-5; top-route-5 |
| Engine starting utilization | 54% +- 1 point | 55.6% in the outline frozen at 54.4%: a miss of CI's floorplan check (reported OPEN on its pending row) and of `make check-final-engine` | engine-route-11 |
| Engine setup / hold, sign-off | 0 / 0 (4 to 6 ps of hold margin kept for flat timing) | +27.3 ps / +9.4 ps | engine-route-11 |
| Engine routing, DRC, LVS | clean | no router violation after eight passes, no marker, no judged DRC marker, no LVS short | engine-route-11 |
| Top setup / hold, sign-off | 0 / 0 | -140.2 ps (256 of 17,523 endpoints) / -28.2 ps at FF (24 endpoints), -5.3 ps at SS and -4.1 ps at TT (one and two endpoints); top-route-12: -152.7 ps / -22.2 ps; top-route-11: -122.4 ps / -28.2 ps | top-route-13 |
| Top after placement and global route | no overflow, timing nearly met | placed +0.6 ps; first global route -212.7 ps; after the route stage -45.9 ps, hold -13.1 ps, with congestion left (GRT-0115, 1,921 markers) | top-route-13 (`runs/top-route-13.rst`) |
| Top routing, DRC, LVS | clean | 89,898 violations after one pass, 76,343 markers on 44 rule items and 19,808 shorts in sign-off's routing check, DRC 11,800 markers on 26 judged rules in the 562 windows run, 1,487 LVS shorts (top-route-12: 84,737 after one pass; top-route-10: 110,141); best: 10,066 after three passes, 681 shorts on the earlier floorplan (top-route-5) | top-route-13; top-route-5 |
| Static IR drop per rail | engine 0.8%, top 2.2% | engine 0.258% / 0.262%; top VDD 1.44%, VSS 1.82% | engine-route-11; top-route-13 |
| Port registers' clock arrival | within 5% of the period (60.2 ps) of the mean | engine 24.1 ps in sign-off, 37.3 ps in the own check; top 102.7 ps at SS in sign-off (235 of 699 over; 114.6 ps at FF) and 183.4 ps in the own check | engine-route-11; top-route-13 |
| Clock slew at registers, TT | at most 60 ps | engine 50.9 ps; top 133.3 ps, 159 of 7,533 pins over (top-route-12: 191.7 ps) | engine-route-11; top-route-13 |
| Monitor keep-out | no cells or signal routing | no cell; one signal net (`net14443`) crosses it (`make check-final-top` fails; top-route-12: `net14926`) | top-route-13 |
| SLVT share of cells | at most 35% | engine 0%; top 1.9% | engine-route-11; top-route-13 |
| Scan chains | at most 2,500 flip-flops | engine 4 of 1,919, shifted clean; top core chains of 2,404, all 37 chains shifted clean | engine-route-11; top-route-13 |
| Flat timing across the hierarchy | 0 / 0 | setup -140.2 ps at SS on core_clk (the top's own worst path, as its view reads) and -45.2 ps on cfg_clk (cfg_rst_n into its synchronizer); hold -28.2 ps at FF inside the top, -19.7 ps on cfg_clk; three bits of `engine_now` into `u_engine2` miss hold by up to 17.7 ps at FF, which the top's view of the engine does not show | top-route-13 |
| Full sign-off | SIGNOFF PASS at both levels and both ECO levels | `lre_engine` PASS on engine-route-11 (29 checks); `lre_engine_eco` PASS on eco-engine-8 (30 checks: setup +18.7 ps and hold +8.6 ps at the kit update's RC, no banned cell, frozen on its generated except list); `lre_array` FAIL on top-route-13 (24 checks pass; failed: routing, slack and electrical, where the pending rows of top-route-12 did not match top-route-13's items; open: DRC, LVS, clocks; the rows are now rewritten for top-route-13, and `--only slack,electrical,clocks,lvs`, `--only routing` and `--only drc` on it read OPEN; figures recorded in `runs/signoff.csv`); `lre_array_eco` not run (its routing stage did not finish) | engine-route-11, eco-engine-8 (`runs/engine-faults-2.rst`); top-route-13 (`runs/top-route-13.rst`) |

Figures come from the run records in `runs/` (table in `runs/runs.rst`); `runs/signoff.csv`
holds the recorded sign-off figures.

## Open

Each open item has its row in `signoff/pending` or in the review table
(`doc/design_review.rst`), with its best figure:

- The top's detailed route: one pass of top-route-13 leaves 89,898 violations (top-route-12:
  84,737), and the second pass runs too slowly to finish in a session
  (`runs/top-route-9.rst`). Setup (-140.2 ps), hold inside the top (-28.2 ps at FF, -5.3 ps
  at SS), port-register spread (102.7 ps in sign-off, 183.4 ps in the own check), clock slew
  (133.3 ps), electrical slew (777 pins at SS), 1,487 LVS shorts, the DRC markers and the
  top's ECO are open with it (`runs/top-route-13.rst`). The spread comes from the top's clock
  grouping: on top-route-12 a root of port registers strewn along the die's edges stood 140 um
  from its registers; a trial with compact groups brought the port registers' clock at SS to
  1,030 to 1,176 ps after the tree (977 to 1,343 ps without), but lost 286 ps of setup at the
  route stage between neighbouring groups, and is not in the flow (`runs/top-route-12.rst`).
- Flat timing finds three bits of `engine_now` into `u_engine2` missing hold by up to 17.7 ps
  at FF, which sign-off's view of the engine does not show, and the cfg_clk reset input
  missing setup by 45.2 ps (`flat_timing`).
- The monitor keep-out: one signal net (`net14443`) of top-route-13 crosses it
  (`top_keepout`).
- The top's four-state simulation (`make four-state-top`) does not run, since Icarus Verilog 13
  stops on the ACK decoder's RTL (`four_state_top`); the engine's passes.
- Engine: the starting utilization is 55.6% against 54% +- 1 point in the frozen outline, a
  miss of CI's floorplan check (OPEN on `engine_utilization`) and of `make check-final-engine`
  (engine-route-11, `runs/engine-faults-2.rst`).
- Mutants: at the engine, 30 of 30 and 20 of 20 are caught, but the design's own bench alone
  catches 83.3% and 95%, under the release bar of 85% that counts it alone; the others are
  caught only by the engine's long-time runs. At the top, two mutants survive the design's
  own bench, caught by `make test-timebase` and the engine's long-time runs (CI rehearsal of
  bc0c121, `runs/top-route-13.rst`). Release 1.0 needs a better own bench.
- The review of the merge tree leaves open whether the wire between stages fits inside the
  round robins (review row 31); the review of the one-packet range leaves the 8-cycle bound
  and ceil(N/8) unmet under contention and for pairs outside the walk floor's eight entries
  (rows 17, 33 and 34).
- The kit-update ECO (`make eco-engine`, `make eco-top`, `make check-banned`): the engine's
  signs off PASS on engine-route-11 (eco-engine-8, `runs/engine-faults-2.rst`); the top's ran
  its start and repair stages on top-route-8 (274 banned SLVT cells found and replaced), and
  its routing stage has not finished (`runs/top-route-7.rst`), so `make check-banned` fails on
  the missing `lre_array_eco` netlist; the frozen top holds 253 of the banned SLVT cells that
  its ECO replaces, and neither engine level holds any.
  The hand-off views of `lre_engine` and `lre_engine_eco` are written from engine-route-11 and
  eco-engine-8 (`make views-lre_engine views-lre_engine_eco`); the top levels' views and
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
