# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Placed lre_array](doc/images/lre_array_placed.png)

*`lre_array` after placement (run top-place-6): the eight engines in the 3 by 3 grid, the
keep-out at the north edge, the top's own cells in the channels, the bands and the hub,
port registers at their pins.*

![Final lre_engine](doc/images/lre_engine_final.png)

*`lre_engine` as streamed to GDS (run engine-route-2): the ten memories along the west, east
and south edges, the logic between them under its cell layers, the M5 and M6 grid.*

**Status: not signed off.** The engine has been taken to GDS and through a full
`signoff run`, which fails on routing, DRC, LVS shorts, setup slack (-28.5 ps), port buffers
and unread inputs (`signoff/pending`, `runs/engine-route-2.rst`). The top is placed and has
its clock trees, but it misses timing by about 820 ps and has no routed layout, GDS or
sign-off run yet. The RTL of commit a3d0dcf (unchanged since) is the one under test and in
layout; it is **not proposed for freeze**: the top's timing needs RTL changes that are not
made. Figures below come from the commits named beside them; the flow and records of this
README are at the head of main.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, d4920e4; engine signoff run, 6ed9778 |
| Bench runs passing | all 12, under 40 s together | 12 of 12, 23.1 s | coverage-1, d4920e4 |
| Coverage, lines and branches | 90% each | top 99.86% / 99.38%; engine 100% / 98.97% | coverage-1, d4920e4 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 20; engine 29 / 20 | coverage-1, d4920e4 |
| Gate-level simulation, synthesized netlists | every run passes | both levels pass | coverage-1, 786fbcc |
| Gate-level simulation, final netlists | every run passes | engine: 24 of 24 in its signoff run; top: no final netlist | engine-route-2, 6ed9778 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,434 synthesized; 41,719 after the tree and repair on global routes (378 hold buffers) | engine-route-2, 6ed9778 |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 30,303 synthesized, over the ceiling; 43,238 after its tree and repair | top-cts-3, 6ed9778 |
| Engine starting utilization | 54% | 54.4% | engine-route-1 |
| Engine setup WNS at SS, placed | no worse than -60 ps | +53.2 ps, TNS 0 | engine-route-1, 786fbcc |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | -28.5 ps (68 endpoints, TNS -841 ps) / +6.5 ps, in signoff and in the flow | engine-route-2, 6ed9778 |
| Engine detailed routing | no violation | 5,710 after three passes (2 h 3 min) | engine-route-2, 6ed9778 |
| Engine static IR drop | at most 1% | VDD 0.514%, VSS 0.479% (signoff `ir`) | engine signoff run, 6ed9778 |
| Engine power on the workload | | 41.09 mW at TT, `+test=workload` (signoff `power`) | engine signoff run, 6ed9778 |
| Top setup WNS at SS, placed | no worse than -60 ps | -682.4 ps, TNS -157,829 ps | top-place-7, 6ed9778 |
| Top setup / hold after its tree and repair | | -816.3 ps, TNS -420,886 ps / +14.9 ps | top-cts-3, 6ed9778 |
| SLVT share of cells | at most 35% per level | 0% at both levels | engine-route-1; top-place-3 |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains and its own 2,291, 2,291, 246 and 68 | engine-route-2; top-cts-2 |
| Scan shift through every chain | every chain | engine final netlist: 4 of 4 pass; top: 36 of 36 on the netlist after its first tree (own-checks-1), no final netlist | engine-route-2, 6ed9778; own-checks-1 |
| Four-state simulation, no control output unknown after reset | both levels | pass at both levels (RTL) | own-checks-1, a3d0dcf |
| Port registers' clock arrival | within 30 ps of the mean | engine final layout: 169.1 to 251.4 ps at SS, spread 82.3 ps | engine-route-2, 6ed9778 |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, d213934 |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF FAIL (22 checks pass; routing, drc, lvs, slack, electrical, structure fail; figures recorded in `runs/signoff.csv`); top: not run | engine-route-2, 6ed9778 |

## What is closed and what is open

Closed: the interface and design specifications; the review table with all twenty
findings; both Murphi models (`make model`); the reference model and the self-checking bench
(twelve runs, all passing); coverage (90% and more at both levels, in CI); mutants at both
levels (in CI); gate-level simulation of both synthesized netlists and of the engine's final
netlist; the full-size RTL of both levels; SDC by level and mode; the sign-off
configurations; the engine's port budget at 50% of the period; the flow from synthesis to
GDS as scripted stages at both levels; scan stitching on the built clock tree, leaf by leaf;
the engine's GDS, views and first full sign-off run; the own checks and simulations with
their failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Engine routing**: the detailed router takes about 45 minutes a pass and left 5,710
  violations after three; DRC and LVS (190 shorts) fail with it. The logic between the
  memories is placed at 70% to 90% locally while the core's free area is 39% used
  (`runs/engine-route-2.rst`); spreading it is the next step.
- **Engine timing**: -28.5 ps at SS on the final layout; no ECO yet. Port registers' clock
  spread 82.3 ps against 60 ps. Four inputs without a port buffer and 52 unread inputs.
- **Top timing**: -682.4 ps placed, -816.3 ps after its tree (`runs/top-cts-2.rst`): the sent
  skid-buffer control, the event merge and its output gate, the range broadcast to the far
  engines, configuration into the engines and the counters' read. Each needs an RTL change
  that is not made yet, so the RTL is not ready to freeze.
- **Top clock tree**: the trunk is buffered and every root balanced to within 20 ps, but the
  registers under a root still spread (hold -181 ps at FF before repair at sent stream 7's
  port registers).
- **Top routing, GDS and sign-off**: the top has not been routed again since its keep-out fix;
  no top GDS, views, flat timing or sign-off run.
- **Sizes**: engine 38,434 synthesized cells against 22,000 planned; top 30,303 against
  12,000 planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17, `one_cycle_range` in
  `signoff/pending`).
- Survivors of the mutant draws (two at the top, one at the engine), listed in
  `runs/coverage-1.rst`.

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
