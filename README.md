# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Routed lre_array](doc/images/lre_array_final.png)

*`lre_array` as streamed to GDS (run top-route-2; placement and tree on commit 66834ac,
routing and final stage on 2dc9592), metal layers M5 to M7 only: the eight engines in the 3 by
3 grid with their own layouts merged, the keep-out at the north edge (empty), the top's
routing over the engines on M7.*

![Final lre_engine](doc/images/lre_engine_final.png)

*`lre_engine` as streamed to GDS (run engine-route-4, commit 66834ac), metal layers M1 to M6
only: the ten memories along the west, east and south edges, the logic between them, the M5
and M6 straps.*

**Status: not signed off.** The engine has been taken to GDS a fourth time, with buffers at its
outputs: it now meets setup (+17.2 ps at SS) and hold (+8.6 ps) in sign-off, and its open
items are the detailed router's 161 violations (131 markers in sign-off, 6 DRC markers and 20
LVS shorts), 21 pins over the slew limit and the port registers' clock spread. The top was
taken through its tree, routing, GDS and a full sign-off run for the first time, after its
global route was mended (the engine's abstract closed M7 over every strap row). It misses
timing by far (-721.4 ps after its tree, -526.9 ps on the final layout) and its routing is a
first, one-pass look (75,039 violations). The RTL (commit 8f94864) is **not proposed for freeze**. Figures below
come from the runs and commits named beside them; the flow and records of this README are at
the head of main.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, 8f94864 |
| Bench runs passing | all 12 | 12 of 12 (17 of 17 bench items in `signoff`) | bench, 8f94864 |
| Coverage, lines and branches | 90% each | top 99.86% / 99.40%; engine 100% / 99.0% | coverage, cf12d90; engine-route-4 |
| Mutants caught, all modules / control | at least 85% / 70% | top: 28 of 30 (93.3%) / 100%, two survivors listed below | mutants, cf12d90 |
| Gate-level simulation, synthesized and final netlists | every run passes | engine: 24 of 24 (synthesized and final); top: 24 of 24 in its sign-off run | engine-route-4, 8f94864; top-route-2 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,444 synthesized; 42,117 placed in the final layout | engine-route-4, 66834ac |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 32,318 synthesized, over the ceiling; 47,642 after its tree and repair on the global routes | top-route-2, 66834ac |
| Engine starting utilization | 54% | 54.4% | engine-route-4 (`make check-final-engine`) |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | +17.2 ps / +8.6 ps in sign-off (+4.2 ps hold in the flow) | engine-route-4, 66834ac |
| Engine detailed routing | no violation | 161 after five passes (1 h 01 min); sign-off reads 131 markers | engine-route-4, 66834ac |
| Engine static IR drop | at most 1% | VDD 0.583%, VSS 0.556% (signoff `ir`) | engine-route-4, 66834ac |
| Engine power on the workload | | 41.15 mW at TT, `+test=workload` (signoff `power`) | engine-route-4, 66834ac |
| Top setup WNS at SS, placed | no worse than -60 ps | -304.0 ps, TNS -13,583 ps (top-place-16); the routed layout comes from top-place-14 (-323.8 ps) | top-place-16, 73e1545 |
| Top setup / hold after its tree and repair | | -721.4 ps, TNS -122,429 ps / -23.3 ps | top-cts-5, 66834ac |
| Top global route (one extra pass) | no overflow | 45,205 before; 7,407 on top-place-14; 23,569 after the tree | top-route-2 |
| Top final layout | 0 setup / 0 hold, no routing violation | setup -526.9 ps (TNS -215,449 ps) / hold -227.4 ps at the flow's corners; 75,039 router violations after one pass | top-route-2, placement and tree on 66834ac, routing and final stage on 2dc9592 |
| Top static IR drop | at most 2% | VDD 3.41%, VSS 3.35% (signoff `ir`), with the supplies fed over the M9 pin shapes; worst inside `u_engine2` | top-route-2 |
| SLVT share of cells | at most 35% per level | engine 0%; top 0% (0 of 47,634 cells) | engine-route-4; top-route-2 |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains, core chains of 1,800, 1,799 and 1,799, cfg 246, time 68 | engine-route-4; top-cts-5 |
| Scan shift through every chain | every chain | engine final netlist: 4 of 4 pass; top final netlist: 37 of 37 chains pass (own order file of chains 32 to 36 traced, see below) | engine-route-4; top-route-2 |
| Four-state simulation, no control output unknown after reset | both levels | both pass (RTL, 8f94864) | own checks |
| Port registers' clock arrival | within 30 ps of the mean | engine final layout: 199.0 to 270.9 ps at SS, spread 71.9 ps; top: core_clk 714 port registers at 180.7 to 674.9 ps, spread 494.1 ps; cfg_clk 7.4 ps; time_clk 31.9 ps | engine-route-4; top-route-2 |
| Flat timing across the hierarchy | 0 / 0 | both netlists, every engine's parasitics: func at SS setup -873.4 ps (core_clk), -278.6 ps (cfg_clk), hold -190.8 ps; at FF setup -236.3 ps, hold -212.3 ps (`make flat-timing`) | top-route-2 |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, b9595ba |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF FAIL (22 checks pass; routing, drc, lvs, slew open; gatesim, failed in this run on a simulation check of the top's RTL, passes since; a stale setup row failed and is removed); top: SIGNOFF FAIL (16 checks pass, among them bench, gatesim, coverage, mutants, equiv and power at 340.8 mW; setup -526.9 ps, hold -243.3 ps; routing 67,046 markers, drc 7,988, lvs 1,453 shorts, ir 3.41%, clocks, slew, crossings and unread inputs not listed, the engine abstract older than the final one); figures in `runs/signoff.csv` | engine-route-4; top-route-2 |

## What is closed and what is open

Closed: the interface and design specifications; the review table with its 22 findings; both
Murphi models (`make model`); the reference model and the self-checking bench (twelve runs, all
passing); coverage (90% and more at both levels, in CI); mutants at both levels (in CI);
gate-level simulation of the engine's synthesized and final netlists; the full-size RTL of both
levels; SDC by level and mode; the sign-off configurations; the flow from synthesis to GDS as
scripted stages at both levels; scan stitching on the built clock tree, leaf by leaf; the
engine's timing on its final layout; the engine's GDS, views and full sign-off runs; the top's
first routed layout, GDS and full sign-off run; the own checks and simulations with their
failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Engine routing**: 161 violations after five passes (`runs/engine-route-4.rst`); sign-off
  reads 131 routing markers, 6 DRC markers and 20 LVS shorts, 48 of the markers among the
  flight map's gated clock nets (x 80 to 120 um, y 120 to 140 um) and 40 by the pins of two
  memories (x 60 to 80 um, y 40 to 60 um).
- **Engine slew**: 21 pins over 320 ps at SS, worst 407 ps behind an input buffer. A repair
  stage on the routed database was tried and stopped (its detailed route reported 706,117
  violations); no repair on the routed database is in the flow.
- **Engine port registers**: clock spread 71.9 ps against 60 ps.
- **Top timing**: after the tree -721.4 ps (top-cts-5); the reset synchronizer's fan-out to the
  port stages and the timebase copies (-304 ps placed on top-place-16), the counters into the
  AXI read data, and the AXI write handshake. The route stage does no setup or hold repair on
  the top: each took over 15 minutes a pass on one thread.
- **Top clock tree**: the registers behind clock gates are not balanced against the roots:
  the core_clk port registers spread over 494.1 ps (own check) and 320.8 ps (sign-off), and
  the worst hold misses are scan hops between registers under different gates.
- **Top routing**: the detailed router was run for one pass only in this run (`DROUTE_END_ITER=0`),
  to reach a GDS and a sign-off run within the session: 75,039 violations.
- **Top sign-off**: every failing item of its first run has a row in `signoff/pending`, written
  after the run: crossings and unread inputs still to be listed, the engine abstract to be
  replaced by the final one (the top was built on an abstract from the engine's tree stage),
  the bump sources for IR (3.41% with the supplies fed over the M9 pins), scan_out port
  buffers, and all that follows from timing and the one-pass routing. The run was made from a
  copy of the checkout in another folder, where its lock item had nothing to compare (N/A).
- **Sizes**: engine 38,444 synthesized cells against 22,000 planned; top 32,318 against
  12,000 planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17, `one_cycle_range` in
  `signoff/pending`).
- Survivors of the mutant draws: at the top, a serial-compare term stuck at 0 in
  `u_engine2.u_step_accumulate` (`rtl/lre_engine_pkg.sv` line 120) and
  `u_timebase.gen_copy[1].copy[23]` stuck at 0 (`rtl/lre_timebase.sv` line 130); at the
  engine, the one listed in `runs/coverage-1.rst`. None has a better test yet.
- The top's scan order file for this layout was traced from its database after the clock
  stage's own report had been overwritten by a later trial (`runs/top-route-2.rst`).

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
