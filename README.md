# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level with eight copies of
the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM macros
each) and the shared logic: ACK frame decoder, range steering, an event merge tree, AXI4-Lite
registers and the timebase.

<img src="doc/images/lre_array_final.png" alt="Routed lre_array" width="450">

*`lre_array` streamed to GDS, metal layers M5 to M7 (run top-route-5, RTL 0057a81): eight
engines in a 3 by 3 grid, the monitor keep-out on the north edge, the hub below it.*

## Status

**Not signed off.** The last full sign-off runs (engine-route-4 and top-route-5, flow of
68649f2, RTL 0057a81) read SIGNOFF OPEN at both levels, and every miss is listed in
`signoff/pending` with its figure. Since then the RTL has changed for reasons from the
review table and failing tests (the merge tree, the one-packet range, the sent port's and
timer's waits), and the top's grid, clock and floorplan were redesigned; the new top is
judged at global route only (run records below). The kit-update ECO levels and the
hand-off views are scripted; release 1.0 has not been made.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles | at least 750 | 1,000 | bench, 1cd8fd2 |
| One-packet frames of one connection per 1,000 cycles | 333 (one per walk step of the decoder's rate) | 333 at spacings 1 to 3 when the pair's walk floor is held; 4 cycles a range for a pair outside the last eight (`make test-context-bound` fails) | one-cycle-range, range-review, 1cd8fd2 |
| Second frame sees the first one-cycle range's context | within 8 cycles | 8 cycles when nothing else holds a bank or port; 9 to 12 cycles in 4 of 11 contended cases | range-review, 1cd8fd2 |
| Bench runs, coverage (lines / branches) | all pass; 90% / 90% | top 12 of 12, 99.87% / 99.45%; engine 15 of 15, 100% / 99.10% | CI rehearsal of 1e5c7fd |
| Mutants caught, all / control | 85% / 70% | top 27 of 30 / 20 of 20 (three long-time survivors, caught by `make test-timebase` and the engine's long-time runs); engine 30 of 30 / 20 of 20 | CI rehearsal of 1e5c7fd |
| Cells (planned at RTL freeze) | engine 38,500; top 34,200 | engine 41,104 synthesized with the walk floor; top 35,124 with the merge tree | one-cycle-range; merge-tree |
| Outlines (frozen) | engine at most 25,600 um2; top at most 278,000 um2 | engine 25,530.2 um2, pinned in its floorplan; top 277,603 um2 | engine-route-5; top-route-5 |
| Engine starting utilization | 54% | 55.5% in the outline frozen at 54.4%, with the walk floor's cells | CI rehearsal of 1e5c7fd (`make check-floorplan-engine`) |
| Engine setup / hold, sign-off | 0 / 0 (4 to 6 ps of hold margin kept for flat timing) | +19.1 ps / +2.4 ps (RTL 0057a81) | engine-route-5 |
| Engine routing, DRC, LVS | clean | 18 router violations at the south memories' pins, DRC clean in the sampled windows, 3 LVS shorts (161, 6 and 20 on engine-route-4) | engine-route-5 |
| Top setup / hold, sign-off | 0 / 0 | -300.9 ps / -47.3 ps (FF), -130.3 ps in the shift mode | top-route-5 |
| Top after placement and global route | no overflow, timing nearly met | merge tree, new grid and clock: placed -165.5 ps, TNS -950.7 ps; global routes before repair -272.3 ps, overflow 29,887 (25 gcells in the keep-out, 4,507 before); after the route stage -243.6 ps, TNS -14,114 ps, hold -3.7 ps, roots at 822.8 ps (918.9 ps before) | top-grt-18 (`runs/top-tree-1.rst`) |
| Top routing, DRC, LVS | clean | 10,066 router violations after three passes, 681 LVS shorts, 72,644 V6 markers | top-route-5 |
| Static IR drop per rail | engine 0.8%, top 2.2% | engine 0.61%; top 3.05% in sign-off, 1.56% / 1.84% with the new grid on the floorplan | engine-route-5; top-route-5; top-grid-1 |
| Port registers' clock arrival | within 5% of the period (60.2 ps) of the mean | engine 19.0 ps in sign-off, 28.4 ps in the own check; top 107.6 ps | engine-route-5; top-route-5 |
| Clock slew at registers, TT | at most 60 ps | engine 89.5 ps on 1 pin; top 375 ps on 243 pins | engine-route-5; top-route-5 |
| SLVT share of cells | at most 35% | 0% at both levels | engine-route-4; top-route-5 |
| Scan chains | at most 2,500 flip-flops | engine 4 of about 1,920; top core chains of about 2,392 | synthesis of 1cd8fd2 |
| Flat timing across the hierarchy | 0 / 0 | setup -300.9 ps, hold -32.0 ps at FF | top-route-5 |
| Full sign-off | SIGNOFF PASS at both levels and both ECO levels | OPEN at `lre_engine` and `lre_array`; `lre_engine_eco` on engine-route-4's database: FAIL (routing, DRC, LVS, clock slew and slew carried over from that layout; setup +10.8 ps, hold +6.0 ps at the kit update's RC, no banned cell), `lre_array_eco` not run | engine-route-5, top-route-5; ECO trial on engine-route-4 |

Figures come from the run records in `runs/` (table in `runs/runs.rst`); `runs/signoff.csv`
holds the recorded sign-off figures.

## Open

Each open item has its row in `signoff/pending` or in the review table
(`doc/design_review.rst`), with its best figure:

- The top has not been routed since the merge tree, the new grid and the clock changes; its
  congestion and timing are judged at global route (`runs/top-tree-1.rst`). The decoder's
  field step, its worst path there, is 311.9 ps shorter in synthesis since, and has not been
  laid out (`runs/decoder-depth.rst`, review row 39).
- The decoder loses the frame end of a last beat whose byte 0 is not kept while a later byte
  is, and two such beats stop the ACK port until a reset (review row 40).
- The review of the merge tree leaves open whether the wire between stages fits inside the
  round robins (review row 31); the review of the one-packet range leaves the 8-cycle bound
  and ceil(N/8) unmet under contention and for pairs outside the walk floor's eight entries
  (rows 17, 33 and 34).
- Top clock insertion, slew and port-register skew; top routing, DRC and LVS; flat timing.
- Engine: 18 router violations between the south memories, 3 LVS shorts, one clock pin at 89.5 ps of slew, hold margin +2.4 ps (engine-route-5, RTL 0057a81; the engine has not been laid out with the frozen RTL's later changes).
- The kit-update ECO: scripted (`make eco-engine`, `make eco-top`, `make check-banned`) and tried on engine-route-4 only, before the frozen layouts exist (`runs/eco-1.rst`); the top's ECO, the views of the final layouts (`make views`) and release 1.0 are still to come.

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
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` at each level, and the own checks |
| `make synth-engine`, `make place-engine`, `make gds-engine` | Engine synthesis, placement, and the rest to GDS with its views |
| `make synth-top`, `make place-top`, `make gds-top` | The same for `lre_array` |
| `make eco-engine`, `make eco-top` | Kit-update ECO of each level on its frozen final database |
| `make check-floorplan`, `make check-final-engine`, `make check-final-top` | Floorplan and scan targets of the placed levels; SLVT share, port-register clock skew, keep-out and channels of the final layouts |
| `make check-banned` | No level holds a cell that the kit update bans |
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
