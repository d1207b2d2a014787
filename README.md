# lre_array: QUIC loss-recovery engine array

`lre_array` tracks every QUIC packet that the appliance's eight 100 GbE test ports send,
matches the peers' ACK frames against the sent records, declares packets lost by the RFC 9002
packet and time thresholds, and keeps each connection's RTT estimate and NewReno window. It
is built on ASAP7 at 830.08 MHz (`core_clk`, 1,204.7 ps) as a top level that holds eight
copies of the hardened partition `lre_engine` (2,048 records of 64 connections and ten SRAM
macros each) and the shared logic: ACK frame decoder, range steering, event merge, AXI4-Lite
registers and the timebase.

![Routed lre_array](doc/images/lre_array_final.png)

*`lre_array` as streamed to GDS (run top-route-5, RTL of commit 0057a81, flow of commit
9070a48), metal layers M5 to M7 only (`make pictures`): the eight engines in the 3 by 3 grid
with their own layouts merged, the keep-out at the north edge, the top's routing over the
engines on M6 and M7 and through the hub below the keep-out.*

![Final lre_engine](doc/images/lre_engine_final.png)

*`lre_engine` as streamed to GDS (run engine-route-4, commit 66834ac), metal layers M1 to M6
only: the ten memories along the west, east and south edges, the logic between them, the M5
and M6 straps.*

**Status: not signed off.** Both levels reach GDS and a full sign-off run on the RTL
proposed for freeze, and every miss is listed in `signoff/pending`. The engine meets setup
(+17.2 ps at SS) and hold (+8.6 ps) in sign-off; its run reads SIGNOFF OPEN (24 checks pass;
routing, DRC, LVS and slew open). The top's final layout is top-route-5 (RTL of 0057a81):
setup -300.9 ps and hold -47.3 ps (functional mode, FF) in sign-off, 10,066 router
violations after three passes, static IR drop 3.05% with the engines' power; its sign-off
reads SIGNOFF OPEN (22 checks pass; routing, ir, drc, lvs, slack, clocks, electrical and
levels open). The RTL of commit **0057a81 is proposed for freeze**. The kit update ECO
(`runs/eco-1.rst`) ran on these pre-closure databases: the engine's ECO level meets setup
(+10.8 ps) and hold (+6.0 ps) at the new RC in sign-off, holds no banned cell, and reads
SIGNOFF FAIL on routing, DRC, LVS, slew and one pin's clock slew, each listed as pending. Figures below come from
the runs and commits named beside them; sign-off of both levels ran from a checkout of the
flow of commit 68649f2.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| ACK ranges retired per 1,000 cycles (`+test=workload`) | at least 750 | 1,000 | bench, 0057a81 |
| Bench runs passing | all 12 | 12 of 12 (17 of 17 bench items in `signoff`) | bench, 0057a81; top-route-5 sign-off, 68649f2 |
| Coverage, lines and branches | 90% each | top 99.87% / 99.02%; engine 100% / 99.0% | coverage, 0057a81; engine-route-4 |
| Mutants caught, all modules / control | at least 85% / 70% | top: 27 of 30 (90.0%) / 100%, three survivors listed below; engine: 29 of 30 / 100% | mutants-3 (`runs/mutants-3.rst`), 1cced9b |
| Gate-level simulation, synthesized and final netlists | every run passes | engine: 24 of 24; top: 24 of 24 | engine and top sign-off of top-route-5 |
| Engine cells | about 22,000 (planned), 44,000 ceiling | 38,444 synthesized; 42,117 placed in the final layout | engine-route-4, 66834ac |
| Top's own cells | about 12,000 (planned), 24,000 ceiling | 34,137 synthesized (0057a81; 34,129 in sign-off's count), over the ceiling; 51,500 in the final layout without fill, 217,450 with it | top-route-5 |
| Engine starting utilization | 54% | 54.4% | engine-route-4 (`make check-final-engine`) |
| Engine setup / hold on the final layout (extracted) | 0 / 0 | +17.2 ps / +8.6 ps in sign-off | engine-route-4, 66834ac; sign-off again at e948fe1 |
| Engine detailed routing | no violation | 161 after five passes (1 h 01 min); sign-off reads 131 markers | engine-route-4, 66834ac |
| Engine static IR drop | at most 1% | VDD 0.583%, VSS 0.556% (signoff `ir`) | engine-route-4, 66834ac |
| Engine power on the workload | | 41.15 mW at TT, `+test=workload` (signoff `power`) | engine-route-4, 66834ac |
| Top setup WNS at SS, placed | no worse than -60 ps | -166.0 ps, TNS -4,202 ps (-417.4 ps on top-place-19) | top-place-24, 0057a81, flow 9070a48 |
| Top setup / hold after its tree and repair | | -211.4 ps, TNS -23,681 ps / -70.6 ps (top-cts-12: -326.6 ps, -91,049 ps / -64.8 ps) | top-cts-15 |
| Top setup / hold after the route stage (global routes) | | -111.4 ps, TNS -5,937 ps / -54.1 ps (top-grt-12: -189.2 ps, -29,485 ps / -75.3 ps) | top-grt-15 |
| Top global route (one pass, after the tree) | no overflow | congestion report 5,276 gcells, overflow 9,924; 4,507 of those gcells in the keep-out, crossed by 17 nets of `u_engine0`'s event link | top-grt-15 |
| Top detailed routing | no violation | 10,066 after three passes (1 h 46 min on 10 threads, bounded for the session): 41,058, 11,060, 10,066 (top-route-3: 29,041 after three, 20,107 after five) | top-route-5 |
| Top final layout, flow's report | 0 setup / 0 hold | setup -300.9 ps (TNS -18,548 ps) / hold -70.4 ps | top-route-5 |
| Top static IR drop | at most 2% | VDD 3.05%, VSS 3.07% with each engine at its own run's power (signoff `ir`, bump feed points), M8 straps every 6.4 um (5.61% on top-route-3) | top-route-5 sign-off |
| Top power on the workload | | 344.64 mW at TT, each engine counted at its own run's 41.15 mW | top-route-5 sign-off |
| SLVT share of cells | at most 35% per level | engine 0%; top 0% (0 of 51,500 cells) | engine-route-4; top-route-5 (`make check-final-top`) |
| Scan chains | none over 2,500 | engine 4 x 1,848; top 32 engine chains, core chains of 2,216, 2,216 and 2,215, cfg 253, time 68 | engine-route-4; top-route-5 |
| Scan shift through every chain | every chain | engine final netlist 4 of 4; top final netlist 37 of 37 | engine-route-4; top-route-5 |
| Four-state simulation, no control output unknown after reset | both levels | both pass | four-state, 0057a81 |
| Port registers' clock arrival | within 30 ps of the mean | engine 71.9 ps spread; top core_clk 107.6 ps in sign-off (7 of 699 over 60.2 ps); own check 219.0 to 766.4 ps over 712, a figure that counts the engines' clock pins without their insertion; cfg_clk 31.4 ps, time_clk 0.4 ps | engine-route-4; top-route-5 |
| Channels, keep-out | at most 12 um; keep-out empty | 10.8 and 11.664 um; 16 signal nets cross the keep-out (`u_engine0`'s event link) | top-route-5 (`make check-final-top`) |
| Flat timing across the hierarchy | 0 / 0 | setup -300.9 ps (core_clk) and -149.1 ps (cfg_clk, `time_ready_reg` into the AXI read data); hold -32.0 ps at FF (the counters' clear index); in the shift mode the reset ports' synchronizer inputs miss hold by up to 136.2 ps | top-route-5 (`make flat-timing`) |
| Kit update: no banned cell at any level | none | 0 in `lre_engine`, `lre_array` and `lre_engine_eco` (`make check-banned`) | eco-engine-2 |
| Engine ECO setup / hold at the new RC | 0 / 0 | +10.8 ps / +6.0 ps in sign-off; the frozen layout read -19.2 ps at the new RC | eco-engine-2 (`runs/eco-1.rst`) |
| One-packet range holds the engine | 1 cycle | 4 cycles (walks the whole window): 115 frames per 1,000 cycles against 333 | `make test-one-cycle-range`, b9595ba |
| Full sign-off of each level | SIGNOFF PASS | engine: SIGNOFF OPEN (24 checks pass; routing, drc, lvs, electrical open); top: SIGNOFF OPEN (22 checks pass, among them bench, gatesim, coverage, mutants, faults, equiv, crossings, structure, macros, parasitics, power; routing, ir, drc, lvs, slack, clocks, electrical, levels open); figures in `runs/signoff.csv` | engine-route-4 and top-route-5, both from a checkout of 68649f2 |

## What is closed and what is open

Closed: the interface and design specifications; the review table with its 26 findings; both
Murphi models (`make model`); the reference model and the self-checking bench; coverage and
mutants at both levels (in CI); the RTL of both levels, proposed for freeze at 0057a81; SDC by
level and mode; the sign-off configurations, with every crossing, unread input and constant
output listed and the top's supplies fed at bump positions; the flow from synthesis to GDS as
scripted stages at both levels; scan stitching on the built clock tree; both levels' GDS and
full sign-off runs; the own checks with their failing bad inputs; CI.

Open, each with its entry in `signoff/pending`, `runs/` or the review table:

- **Top timing**: top-route-5 misses setup by 300.9 ps on `u_engine0`'s event data into
  its own link register, 23 of whose 125 registers the placer put east of the keep-out, so
  that the routed wires go round it; the merge's grant to its 125-bit selection misses by
  227.9 ps through the hub (4.9 ps on the global routes). Hold misses
  by 47.3 ps at FF on `evt_ready` into the event port's late-clocked flags, and by up to
  130.3 ps in the shift mode on the reset ports (`runs/top-route-5.rst`).
- **Top clock tree**: the north-east register root spreads its registers over 221 um, and the
  event port's and sent ports' flags come last: 107.6 ps of port-register skew in sign-off
  (7 of 699 over 60.2 ps), clock slew up to 375 ps at TT. The own final check counts the
  engines' clock pins without their insertion delay, so its core_clk figure (547.3 ps) says
  little about the top's own registers (916.1 to 1,067.1 ps in a probe).
- **Top IR drop**: 3.05% with the engines' power and M8 straps every 6.4 um; denser M7
  straps (2.11% in a trial) would take routing tracks over the engines.
- **Top routing and DRC**: 10,066 router violations after three passes, in the hub and
  between the hub and the south row, with 681 LVS shorts among them. Sign-off's DRC also
  finds 72,644 V6 spacing markers in the grid's via arrays from M2 to M7, whose connection
  needs a cut pitch of its own (top-route-3 had them too). The keep-out is crossed by 16
  nets of `u_engine0`'s link.
- **Engine**: 161 router violations (131 markers, 6 DRC markers, 20 LVS shorts), 21 pins over
  the slew limit, port registers' clock spread 71.9 ps.
- **Sizes**: engine 38,444 synthesized cells against 22,000 planned; top 34,137 against 12,000
  planned and over the specification's 24,000 ceiling.
- A one-packet range walks the whole 32-number window (review row 17).
- Mutant survivors at the top: a serial-compare leaf of `u_engine2.u_step_accumulate`
  (`rtl/lre_engine_pkg.sv` line 120), a timer-scan term (`rtl/lre_timer_scan.sv` line 61)
  and bit 23 of engine 1's copy of `now` (`rtl/lre_timebase.sv` line 130). Each shows only
  once `now` passes 2^27, 2^30 or 2^23 ticks, which would take the top bench 2,930 s to
  375,000 s of CPU against the sign-off's 40 s. The same faults are caught by
  `make test-timebase` and by the engine's long-time bench (`+test=ageing`,
  `+test=recovery_bits`), each seen to fail on a changed copy of the RTL
  (`runs/mutants-3.rst`). At the engine, the lost reset of `u_lane_setup.out_valid`
  survives.
- Two weaknesses found by reading the RTL and not yet confirmed by a run: a sent-port
  command also waits for a timer probe of its own connection, which the interface
  specification does not list; and while commands arrive without a break on one engine,
  its timer probes, and so its loss timers, are held off.

## Building and testing

You need the tools installed on this machine: Yosys (with `read_slang`), OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's
sign-off and judges every check that it names; only its verdict SIGNOFF PASS signs a level
off. `make model` also needs the Debian package `rumur`. The ASAP7 views are read from
`$FLOW_HOME/platforms/asap7` at run time and never copied here.

| Command | What it does |
|---|---|
| `make ci` | The test command: what CI runs (`.ci/run` calls it) |
| `make signoff` | Builds both levels and both kit update ECO levels to GDS from a clean checkout, runs `signoff run` on each, the own checks, and the hand-off views |
| `make synth-engine`, `make place-engine` | Engine synthesis, floorplan, power grid, placement and repair |
| `make gds-engine` | Engine clock tree with scan stitching on it, routing, fill, GDS and its views for the top |
| `make synth-top`, `make place-top`, `make gds-top` | The same for `lre_array`, with the engine as a hardened block |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make check-final-engine`, `make check-final-top` | SLVT share, port-register clock skew, keep-out and channels of the final layouts |
| `make flat-timing` | Flat timing of the top with every engine's netlist and parasitics (sta) |
| `make scan-shift-engine`, `make scan-shift-top` | Shift simulation through every scan chain of the final netlists |
| `make four-state-engine`, `make four-state-top` | Four-state simulation: no control output unknown after reset |
| `make test-engine` | Engine-level directed test of recovery-period ageing |
| `make test-timebase` | The timebase alone past 2^23 ticks: every engine's copy of `now` against the register's |
| `make kit-eco`, `make check-kit-eco` | The kit update's banned-cell list, scaled layer RC and extraction rules in `build/kit_eco`, and their own check |
| `make eco-engine`, `make eco-top` | The kit update ECO of each level on its frozen final database (`lre_engine_eco`, `lre_array_eco`), to GDS |
| `make check-banned` | No level's final netlist holds a cell that the kit update bans |
| `make views` | Hand-off views of every level in `build/views/LEVEL`: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of each mode |
| `make pictures` | The README's layout pictures, from the GDS files as they stand |
| `make model` | The two Murphi models (outside CI) |

Each own check has a target that runs it on a planted bad input and passes only when the
check fails there: `check-floorplan-bad-input`, `check-final-bad-input`,
`check-flat-bad-input`, `check-scan-shift-bad-input`, `check-four-state-bad-input`,
`check-kit-eco-bad-input`, `check-banned-bad-input`.

`make ci` runs `signoff run --only lock,design,bench,mutants` and `--only coverage` at both
levels, the engine test, the timebase test, the engine flow through placement, `signoff run --early` on the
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
