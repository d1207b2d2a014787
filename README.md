# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Placed lre_array](doc/images/lre_array_placed.png)

*`lre_array` after placement (run top-place-11, commit 11c7768): the eight engines in the 3 by
3 grid, the keep-out at the north edge, the hub below it, the top's cells in the channels and
bands.*

![Final lre_engine](doc/images/lre_engine_final.png)

*`lre_engine` as streamed to GDS (run engine-route-3), metal layers M1 to M6 only: the ten
memories along the west, east and south edges, the logic between them, the M5 and M6 straps.*

**Status: not signed off.** The engine has been taken to GDS a third time, with its logic
spread for the router: detailed routing now ends at 185 violations (5,710 before), and the
final layout misses setup by 52.3 ps at SS. The top has new RTL for its long paths (the event
port stage, one range register per engine, a third core scan chain) and misses timing by
434 ps placed and 669 ps after its tree; its global route did not end within this
session, so it has no routed layout, GDS or sign-off run yet. The RTL (commit 11c7768) is
**not proposed for freeze**. Figures below come from the runs and commits named beside them;
the flow and records of this README are at the head of main.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, 11c7768 |
| Bench runs passing | all 12 | 12 of 12 (17 of 17 bench items in `signoff`) | bench, 11c7768 |
| Coverage, lines and branches | 90% each | top 99.86% / 99.39% | coverage, b9595ba |
| Mutants caught, all modules / control | at least 85% / 70% | top: 28 of 30 (93.3%) / 20 of 20, two survivors listed below | mutants, b9595ba |
| Gate-level simulation, synthesized netlists | every run passes | both levels pass | coverage-1, 786fbcc |
| Gate-level simulation, final netlists | every run passes | engine: 24 of 24 in its signoff run; top: no final netlist | engine-route-3, e951516 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,434 synthesized; 41,891 after its tree and repair on global routes (44 hold buffers) | engine-route-3, e951516 |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 32,318 synthesized, over the ceiling; 46,447 after its tree and repair | top-place-8, 11c7768 |
| Engine starting utilization | 54% | 54.4% | engine-route-3 (`make check-final-engine`) |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | -52.3 ps (TNS -532 ps) / +5.7 ps in the flow | engine-route-3, e951516 |
| Engine detailed routing | no violation | 185 after five passes (2 h 55 min); 5,710 after three before | engine-route-3, e951516 |
| Engine static IR drop | at most 1% | VDD 0.583%, VSS 0.556% (signoff `ir`) | engine-route-3, e951516 |
| Engine power on the workload | | 41.15 mW at TT, `+test=workload` (signoff `power`) | engine-route-3, e951516 |
| Top setup WNS at SS, placed | no worse than -60 ps | -434.0 ps, TNS -5,895 ps | top-place-11, 11c7768 |
| Top setup / hold after its tree and repair | | -669.4 ps, TNS -104,159 ps / -23.6 ps | top-cts-4, 11c7768 |
| SLVT share of cells | at most 35% per level | 0% at both levels | engine-route-3; top-place-3 |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains, three core chains of about 1,800, cfg 246, time 68 | engine-route-3; top-cts-4 |
| Scan shift through every chain | every chain | engine final netlist: 4 of 4 pass; top: no final netlist | engine-route-3 |
| Four-state simulation, no control output unknown after reset | both levels | top passes (RTL, 11c7768); engine passes (RTL, a3d0dcf) | own checks |
| Port registers' clock arrival | within 30 ps of the mean | engine final layout: 199.0 to 270.9 ps at SS, spread 71.9 ps (82.3 before) | engine-route-3, e951516 |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, b9595ba |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF FAIL (22 checks pass; routing 97 markers, drc 12, lvs 18 shorts, setup -52.3 ps and slew 12 pins fail; figures in `runs/signoff.csv`); top: not run | engine-route-3, e951516 |

## What is closed and what is open

Closed: the interface and design specifications; the review table with its 21 findings; both
Murphi models (`make model`); the reference model and the self-checking bench (twelve runs, all
passing); coverage (90% and more at both levels, in CI); mutants at both levels (in CI);
gate-level simulation of both synthesized netlists; the full-size RTL of both levels; SDC by
level and mode; the sign-off configurations; the flow from synthesis to GDS as scripted stages
at both levels; scan stitching on the built clock tree, leaf by leaf; the engine's GDS, views
and full sign-off runs; the own checks and simulations with their failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Engine timing**: -52.3 ps at SS on the final layout. No timing repair runs on the routed
  database yet: a scripted repair stage was tried on the previous layout, where its
  incremental detailed route took 19 GB on three threads, and is not part of the flow.
- **Engine routing**: 185 violations after five passes (`runs/engine-route-3.rst`); signoff
  reads 97 routing markers, 12 DRC markers and 18 LVS shorts, most among the flight map's
  gated clock nets at x 77 to 106 um, y 119 to 128 um. Slew misses on 12 pins.
- **Engine port registers**: clock spread 71.9 ps against 60 ps after the new balance step.
  The engine's outputs have no port buffers: `sent_ready` leaves it with 557.6 ps of slew.
- **Top timing**: -434.0 ps placed (`runs/top-place-8.rst`): the sent ports' spare entry and
  its clock gate stand beside the engine, so an engine's `sent_ready` runs to the port and
  back; the counters' clear (-134.5 ps) and the AXI read data (-3.1 ps) follow.
- **Top clock tree**: roots and engines are balanced to within 17 ps, but the registers behind
  clock gates spread from 894 to 1,336 ps, and hold ends at -23.6 ps after 2,957 hold buffers.
- **Top routing, GDS and sign-off**: the global route of the top ran two hours without
  ending; no top GDS, views, flat timing or sign-off run.
- **Sizes**: engine 38,434 synthesized cells against 22,000 planned; top 32,318 against
  12,000 planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17, `one_cycle_range` in
  `signoff/pending`).
- Survivors of the mutant draws: at the top, a serial-compare term stuck at 0 in
  `u_engine2.u_step_accumulate` (`rtl/lre_engine_pkg.sv` line 120) and
  `u_timebase.gen_copy[1].copy[23]` stuck at 0 (`rtl/lre_timebase.sv` line 130); at the
  engine, the one listed in `runs/coverage-1.rst`. None has a better test yet.

## Building and testing

You need the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and judges every check that it names; only its verdict SIGNOFF PASS signs a level
off. `make model` also needs the Debian package `rumur`. The ASAP7 views are read from
`$FLOW_HOME/platforms/asap7` at run time and never copied here.

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (`.ci/run` calls it) |
| `make signoff` | Builds both levels to GDS from a clean checkout, runs `signoff run` on the engine and then the top, and the own checks at both levels |
| `make synth-engine`, `make place-engine` | Engine synthesis, floorplan, power grid, placement and repair |
| `make gds-engine` | Engine clock tree with scan stitching on it, routing, fill, GDS and its views for the top |
| `make synth-top`, `make place-top`, `make gds-top` | The same for `lre_array`, with the engine as a hardened block |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make check-final-engine`, `make check-final-top` | SLVT share, port-register clock skew, keep-out and channels of the final layouts |
| `make flat-timing` | Flat timing of the top with every engine's netlist and parasitics (sta) |
| `make scan-shift-engine`, `make scan-shift-top` | Shift simulation through every scan chain of the final netlists |
| `make four-state-engine`, `make four-state-top` | Four-state simulation: no control output unknown after reset |
| `make test-engine` | Engine-level directed test of recovery-period ageing |
| `make model` | The two Murphi models (outside CI) |

Each own check has a target that runs it on a planted bad input and passes only when the
check fails there: `check-floorplan-bad-input`, `check-final-bad-input`,
`check-flat-bad-input`, `check-scan-shift-bad-input`, `check-four-state-bad-input`.

`make ci` runs `signoff run --only lock,design,bench,mutants` and `--only coverage` at both
levels, the engine test, the engine flow through placement, `signoff run --early` on the
placed engine and on the synthesized top, and the floorplan check (and that check on a
deliberately bad input). It ends with a line `N passed, N failed`.

Build products go to `build/`. Make it a link to a folder outside the checkout if you want
results to survive a new checkout; every result is rebuilt from committed files.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the two memories |
| `tb/`, `model/lre_ref_model.sv` | Self-checking top-level testbench and its reference model |
| `model/*.m` | Murphi models of the sent/ACK message protocol and of the engine pipeline |
| `tests/` | Engine-level tests, the clock-gate cell model for simulation, planted faults |
| `constraints/` | SDC by level, with the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`), stage scripts (`flow/stages`) and per-block setup, floorplan, power, clock and ECO files |
| `signoff/` | Sign-off configurations, the specification's limits, and the pending list |
| `scripts/` | Own checks, CI and sign-off drivers, GDS stream, layout picture |
| `mk/` | Make targets of the own checks and simulations |
| `doc/` | Design specification, interface specification, design review, integration notes, models |
| `runs/` | Run table and records of the runs that decided something |
