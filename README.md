# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Routed lre_array](doc/images/lre_array_final.png)

*`lre_array` as streamed to GDS (run top-route-3, RTL of commit 4fac1a2, flow of commit
b003e0a), metal layers M5 to M7 only: the eight engines in the 3 by 3 grid with their own
layouts merged, the keep-out at the north edge, the top's routing over the engines on M6 and
M7. The densest routing lies over the north edges of the south-east engines.*

![Final lre_engine](doc/images/lre_engine_final.png)

*`lre_engine` as streamed to GDS (run engine-route-4, commit 66834ac), metal layers M1 to M6
only: the ten memories along the west, east and south edges, the logic between them, the M5
and M6 straps.*

**Status: not signed off.** Both levels reach GDS and a full sign-off run, and every miss is
listed in `signoff/pending`. The engine meets setup (+17.2 ps at SS) and hold (+8.6 ps) in
sign-off; its run reads SIGNOFF OPEN, with routing, DRC, LVS and slew open. The top's
layout with a full sign-off run is top-route-3 (RTL of 4fac1a2): setup -360.0 ps and hold
-89.0 ps in sign-off, 20,107 router violations after five passes, static IR drop 5.61%
once the engines' power is counted; its sign-off reads SIGNOFF OPEN (21 checks pass, every
other miss in `signoff/pending`). Since then the RTL gives each engine's events a link register
ahead of the merge and the merge's round robin its own copy of the grant (review row 26),
and the top's tree puts the clock gates under roots of their own and levels them
(`runs/top-route-4.rst`); these were judged after the tree and on the global routes, not
yet routed in detail. The RTL of commit **0057a81 is proposed for freeze**. Figures below
come from the runs and commits named beside them; the flow and records of this README are
at the head of main.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, 0057a81 |
| Bench runs passing | all 12 | 12 of 12 (17 of 17 bench items in `signoff`) | bench, 0057a81; top-route-3 sign-off |
| Coverage, lines and branches | 90% each | top 99.87% / 99.02%; engine 100% / 99.0% | coverage, 0057a81; engine-route-4 |
| Mutants caught, all modules / control | at least 85% / 70% | top: 27 of 30 (90.0%) / 100%, three survivors listed below | mutants, 0057a81 |
| Gate-level simulation, synthesized and final netlists | every run passes | engine: 24 of 24; top: 24 of 24 in its sign-off run | engine-route-4; top-route-3 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,444 synthesized; 42,117 placed in the final layout | engine-route-4, 66834ac |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 34,137 synthesized (0057a81), over the ceiling; 49,663 after the tree and the route stage's repair on top-route-3 (32,784 synthesized, 4fac1a2) | top-place-21; top-route-3 |
| Engine starting utilization | 54% | 54.4% | engine-route-4 (`make check-final-engine`) |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | +17.2 ps / +8.6 ps in sign-off | engine-route-4, 66834ac; sign-off again at e948fe1 |
| Engine detailed routing | no violation | 161 after five passes (1 h 01 min); sign-off reads 131 markers | engine-route-4, 66834ac |
| Engine static IR drop | at most 1% | VDD 0.583%, VSS 0.556% (signoff `ir`) | engine-route-4, 66834ac |
| Engine power on the workload | | 41.15 mW at TT, `+test=workload` (signoff `power`) | engine-route-4, 66834ac |
| Top setup WNS at SS, placed | no worse than -60 ps | -149.1 ps, TNS -3,787 ps (-417.4 ps on top-place-19, the merge's grant from `u_engine0`) | top-place-21, 0057a81 |
| Top setup / hold after its tree and repair | | -326.6 ps, TNS -91,049 ps / -64.8 ps (top-cts-8: -519.3 ps, -12,966 ps / -147.4 ps) | top-cts-12, 0057a81 and eaf374e |
| Top setup / hold after the route stage (global routes) | | -248.9 ps, TNS -3,829 ps / -74.4 ps | top-route-3, e948fe1 |
| Top setup / hold on the global routes of 0057a81 | | before repair -288.3 ps, TNS -58,552 ps / -138.1 ps; after the route stage (setup repair, root balance, hold mend) -189.2 ps, TNS -29,485 ps / -75.3 ps (TNS -234.9 ps) | top-grt-12 |
| Top global route (one pass, after the tree) | no overflow | 11,927 (23,569 on the first routed top), 6,102 of it on M6 over the south-east engines' north edges | top-cts-8 |
| Top detailed routing | no violation | 20,107 after five passes (3 h 04 min on 10 threads, peak 19.1 GB): 51,516, 30,008, 29,041, 22,007, 20,107 | top-route-3 |
| Top final layout, flow's report | 0 setup / 0 hold | setup -360.0 ps (TNS -30,309 ps) / hold -78.4 ps | top-route-3 |
| Top static IR drop | at most 2% | VDD 5.61%, VSS 5.07% with each engine at its own run's power (signoff `ir`, bump feed points); a grid trial with M8 straps every 6.4 um read 3.05%, and that grid is committed but not yet in a layout | top-route-3 sign-off, 0481960; trial in `runs/top-route-3.rst` |
| Top power on the workload | | 340.87 mW at TT, each engine counted at its own run's 41.15 mW (the 11.70 mW of a run without the `levels` check counted no engine) | top-route-3 sign-off, 0481960 |
| SLVT share of cells | at most 35% per level | engine 0%; top 0% (0 of 49,655 cells) | engine-route-4; top-route-3 (`make check-final-top`) |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains, core chains of 1,875, 1,874 and 1,874, cfg 253, time 68 | engine-route-4; top-cts-8 |
| Scan shift through every chain | every chain | engine final netlist 4 of 4; top final netlist 37 of 37, with the order file of its own clock stage | engine-route-4; top-route-3 |
| Four-state simulation, no control output unknown after reset | both levels | both pass | four-state, 0057a81 |
| Port registers' clock arrival | within 30 ps of the mean | engine 71.9 ps spread; top core_clk 713 port registers at 217.8 to 642.6 ps (spread 424.8 ps), cfg_clk 21.6 ps, time_clk 15.6 ps; with the clock gates under roots of their own and levelled, 695 of 704 core port registers within 60 ps of their mean after the tree (placement estimates) | engine-route-4; top-route-3; top-cts-12 |
| Channels, keep-out | at most 12 um; keep-out empty | 10.8 and 11.664 um; one signal net (`net16625`) crosses the keep-out | top-route-3 (`make check-final-top`) |
| Flat timing across the hierarchy | 0 / 0 | setup -361.6 ps; hold -75.0 ps at FF (the timebase) and -48.5 ps at SS (top range registers into `u_engine2`); in the shift mode the reset ports' synchronizer inputs miss hold by up to 116.7 ps | top-route-3 (`make flat-timing`) |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, b9595ba |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF OPEN (25 checks pass; routing, drc, lvs, electrical open); top: SIGNOFF OPEN (21 checks pass, among them bench, gatesim, coverage, mutants, equiv, crossings, structure, macros, parasitics, power; routing, ir, drc, lvs, slack, clocks, electrical, levels open; a first full run read SIGNOFF FAIL on `ir` before its row stood in `signoff/pending`); figures in `runs/signoff.csv` | engine, e948fe1; top-route-3 (final stage of ab73dae), sign-off from a checkout of 0481960 |

## What is closed and what is open

Closed: the interface and design specifications; the review table with its 26 findings; both
Murphi models (`make model`); the reference model and the self-checking bench; coverage and
mutants at both levels (in CI); the RTL of both levels, proposed for freeze at 0057a81; SDC by
level and mode; the sign-off configurations, with every crossing, unread input and constant
output listed and the top's supplies fed at bump positions; the flow from synthesis to GDS as
scripted stages at both levels; scan stitching on the built clock tree; both levels' GDS and
full sign-off runs; the own checks with their failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Top timing**: top-route-3 misses setup by 360.0 ps on the merge's grant across the die
  and hold by 89.0 ps on the sent ports' data inputs (`runs/top-route-3.rst`). With the
  event links and the grant copy, the build of 0057a81 (top-grt-12, `runs/top-route-4.rst`)
  reads -189.2 ps on the global routes after the route stage (-248.9 ps on top-route-3),
  TNS -29,485 ps (-3,829 ps); its worst paths are the event port's spare flag to
  `evt_data` and the merge's output valid to its pointer, and it is not yet routed in
  detail. Flat timing of
  top-route-3 also shows hold misses across the engine boundary (-48.5 ps) and on the reset
  ports in the shift mode.
- **Top clock tree**: on top-route-3 the core port registers spread over 424.8 ps (own
  check) and 198.8 ps in sign-off. With the clock gates under roots of their own and
  levelled, 695 of 704 came within 60 ps of their mean after the tree of top-cts-12; the
  route stage does not yet level the gates again on the global routes, and the event
  port's ungated flags arrive last.
- **Top IR drop**: 5.61% with the engines' power; the committed grid (M8 straps every 6.4
  um) read 3.05% in a trial, still over 2%; denser M7 straps (2.11% in the trial) would take
  routing tracks over the engines.
- **Top routing**: 20,107 violations after five passes, most of them where the global route
  overflowed on M6 over the north edges of `u_engine6` and `u_engine7`, around the south-east
  tap, where the counters, the merge and the event port's spares gather.
- **Engine**: 161 router violations (131 markers, 6 DRC markers, 20 LVS shorts), 21 pins over
  the slew limit, port registers' clock spread 71.9 ps.
- **Sizes**: engine 38,444 synthesized cells against 22,000 planned; top 34,137 against 12,000
  planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17).
- Mutant survivors at the top, none with a better test: a serial-compare term stuck at 0 in
  `u_engine2.u_step_accumulate` (`rtl/lre_engine_pkg.sv` line 120), a timer-scan term
  (`rtl/lre_timer_scan.sv` line 61), and bit 23 of engine 1's copy of `now` stuck at 0
  (`rtl/lre_timebase.sv` line 130), which needs 2^23 ticks (53.7 ms of `time_clk`) that no
  bench run reaches; a test that moved `now` by writing into the design killed it, but the
  sign-off's design check refuses a bench that reaches inside the design. At the engine, the
  survivor listed in `runs/coverage-1.rst`.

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
