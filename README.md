# fpa: coherence forward-progress arbiter

`fpa` sits beside the directory pipeline of one slice of a 64-core server processor. It counts the NAKs that each line collects, reserves a line with a token for a requester that keeps losing, and escalates to a persistent request broadcast to the cores when a token is not enough. It answers every request with a proceed, NAK or hold verdict four cycles later, at one request per cycle. It is built flat in ASAP7 at 900 MHz with ten regfile macros, and is signed off as two levels: `fpa` on the installed kit and `fpa_eco` after the late kit update.

![Routed fpa: regfiles (green) on the north and east edges, the monitor keep-out with its halo (hatched red), signal pins (orange), and the M8 and M9 supply straps that the top connects to](doc/images/fpa_routed.png)

## Status

Not yet released. The second closure build rebuilt both levels from an empty build folder by `make signoff RECORD=--record`, brought forward during the run to commit f42bdc0 (record "Closure build", section "Second closure build"). Every figure below comes from that build.

- `fpa` (installed kit): layout, views and our checks pass. The whole `signoff run signoff/fpa.toml` passed 26 checks, setup and hold at every corner and mode, IR, DRC, LVS, equivalence and mutants among them, and failed only `gatesim`, whose run of `test=stamp_wrap` on the final netlist gave no verdict within 20 minutes while the machine also routed the ECO. The configurations now allow twice that, and the whole run, started again, ended SIGNOFF PASS with 27 checks passed. `fpa` is signed off on the installed kit.
- `fpa_eco` (updated kit): not signed off in this build. The ECO replaced all 1,238 banned instances with 0.72% of the other instances changed, and its detailed route was still in its repair passes when this landed. Its route, views, our ECO check and its sign-off resume from the build's content stamps.

The RTL was frozen at commit a4afbcb and has changed once since, for the failing bench run `test=stamp_wrap` (commit 8403545). The outline is as frozen: die 177.822 x 133.380 um, core 173.502 x 129.060 um.

Closed:

- every bench run passes, with 99.3% of lines and 98.3% of branches covered and every mutant caught (30 of 30, 20 of 20 in control logic),
- the message and pipeline models, and the reference model against the bench,
- the floorplan check on the placed block and both routed levels: monitor keep-out in die coordinates with every M1 to M3 shape tested, pins, macros, scan chains, routing layers, SLVT share, and the instance count against the corrected size plan,
- the scan shift simulation through all nine chains, and the four-state reset check,
- the hand-off views of `fpa` and their read-back checks.

Open:

- `fpa_eco`: its route and everything after it, as above,
- the starting utilization: 52.95% against 52%, since the RTL change added 157 um2 of cells inside the frozen outline (listed in `signoff/pending`),
- the models' latest clock-to-output at SS reads up to 12.4 ps later than flat timing, cause not found (within the check's 15 ps),
- release 1.0: the release runs of `signoff --release`, the hand-off note's `fpa_eco` page and the changelog follow the ECO's sign-off.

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
| kit-update ECO | no banned cell, at most 3% changed, every target met | not finished in this build (see Status) | |

## Building and testing

The test command, which CI runs on a clean checkout after installing its packages, is

    make ci

It runs `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants`, builds `fpa` through detailed placement, runs `signoff --early` on the placed database and on the ECO level's netlist, runs the floorplan check and its self-test with planted faults, and simulates the synthesized netlist from reset in Icarus.

`make signoff` rebuilds both levels from the checkout to GDS, the ECO included, writes and reads back the hand-off views, and runs `signoff` on both configurations with our own checks (scan shift through every chain, the floorplan check on both routed levels, the ECO check, the reset check). `build/signoff_steps/summary.txt` lists each step with its exit status, time and verdict. A stage reruns only when the content of one of its inputs changes, so a stopped build resumes from the last stage whose inputs are unchanged. Thread counts are fixed: eight for the flow, fourteen for detailed routing, four for the views.

| Target | Result |
|---|---|
| `make synth`, `place`, `scan`, `cts`, `global-route`, `route`, `finish` | the stages of `fpa` into `build/flow/fpa/` |
| `make kit-update`, `eco-netlist`, `eco-capacitance`, `eco`, `eco-finish` | the updated kit and the ECO level into `build/flow/fpa_eco/` |
| `make views`, `eco-views` | each level's hand-off views with a manifest, read back at once; `check-views-selftest` and `check-eco-views-selftest` plant faults |
| `make check-final`, `check-eco-final`, `check-eco`, `check-scan` | the floorplan check, the ECO check and the scan shift simulation on the routed levels, each with a self-test |
| `make picture-routed` | the picture above |
| `make model` | the Murphi models and the reference model's self-test (needs the Debian package `rumur`; not run in CI) |

Tools: `signoff`, the project's sign-off, is required. The flow also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

In `doc/`: the specification, the interface, the design review, the verification plan, the protocol models, the kit update, the integration notes and the hand-off note. `runs/` holds the table of runs and a record of each run that decided something. `CHANGELOG` lists the releases.
