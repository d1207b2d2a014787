# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Floorplan of lre_array](doc/images/lre_array_floorplan.png)

*`lre_array` after floorplan and power grid (engines in the 3 by 3 grid, the keep-out at the
north edge with the hub below it, M7 to M9 grid). The top's detailed placement has not
succeeded yet, so this picture shows the floorplan, not the placed top.*

**Status: not signed off.** The RTL, testbench, models, constraints and the flow through
global placement are in place. The engine is placed at the real clock with positive slack.
The top is floorplanned and globally placed, but its detailed placement failed on 3,070
cells after timing repair, so the top has no timing figure at placement yet. Clock trees, routing, GDS and the full sign-off
runs are not started. Figures below are from the runs named in `runs/`.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench-2, d213934 |
| Bench runs passing | all 12 | 12 of 12, 16 s together | bench-2, d213934 |
| Mutants caught, all modules / control | 85% / 70% | top 28 of 30 / 18 of 20; engine 26 of 30 / passed | mutants-2, d213934 |
| Coverage, lines and branches | 90% | not run yet (from RTL freeze) | |
| Engine cells | about 22,000 (planned) | 38,444 synthesized, 27,990 by area mapping | engine-place-1, 2dae3f5; walk-width |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 32,135 synthesized: over the specification's 24,000 ceiling, though within the 36,000 that the size check allows | flow synthesis of the top, d79ade3 |
| `WALK_WIDTH` | 4 to 8 | 8 | walk-width |
| Engine starting utilization | 54% | 54.4% (placed 54.7%) | engine-place-1 |
| Engine setup WNS at SS after placement | no worse than -60 ps | +41.7 ps, TNS 0 | engine-place-1; repeated exactly by a clean-checkout CI run of commit 41d15e6 |
| Top setup WNS at SS after placement | no worse than -60 ps | -231 ps after global placement, before repair; detailed placement then failed on 3,070 cells (DPL-0036) | top-place-2 |
| SLVT share of cells | at most 35% per level | engine 0% | engine-place-1 |
| Engine context seen by a second range | at most 8 cycles after a one-cycle range entered | 8 cycles for a second frame entering 1 to 6 cycles after a one-step frame | a scratch engine-level spacing test (not committed), 2dae3f5; correctness at spacings 1 to 8 by `+test=repeat` |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, d213934 |
| Early sign-off, placed engine | PASS or PARTIAL | PARTIAL: lock, placement, sdc, constrained, exceptions pass | engine-place-1 |
| Floorplan check, engine | pass, and fail on a bad input | passes; fails on a turned ring bank | engine-place-1 |

Commit d79ade3's RTL is the one under test and placement. The engine was placed from the RTL
of commit 2dae3f5, which has the same engine RTL.

## What is closed and what is open

Closed in this landing: the interface specification and the design specification with its
derived floorplans, budgets and clocking; the review table with all twenty findings; both
Murphi models (`make model`); the reference model and the self-checking bench with twelve
passing runs; the full-size RTL of both levels; SDC by level and mode; the sign-off
configurations; the engine flow through placement at 1,204.7 ps; the floorplan check; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- The top's placement: global placement converges, but detailed placement fails on 3,070
  cells after repair, so the top's timing at placement is not measured (see
  `runs/top-place-1.rst`).
- A one-packet range walks the whole 32-number window (review row 17, `one_cycle_range` in
  `signoff/pending`).
- Both levels are far above their planned sizes (engine 27,990 to 38,444 cells against
  22,000; top 32,135 against 12,000 and over the limits file's 24,000 ceiling); the flight
  map alone is about 7,150 cells, and the top's 34 counters about 6,400.
- The engine's port budget is 30% of the period in its constraints, where the design
  specification derives 50%.
- Surviving mutants listed in `runs/mutants-1.rst`.
- Clock trees, scan stitching, routing, GDS, the full sign-off runs, coverage, gate-level
  simulation, power and IR drop, and the project's own sign-off scripts (flat timing, scan
  shift, four-state simulation, SLVT share, skew) are not built yet.

## Building and testing

You need the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and judges every check that it names. `make model` also needs the Debian package
`rumur`. The ASAP7 views are read from `$FLOW_HOME/platforms/asap7` at run time and never
copied here.

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (`.ci/run` calls it) |
| `make synth-engine`, `make place-engine` | Engine synthesis, floorplan, power grid, global placement and repair |
| `make views-engine` | Engine abstract LEF and Liberty for the top, one corner per session |
| `make synth-top`, `make place-top` | The same for `lre_array`, with the engine as a hardened block |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make test-engine` | Engine-level directed test of recovery-period ageing |
| `make model` | The two Murphi models (outside CI) |
| `signoff run signoff/NAME.toml` | The sign-off of one level (`lre_engine` first, then `lre_array`) |

`make ci` runs `signoff run --only lock,design,bench` at both levels, the engine test, the
engine flow through global placement, `signoff run --early` on the placed engine and on the
synthesized top, and the floorplan check (and that check on a deliberately bad input). It
ends with a line `N passed, N failed`.

Build products go to `build/`. Make it a link to a folder outside the checkout if you want
results to survive a new checkout; every result is rebuilt from committed files.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the two memories |
| `tb/`, `model/lre_ref_model.sv` | Self-checking top-level testbench and its reference model |
| `model/*.m` | Murphi models of the sent/ACK message protocol and of the engine pipeline |
| `tests/` | Engine-level directed test, the clock-gate cell model for simulation, planted faults |
| `constraints/` | SDC by level, with the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`), stage scripts (`flow/stages`) and per-block setup, floorplan, power, clock and ECO files |
| `signoff/` | Sign-off configurations, the specification's limits, and the pending list |
| `scripts/` | Own checks (floorplan), CI driver, layout picture |
| `doc/` | Design specification, interface specification, design review, integration notes, models |
| `runs/` | Run table and records of the runs that decided something |
