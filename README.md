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

**Status: not signed off.** The RTL of both levels, the bench, the models, the constraints
and the flow to GDS are in place. Both levels are placed at the real clock; the engine is
taken through scan stitching, clock tree, repair and global routing, and its detailed routing
was still converging when these figures were taken (5,271 violations after two passes); the
top has its clock tree, and its global routing does not yet converge. No level has
been through a full `signoff run` yet. The RTL of commit a3d0dcf (unchanged since) is the one
under test and in layout; it is not proposed for freeze, because the top still misses timing
at placement by up to 500 ps (see below). Every figure names its run in `runs/` and the
commit that it came from.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, d4920e4 |
| Bench runs passing | all 12, under 40 s together | 12 of 12, 23.1 s | coverage-1, d4920e4 |
| Coverage, lines and branches | 90% each | top 99.86% / 99.38%; engine 100% / 98.97% | coverage-1, d4920e4 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top 28 / 20; engine 29 / 20 | coverage-1, d4920e4 |
| Gate-level simulation, synthesized netlists | every run passes | both levels pass, seeds 1 to 3 and all ones | coverage-1, 786fbcc |
| Gate-level simulation, final netlists | every run passes | not run: no final database yet | |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,444 synthesized; 45,748 after the tree and hold repair, 6,850 of them delay cells | engine-place-1; engine-route-1 |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 30,303 synthesized, over the ceiling (the size check allows 36,000) | flow synthesis of the top, a3d0dcf |
| Engine starting utilization | 54% | 54.4% | engine-route-1 |
| Engine setup WNS at SS, placed | no worse than -60 ps | +53.2 ps, TNS 0 | engine-route-1, 786fbcc |
| Engine setup WNS at SS, after the tree and repair on global routes | | -56.9 ps, TNS -487 ps; hold +7.8 ps at FF | engine-route-1, 04039d0 |
| Top setup WNS at SS, placed | no worse than -60 ps | -452.7 ps, TNS -83,087 ps (event data, sent ready, configuration to the far engines, splitter, and scan ports, which commit 80ad98d times in shift mode only) | top-place-3, 04039d0 |
| SLVT share of cells | at most 35% per level | 0% at both levels | engine-route-1; top-place-3 |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains and its own 2,291, 2,291, 246 and 68 | engine-route-1; own-checks-1 |
| Scan shift through every chain | every chain | engine 4 of 4 and top 36 of 36 pass, on netlists of the globally routed engine and the top after its tree (not yet the final ones) | own-checks-1, 8d005f8 |
| Four-state simulation, no control output unknown after reset | both levels | pass at both levels (RTL) | own-checks-1, a3d0dcf |
| Port registers' clock arrival | within 30 ps of the mean | engine: spread 114.6 ps at SS on its globally routed database | own-checks-1 |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, d213934 |
| Full sign-off of each level | SIGNOFF PASS | not run | |

## What is closed and what is open

Closed: the interface and design specifications; the review table with all twenty
findings; both Murphi models (`make model`); the reference model and the self-checking bench
(twelve runs, all passing); coverage (90% and more at both levels, in CI); mutants at both
levels (in CI); gate-level simulation of both synthesized netlists; the full-size RTL of both
levels; SDC by level and mode; the sign-off configurations; the engine's port budget at 50%
of the period, as the design specification derives it; the flow from synthesis to GDS as
scripted stages at both levels; scan stitching by location (four engine chains of about
1,850 flip-flops, the top's four); the own checks and simulations with their failing bad
inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Top timing at placement**: -452.7 ps against -60 ps (`runs/top-place-3.rst`), from the
  event merge's 8-way choice feeding the port register in one cycle, one set of
  configuration registers for all eight engines, the sent skid buffers split between their
  pins and their engines, and the hub far from the ACK pins. Each needs an RTL or floorplan
  change that is not made yet.
- **Top clock tree**: the trunk to four taps is built, but the engines' clock pins arrive
  at about 1,020 ps against about 400 to 620 ps at the top's registers, and `cfg_clk` is not
  balanced to `core_clk` (the counters' read into `s_axi_rdata` misses by 336 ps).
- **Engine detailed routing** converges slowly (20,199 violations after its first pass,
  5,271 after its second; see `runs/engine-route-1.rst`), so the engine's GDS, views from the
  final layout and its full sign-off run were not ready for this landing; the top's GDS and
  sign-off wait on them.
- **Top global routing** had not ended after 90 minutes, and a scratch run still overflowed
  after 10 extra iterations (`runs/top-cts-1.rst`).
- **Engine hold repair** puts 6,850 delay cells on the scan paths; stitching after the
  tree, by leaf, should remove most of them. Setup after repair on the global routes is
  -56.9 ps.
- **Sizes**: engine 38,444 synthesized cells against 22,000 planned; top 30,303 against
  12,000 planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17, `one_cycle_range` in
  `signoff/pending`).
- Survivors of the mutant draws (two at the top, one at the engine), listed in
  `runs/coverage-1.rst`.
- **Engine port registers' clock arrival** spreads 114.6 ps at SS against the 60 ps that the
  specification allows (`runs/own-checks-1.rst`).
- Gate-level simulation of the final netlists, power and IR drop, flat timing, scan shift of
  the final netlists, and the final-layout checks wait on the routed databases.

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
| `make gds-engine` | Engine scan stitching, clock tree, routing, fill, GDS and its views for the top |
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
