# fpa: coherence forward-progress arbiter

`fpa` sits beside the directory pipeline of one slice of a 64-core server processor. It counts the NAKs that each line collects, reserves a line with a token for a requester that keeps losing, and escalates to a persistent request broadcast to the cores when a token is not enough. It answers every request with a proceed, NAK or hold verdict four cycles later, at one request per cycle. It is built flat in ASAP7 at 900 MHz with ten regfile macros, and is signed off as two levels: `fpa` on the installed kit and `fpa_eco` after the late kit update.

![Routed fpa: regfiles (green) on the north and east edges, the monitor keep-out with its halo (hatched red), signal pins (orange), and the M8 and M9 supply straps that the top connects to](doc/images/fpa_routed.png)

## Status

Release 1.0 is not complete. Its release build is a clean clone of commit 2e5877d, built from an empty build folder on this machine (record "Release build"). No file that a stage of `fpa` reads has changed since that commit. The ECO's route stage has changed since (below), so `fpa_eco` must be built again from its ECO stage. Every figure below comes from that build.

- `fpa` (installed kit): layout, views and our checks pass. `signoff run signoff/fpa.toml --release` passed 27 checks, setup and hold at every corner and mode, IR, DRC, LVS, equivalence, mutants and the record among them. It failed only `gatesim` on one item: `test=stamp_wrap` (8.4 million cycles) on the final netlist gave no verdict within 40 minutes, on a machine 1.7 times slower than the one where it had passed. The configurations now give it twice that. The earlier build of the same content ended SIGNOFF PASS (record "Closure build"). The figures equal those of the second closure build, stage by stage.
- `fpa_eco` (updated kit): not signed off yet. The ECO replaced all 1,238 banned instances and changed 0.72% of the other instances. The capacitance update alone took setup at SS on the frozen layout from +11.8 ps to -11.7 ps. The ECO repaired the estimate to +15.4 ps. Its detailed route ended with 2,978 violations: the second repair pass stopped on DRT-1231, and the route of every net that followed in the same session stalled. The stage passed them on without stopping. The ECO's route is now a stage of its own that starts a new session, routes every signal net from the guides and stops on any violation left. That stage has not yet run.

The RTL was frozen at commit a4afbcb and has changed once since, for the failing bench run `test=stamp_wrap` (commit 8403545). The outline is as frozen: die 177.822 x 133.380 um, core 173.502 x 129.060 um.

Closed:

- every bench run passes, with 99.3% of lines and 98.3% of branches covered and every mutant caught (30 of 30, 20 of 20 in control logic),
- the message and pipeline models, and the reference model against the bench,
- the floorplan check on the placed and routed block: monitor keep-out in die coordinates with every M1 to M3 shape tested, pins, macros, scan chains, routing layers, SLVT share, and the instance count against the corrected size plan,
- the scan shift simulation through all nine chains, and the four-state reset check,
- the hand-off views of `fpa` and their read-back checks. The models' late clock-to-output has a known cause: the model writer counts the port buffer's delay into its own wire twice ("Integration notes", section "Checks of the views").

Open:

- `fpa_eco`: a clean detailed route by the new stage, then its views, our ECO check and its whole and release sign-off runs. On the routed database with violations, our ECO check and the floorplan check passed and the views read back, but these are not sign-off figures,
- the starting utilization: 52.95% against 52%, since the RTL change added 157 um2 of cells inside the frozen outline (listed in `signoff/pending`),
- the `fpa` release run again with patience 4, and release 1.0 itself: the `fpa_eco` release run, the hand-off note's routed `fpa_eco` figures and the changelog's entry wait for the ECO's sign-off.

## Targets and results

Figures are `signoff`'s own where it measures them, and otherwise those of our scripts on the same build.

| Target | Required | `fpa`, release build | Source |
|---|---|---|---|
| throughput | 1,000 verdicts per 1,000 cycles | 1,000 | bench `test=workload` in `signoff` |
| verdict latency | at most 5 cycles | 4 cycles, every request | every bench run |
| setup at SS, 5% OCV, 33 ps uncertainty | WNS 0 | +11.8 ps (`func` and `shift`) | `signoff` slack |
| hold at SS, TT and FF, 8 ps uncertainty | WNS 0 | +14.5, +9.8 and +5.0 ps (both modes) | `signoff` slack |
| clock slew, port skew | 60 ps at TT, 55.6 ps | 58.8 ps, 45.7 ps at SS | `signoff` clocks |
| port budgets | 390, 500, 610 ps, 45% | met; 14 exceptions, each with its reason | `signoff` constrained, exceptions, sdc |
| SLVT share | at most 35% | 2.02% (1,384 of 68,661) | floorplan check |
| starting utilization | 52% | 52.95% of the core less the keep-out (49.87% of the core); listed in `signoff/pending` | floorplan check |
| placed instances | about 50,000 | 62,563 placed and 68,661 routed, against a corrected plan of 61,500 and 67,500 within 5% | floorplan check |
| static IR drop, each SRAM at 3 mW | 2.5% per rail | 1.34% on VDD, 1.47% on VSS | `signoff` ir |
| power | no bar | 91.75 mW at TT on `test=workload`, an estimate since the regfiles have typical views only | `signoff` power |
| DRC, LVS | clean | pass (DRC on 51 of 252 windows) | `signoff` drc, lvs |
| coverage, mutants | 90%; 85% and 70% | 99.3% lines, 98.3% branches; 30 of 30, 20 of 20 | `signoff` coverage, mutants |
| kit-update ECO | no banned cell, at most 3% changed, every target met | 1,238 banned instances replaced, none left; 0.72% changed (our ECO check 0.84%, counting the routed timing stage); route not clean, so not signed off (see Status) | ECO stage, `make check-eco` |

## Building and testing

The test command, which CI runs on a clean checkout after installing its packages, is

    make ci

It runs `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants`, builds `fpa` through detailed placement, runs `signoff --early` on the placed database and on the ECO level's netlist, runs the floorplan check and its self-test with planted faults, and simulates the synthesized netlist from reset in Icarus.

`make signoff` rebuilds both levels from the checkout to GDS, the ECO included, writes and reads back the hand-off views, and runs `signoff` on both configurations with our own checks (scan shift through every chain, the floorplan check on both routed levels, the ECO check, the reset check). `build/signoff_steps/summary.txt` lists each step with its exit status, time and verdict. A stage reruns only when the content of one of its inputs changes, so a stopped build resumes from the last stage whose inputs are unchanged. Thread counts are fixed: eight for the flow, fourteen for detailed routing, four for the views. `make signoff RECORD=--record` also writes the figures of both sign-off runs to `runs/signoff.csv`. `make signoff-release` then runs `signoff --release` on both levels, which compares each run's figures with that committed record; `signoff` will not record and apply the release bars in one run.

| Target | Result |
|---|---|
| `make synth`, `place`, `scan`, `cts`, `global-route`, `route`, `finish` | the stages of `fpa` into `build/flow/fpa/` |
| `make kit-update`, `eco-netlist`, `eco-capacitance`, `eco`, `eco-finish` | the updated kit and the ECO level into `build/flow/fpa_eco/` |
| `make views`, `eco-views` | each level's hand-off views with a manifest, read back at once; `check-views-selftest` and `check-eco-views-selftest` plant faults |
| `make check-final`, `check-eco-final`, `check-eco`, `check-scan`, `check-eco-scan` | the floorplan check, the ECO check and the scan shift simulation on the routed levels, each with a self-test (the scan shift's, `check-scan-selftest`, breaks a chain of `fpa`) |
| `make picture-routed` | the picture above |
| `make model` | the Murphi models and the reference model's self-test (needs the Debian package `rumur`; not run in CI) |

Tools: `signoff`, the project's sign-off, is required. The flow also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

In `doc/`: the specification, the interface, the design review, the verification plan, the protocol models, the kit update, the integration notes and the hand-off note. `runs/` holds the table of runs and a record of each run that decided something. `CHANGELOG` lists the releases.
