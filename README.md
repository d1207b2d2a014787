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
sign-off; its run at this session's commits reads SIGNOFF OPEN, with routing, DRC, LVS and slew
open. The top was rebuilt from new RTL on the final engine views (top-route-3): setup
-360.0 ps and hold -89.0 ps in sign-off, against -526.9 ps and -243.3 ps on the first routed top, and
20,107 router violations after five passes, against 75,039 after one. The RTL of commit
**4fac1a2 is proposed for freeze**: the reset fan-out, the counter read and the ACK path that
the first routed top reported are changed there, and what is left in timing is the event
merge's one-cycle round robin across the die and the top's clock tree, which the flow
addresses. Figures below come from the runs and commits named beside them; the flow and
records of this README are at the head of main.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,002 | bench, 4fac1a2 |
| Bench runs passing | all 12 | 12 of 12 (17 of 17 bench items in `signoff`) | bench, 4fac1a2; top-route-3 sign-off |
| Coverage, lines and branches | 90% each | top 99.86% / 99.01%; engine 100% / 99.0% | coverage, 4fac1a2; engine-route-4 |
| Mutants caught, all modules / control | at least 85% / 70% | top: 27 of 30 (90.0%) / 100%, three survivors listed below | mutants, 4fac1a2 |
| Gate-level simulation, synthesized and final netlists | every run passes | engine: 24 of 24; top: 24 of 24 in its sign-off run | engine-route-4; top-route-3 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,444 synthesized; 42,117 placed in the final layout | engine-route-4, 66834ac |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 32,784 synthesized, over the ceiling; 49,663 after its tree and the route stage's repair | top-route-3, 4fac1a2 |
| Engine starting utilization | 54% | 54.4% | engine-route-4 (`make check-final-engine`) |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | +17.2 ps / +8.6 ps in sign-off | engine-route-4, 66834ac; sign-off again at e948fe1 |
| Engine detailed routing | no violation | 161 after five passes (1 h 01 min); sign-off reads 131 markers | engine-route-4, 66834ac |
| Engine static IR drop | at most 1% | VDD 0.583%, VSS 0.556% (signoff `ir`) | engine-route-4, 66834ac |
| Engine power on the workload | | 41.15 mW at TT, `+test=workload` (signoff `power`) | engine-route-4, 66834ac |
| Top setup WNS at SS, placed | no worse than -60 ps | -417.4 ps, TNS -4,944 ps (the event merge's grant from `u_engine0`) | top-place-19, 4fac1a2 |
| Top setup / hold after its tree and repair | | -519.3 ps, TNS -12,966 ps / -147.4 ps | top-cts-8, 4fac1a2 |
| Top setup / hold after the route stage (global routes) | | -248.9 ps, TNS -3,829 ps / -74.4 ps | top-route-3, e948fe1 |
| Top global route (one pass, after the tree) | no overflow | 11,927 (23,569 on the first routed top), 6,102 of it on M6 over the south-east engines' north edges | top-cts-8 |
| Top detailed routing | no violation | 20,107 after five passes (3 h 04 min on 10 threads, peak 19.1 GB): 51,516, 30,008, 29,041, 22,007, 20,107 | top-route-3 |
| Top final layout, flow's report | 0 setup / 0 hold | setup -360.0 ps (TNS -30,309 ps) / hold -78.4 ps | top-route-3 |
| Top static IR drop | at most 2% | VDD 1.084%, VSS 1.26% (signoff `ir`, bump feed points; run of parasitics, power and ir after the rename, commit ab73dae) | top-route-3 |
| Top power on the workload | | 11.70 mW in the same run, with no power counted for the engines; not yet explained (340.8 mW on top-route-2) | top-route-3 |
| SLVT share of cells | at most 35% per level | engine 0%; top 0% (0 of 49,655 cells) | engine-route-4; top-route-3 (`make check-final-top`) |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains, core chains of 1,875, 1,874 and 1,874, cfg 253, time 68 | engine-route-4; top-cts-8 |
| Scan shift through every chain | every chain | engine final netlist 4 of 4; top final netlist 37 of 37, with the order file of its own clock stage | engine-route-4; top-route-3 |
| Four-state simulation, no control output unknown after reset | both levels | both pass | four-state, 4fac1a2 |
| Port registers' clock arrival | within 30 ps of the mean | engine 71.9 ps spread; top core_clk 713 port registers at 217.8 to 642.6 ps (spread 424.8 ps), cfg_clk 21.6 ps, time_clk 15.6 ps | engine-route-4; top-route-3 |
| Channels, keep-out | at most 12 um; keep-out empty | 10.8 and 11.664 um; one signal net (`net16625`) crosses the keep-out | top-route-3 (`make check-final-top`) |
| Flat timing across the hierarchy | 0 / 0 | not run on this layout within the session; -873.4 ps / -212.3 ps on top-route-2 | top-route-3 |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, b9595ba |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF OPEN (25 checks pass; routing, drc, lvs, electrical open); top: SIGNOFF FAIL (19 checks pass, among them bench, gatesim, coverage, mutants, equiv, crossings, structure, macros; parasitics, power and ir failed on the output buffers' bracketed names and pass or meet the limit after the rename; routing, drc, lvs, slack, clocks, electrical, levels open); figures in `runs/signoff.csv` | engine, e948fe1; top-route-3, b003e0a |

## What is closed and what is open

Closed: the interface and design specifications; the review table with its 25 findings; both
Murphi models (`make model`); the reference model and the self-checking bench; coverage and
mutants at both levels (in CI); the RTL of both levels, proposed for freeze at 4fac1a2; SDC by
level and mode; the sign-off configurations, with every crossing, unread input and constant
output listed and the top's supplies fed at bump positions; the flow from synthesis to GDS as
scripted stages at both levels; scan stitching on the built clock tree; both levels' GDS and
full sign-off runs; the own checks with their failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Top timing** (`runs/top-route-3.rst`): the event merge's round-robin grant from the far
  engines is one cycle deep across the die (-248.9 ps on the global routes); the sent ports'
  data inputs miss hold (-74.4 ps), because their port registers are clocked later than the
  mean and have no setup room for delay cells.
- **Top clock tree**: the roots are balanced on the global routes within 21 ps, but the
  registers behind clock gates are not balanced against each other: core_clk port registers
  spread over 424.8 ps.
- **Top routing**: 20,107 violations after five passes, most of them where the global route
  overflowed on M6 over the north edges of `u_engine6` and `u_engine7`, around the south-east
  tap, where the counters, the merge and the event port's spares gather.
- **Engine**: 161 router violations (131 markers, 6 DRC markers, 20 LVS shorts), 21 pins over
  the slew limit, port registers' clock spread 71.9 ps.
- **Sizes**: engine 38,444 synthesized cells against 22,000 planned; top 32,784 against 12,000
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
