# fpa: coherence forward-progress arbiter

`fpa` sits beside the directory pipeline of one slice of a 64-core server processor. It counts the NAKs that each line collects, reserves a line with a token for a requester that keeps losing, and escalates to a persistent request broadcast to the cores when a token is not enough. It answers every request with a proceed, NAK or hold verdict four cycles later, at one request per cycle. It is built flat in ASAP7 at 900 MHz with ten regfile macros, and is signed off as two levels: `fpa` on the installed kit and `fpa_eco` after the late kit update.

![Placed fpa block: regfile macros along the north and east edges, the monitor keep-out hatched, pins in orange](doc/images/fpa_placed.png)

## Status

The RTL was frozen at commit a4afbcb, and the outline with it: die 177.822 x 133.380 um (23,718 um2), core 173.502 x 129.060 um (22,392 um2), 4:3, sized at 52% of the core less the keep-out. From now on an RTL change needs a reason from a report, a review or a failing test. Synthesis changed after the freeze (commit d795e07), with the RTL as it was, so that the flops of `u_persist.slot_state` keep the RTL's names, and the floorplan now sets the frozen outline instead of deriving it. Only a whole `signoff` run that ends SIGNOFF PASS counts as sign-off; `fpa` has two, and `fpa_eco` one.

The release layout is routed. In the third release run (record "Third release run"), the whole `signoff run signoff/fpa.toml` passed 22 checks, LVS, DRC, equivalence, `rtl`, IR, clocks and electrical among them, and missed only hold at FF, by 2.8 ps on three scan inputs. A stage on the routed database now mends such misses without touching a wire (`flow/route_eco.tcl`), and on the fourth release build, which is the third run's routed database taken through that stage, `signoff`'s slack check passed: setup +10.0 ps at SS, hold +1.5 ps at FF. The whole `signoff run signoff/fpa.toml` on that build ended SIGNOFF PASS, with 27 checks passed (record "Third release run", section "Whole sign-off of the fourth release build"): `fpa` is signed off on the installed kit.

`make signoff RECORD=--record` then ran on the fourth release build at commit 9454d9c (record "make signoff on the fourth release build"). It filled and streamed `fpa` again, and its whole `signoff run signoff/fpa.toml` ended SIGNOFF PASS again, with 27 checks passed and the same figures. Its ECO routed clean, but the routed layout could not be read back on the updated LEF, because one banned gate that timing repair had made SLVT got an SLVT INVx1, which the update also bans.

With that mended, the ECO ran again on the same build at commit bd6ef7c (`make signoff-eco-layout`, then `make signoff-eco-checks`; record "The ECO of the fourth release build, run again"). It replaced all 1,514 banned instances with 0.47% of the other cells changed, and its detailed route on fourteen threads ended with no violation after 2 h 58 min. Extraction of the routed ECO read setup -36.7 ps at SS, and the routed timing stage swapped 292 cells to their faster Vt twins without new wires. The whole `signoff run signoff/fpa_eco.toml` then ended SIGNOFF PASS, with 28 checks passed: setup +0.37 ps at SS, hold +3.0 ps at FF. `fpa_eco` is signed off on the updated kit. Our ECO check passed (0.90% of the instances changed beyond the replacements, the routed timing stage's swaps counted), and its self-test caught every planted fault once commit d675263 let it plant a banned master that the updated LEF lacks.

Closed:

- every testbench run passes, with coverage and mutants above their bars,
- the message and pipeline models pass, and each of 15 broken variants fails,
- the reference model agrees with the testbench on the traces of all twelve runs with seeds 1, 2 and 3, `test=oldest` after its tick-phase measurement included,
- the early sign-off of constraints and taps on the placed database, and of the ECO level's netlist,
- the floorplan check (outline as fixed, utilization, keep-out, pin sides, macro orientation, scan flops, routing layers, SLVT share), on the placed and on the routed block, but for the instance count,
- scan stitching into nine chains and the scan shift simulation through each of them on the routed netlist (which fails on a broken chain), clock trees with hold repaired at both corners, global routing with no overflow, and detailed routing with no violation,
- in the third release run's whole `signoff`: size, placement, structure, design, grid, equiv, crossings, LVS, bench, parasitics, electrical, corners, macros, power (91.6 mW at TT), coverage, constraints, exceptions, clocks, SDC, IR drop (1.96% on VDD, 2.40% on VSS), routing, gate-level simulation, DRC (51 of the die's 252 windows, no violation), `rtl` and mutants, and
- the whole `signoff` of `fpa` on the fourth release build: SIGNOFF PASS, setup and hold at every corner in both modes included, twice, the second time in `make signoff` at commit 9454d9c, and
- the `fpa_eco` level: the ECO on the fourth release build, our ECO check and its self-test, the floorplan check on the routed ECO but for the instance count, its views, and its whole `signoff`: SIGNOFF PASS with 28 checks passed at commit bd6ef7c.

Open:

- the setup margin of `fpa_eco` at SS is thin (+0.37 ps), since the routed timing stage mends setup only to 0 ps,
- the IR margin on VSS is thin (2.40% against 2.5%),
- the size: 67,482 placed instances in the routed block (69,036 after the ECO), 35% over the planned 50,000 even at the smallest accepted `TOKENS` (see the specification's Size section and `signoff/pending`).

## Targets and results

The function figures come from `make ci` on a clean checkout of commit 916276f (record "CI on a clean checkout of commit 916276f") and from the third release run's whole `signoff`. The layout figures come from the third release run, a clean checkout of commit 0c06ccc placed and routed globally, then brought to commit 1123add for detailed routing, fill and `signoff run signoff/fpa.toml -j 6 --record` (record "Third release run"). Where the table names the fourth build, they come from the fourth release build, which took that run's routed database through the routed-hold stage of commit 5053ce4, and whose `make signoff RECORD=--record` at commit 9454d9c wrote the `fpa` rows of `runs/signoff.csv` (record "make signoff on the fourth release build"). Where the table names the ECO, they come from `make signoff-eco-layout` and `make signoff-eco-checks RECORD=--record` on that build at commit bd6ef7c, which wrote the `fpa_eco` rows (record "The ECO of the fourth release build, run again").

| Target | Required | Measured | Run |
|---|---|---|---|
| throughput | 1,000 verdicts per 1,000 cycles | 1,000 | bench `test=workload` |
| verdict latency | at most 5 cycles | 4 cycles, every request | every bench run |
| setup at SS | WNS 0 | +32.9 ps placed; -16.3 ps at global route; +10.0 ps routed and extracted (`signoff`); `fpa_eco` +0.37 ps (`signoff`) | release run 3; fourth build; ECO |
| hold at SS and FF | WNS 0 | +12.3 ps at SS; -2.8 ps at FF before the routed-hold stage, +1.5 ps after it (`signoff`); `fpa_eco` +11.1 ps at SS, +3.0 ps at FF (`signoff`) | release run 3; fourth build; ECO |
| placed instances | about 50,000 | 61,386 placed, 67,482 routed (taps, fill and macros aside); `fpa_eco` 69,036 | release run 3; ECO |
| starting utilization | 52% | 52.01% at floorplan, 52.58% placed (core less keep-out), 53.38% routed of the whole core | release run 3 |
| SLVT share | at most 35% | 1.13% (762 cells) routed; `fpa_eco` 1.57% (1,086 cells) | release run 3; ECO |
| port budgets, exceptions, taps | locked limits | PASS (early sign-off; `constrained`, `exceptions` and `sdc` in the whole run) | CI 916276f; release run 3 |
| line and branch coverage | 90% | 99.3% and 98.3% | release run 3 |
| mutants caught | 85% and 70% | 27 of 30, 19 of 20 in control | release run 3 |
| static IR drop | 2.5% per rail | 1.96% (VDD) and 2.40% (VSS) | release run 3 |
| clock slew, port skew | 60 ps at TT, 55.6 ps | 51.6 ps, 28.3 ps at SS | release run 3 |
| DRC, LVS, GDS | clean | DRC clean on 51 of 252 windows, LVS pass (no short, no open), GDS streamed | release run 3 |
| power | no limit; the IR target takes each SRAM at 3 mW | 91.6 mW at TT on `test=workload`, of which 79.7 mW counted in the regfile macros | release run 3 |
| ECO | no banned cell, at most 3% changed | no banned instance (1,514 replaced), 0.90% changed beyond the replacements, routed with no violation, SIGNOFF PASS; capacitance alone -27.9 ps setup at SS | ECO |

## Using the repository

The test command, which CI runs on a clean checkout after installing its packages, is

    make ci

It runs `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants`, builds the block through detailed placement, runs `signoff run signoff/fpa.toml --early` on the placed database, holds the placed design to the floorplan and scan targets with the floorplan check (outline fixed at RTL freeze, utilization, keep-out, pin sides, macro orientation, scan flops, routing layers), and simulates the synthesized netlist from reset in Icarus to show that no control output is unknown. It then builds the ECO level's netlist and runs `signoff run signoff/fpa_eco.toml --early` on it. The checks are also run on planted faults and must fail on them. It took 32 minutes on eight threads at commit 07ccc71 (record "CI on a clean checkout of commit 07ccc71").

`make signoff` rebuilds both levels from the checkout to GDS, the ECO included, writes the hand-off views, and runs `signoff` on both configurations and our own checks. It builds the ECO's layout alone, since its detailed routing takes fourteen threads, then runs the two levels' checks side by side. It takes hours and is not part of CI; `make signoff-fpa` and `make signoff-eco` run one level's part. `build/signoff_steps/summary.txt` lists each step with its exit status, time and verdict.

| Target | Result |
|---|---|
| `make synth`, `place`, `scan`, `cts`, `global-route`, `route`, `finish` | the stages of `fpa` into `build/flow/fpa/`, ending in `final.odb`, `final.def`, `final.v`, `final.spef` and `final.gds`; `route` saves the router's full passes (`5_route_draft.odb`), then repairs timing on their extracted parasitics (`5_route_timed.odb`), then runs one incremental pass of the router and its repair passes (`5_route.odb`), then mends the last hold misses by cells' slower twins of the same footprint, and setup misses by faster twins (`5_route_eco.odb`) |
| `make views` | GDS, netlist, SPEF, LEF abstract, a Liberty model for each corner and the SDC of `fpa` in `build/flow/fpa/views/` |
| `make kit-update`, `check-kit-update` | the updated kit under `build/kit_update/`, and its own check with planted faults |
| `make eco-netlist`, `eco-capacitance`, `eco`, `eco-finish`, `eco-views` | the ECO level into `build/flow/fpa_eco/`, and its views; `eco` replaces, repairs and reroutes (`5_eco.def`), reads the result back on the updated LEF (`5_route.odb`) and mends the last hold and setup misses by Vt twins as `fpa`'s routed-hold stage does (`5_route_eco.odb`) |
| `make check-scan`, `check-scan-selftest` | the scan shift simulation through every chain of the routed netlist, and its run on a broken chain |
| `make check-final`, `check-eco-final` | the floorplan check with SLVT share and instance count, on each routed level |
| `make check-eco`, `check-eco-selftest` | the ECO check (banned cells, changes, macros, grid, capacitance-only slack) and its planted faults |
| `make early`, `eco-early` | `signoff --early` on the placed database and on the ECO netlist |
| `make count` | instance counts at synthesis and placement |
| `make check-reset-x` | four-state reset check of the synthesized netlist and its self-test |
| `make picture` | the layout picture above |
| `make model` | the Murphi models and the reference model's self-test (needs the Debian package `rumur`; not run in CI) |

A stage reruns only when the content of one of its inputs changes, and every result rebuilds from committed files. Thread counts are fixed, at eight for the flow and fourteen for detailed routing, which runs alone. Within a session the stages repeated byte for byte; across sessions the clock-tree stage once gave three cells another orientation from the same inputs (record "Second release run of the frozen RTL").

Tools: `signoff`, the project's sign-off, is required. The flow also needs Yosys with `read_slang`, OpenROAD, KLayout (for the GDS), Verilator, Icarus Verilog, Python 3 with the KLayout module for the picture, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

In `doc/`: the specification, the interface (ports, words, registers and cycle-level rules), the design review table, the verification plan, the protocol models, the kit update and the integration notes. `runs/` holds the table of runs (`runs/runs.csv`) and a record of each run that decided something.
