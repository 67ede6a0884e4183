# fpa: coherence forward-progress arbiter

`fpa` sits beside the directory pipeline of one slice of a 64-core server processor. It counts the NAKs that each line collects, reserves a line with a token for a requester that keeps losing, and escalates to a persistent request broadcast to the cores when a token is not enough. It answers every request with a proceed, NAK or hold verdict four cycles later, at one request per cycle. It is built flat in ASAP7 at 900 MHz with ten regfile macros, and is signed off as two levels: `fpa` on the installed kit and `fpa_eco` after the late kit update.

![Routed fpa: regfiles (green) on the north and east edges, the monitor keep-out with its halo (hatched red), signal pins (orange), and the M8 and M9 supply straps that the top connects to](doc/images/fpa_routed.png)

## Status

Release 1.1 is commit b94f85d, tagged `v1.1`, with both levels signed off and released from one build (record "Release 1.1 rebuild"). Release 1.0 is commit 6156e15, tagged `v1.0`, with both levels signed off and released (record "Release build").

Release 1.0's RTL has two faults, both repaired on main at commit 752b8c4 (both listed in "Design review"):

- A completion of a new use of a slot owner's ID, while the old slot still deactivates, clears the line's retry counter. The next escalation by count on that line, or on a line that shares its counter, can then be lost.
- A core reset just after the core acknowledges a register access drops `reg_ack` while `reg_req` is still high, and the core performs a second access after the reset sweep from whatever the pins then hold.

Each has a case in the testbench (in `test=review5` and `test=core_reset`) that fails on the RTL before the repair and passes after it (record "Release 1.1 rebuild").

Both repairs are laid out once, in a new build of both levels from an empty build folder (record "Release 1.1 rebuild"). No ECO or metal patch of release 1.0's layout was made for them, so none stands in the tree.

Release 1.1 carries both repairs. It also recovers cell area inside the frozen outline, adds two hand-off views and mends the routed layout once more after detailed routing (records "Area recovery for release 1.1", "Release 1.1 build" and "Release 1.1 rebuild"):

- Synthesis keeps the fractional-drive `XOR2`, `XNOR2`, `AOI21` and `OAI21` cells, which the platform's don't-use list bans. The floorplan starts at 50.12% of the core less the keep-out against release 1.0's 52.95%.
- Each scan chain keeps the flops behind one clock gate together, so fewer hold delay cells stand on scan links between gated trees.
- The routed timing stage buffers register clock pins over 60 ps at SS on either edge (65 ps, rising only, in release 1.0), for 57 ps at TT against sign-off's 60 ps.
- Each level's views hold a scan DEF of every chain, and each timing model an early clock-to-output arc beside the late one. The DEF is read back against the netlist and the early arc against flat timing.
- After the router's repair passes, a stage reads the repaired route's extraction and splits each long wire on a failing setup path among buffers near its loads, shares out register clock pins over 60 ps at SS among copies of their driving buffer, and puts a delay cell on each hold miss; the new cells' nets are routed incrementally.
- The ECO level's rebase onto the updated kit's LEF carries the ECO route's guides over, so that the router's repair passes can route its nets again.

Release 1.1's build was made on an earlier machine of this kind and is not on the present one. It started from an empty build folder at commit 0f9a211 and resumed at 739fd24 for the route stage and detailed routing, at 23f6ee5 for `fpa`'s stages after the router's repair passes and for the ECO level up to its route, at e67c4d8 for the ECO level's rebase and at dec2090 for the ECO level's stages after it (record "Release 1.1 rebuild"). Since 23f6ee5, `flow/route_split.tcl` has changed only in its comments, and at dec2090 it writes a database for `fpa` byte-identical to the one that `fpa`'s layout came from. No other file that a stage of `fpa` reads has changed since. Its figures, which the table below gives:

- `fpa`: routed with no violation, 65,834 instances and 8,813.5 um2 of cells, 2.07% SLVT. `signoff run signoff/fpa.toml --record` ended SIGNOFF PASS with 28 checks: setup +10.4 ps at SS (`func`) and +263.4 ps (`shift`), hold +14.6, +12.3 and +5.1 ps at SS, TT and FF, clock slew 50.7 ps at TT, port skew 37.6 ps, IR drop 1.47%, 91.13 mW at TT on `test=workload`, DRC on 51 of 252 windows. `signoff run signoff/fpa.toml --release` on the same build then ended SIGNOFF PASS with 29 checks, the record check among them (its 16 items equal to `runs/signoff.csv`). Its views read back, and the floorplan check, the scan shift simulation and the reset check passed.
- `fpa_eco`: laid out again at dec2090. Routed with no violation, 67,451 instances and 8,869.4 um2 of cells, 2.93% SLVT. `signoff run signoff/fpa_eco.toml --record` ended SIGNOFF PASS with 29 checks: setup +10.2 ps at SS (`func`) and +225.2 ps (`shift`), hold +19.7, +12.2 and +5.1 ps at SS, TT and FF, clock slew 59.6 ps at TT, port skew 39.6 ps, IR drop 1.47%, 91.39 mW at TT on `test=workload`, DRC on 51 of 252 windows. `signoff run signoff/fpa_eco.toml --release` on the same build then ended SIGNOFF PASS with 30 checks, the record check among them (its 15 figures equal to `runs/signoff.csv`). Its views read back (19 of 19 checks), and our floorplan check (13 of 13), ECO check (6 of 6: 1,599 banned instances replaced and none left, 816 of 65,844 other instances changed, 1.24%) and scan shift simulation (nine chains) passed on it.

Earlier builds of release 1.1 are in the records "Release 1.1 build" (the RTL before the repairs: `signoff` electrical failed on both levels) and "Release 1.1 rebuild" (a build on an earlier machine that stopped with it, and this machine's first routes).

The RTL was frozen at commit a4afbcb and has changed twice since, for the failing bench run `test=stamp_wrap` (commit 8403545) and for the two faults above (commit 752b8c4). The outline is as frozen: die 177.822 x 133.380 um, core 173.502 x 129.060 um.

The testbench has changed since release 1.1, at commit b5d543c; the RTL has not. `test=oldest` now ends with two cases in each stamp bank, on a recompute that lands a core's head with no first request to merge, once with a stamp of the running tick and once a tick older ("Verification plan", section "A fault that the draw left out: the current flag of a recomputed head"). A copy of the RTL without the line that marks such a head current fails `test=oldest` with 13 errors. On this testbench, `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants` passed: 804 of 810 lines, 347 of 353 branches, mutants 30 of 30 and 20 of 20 in control logic.

Closed on release 1.1's build:

- every bench run passes, with 99.3% of lines and 98.3% of branches covered and every mutant caught (30 of 30, 20 of 20 in control logic),
- the floorplan check on both routed levels: monitor keep-out in die coordinates with every M1 to M3 shape tested, pins, macros, scan chains, routing layers, SLVT share, the starting utilization under 52%, and the instance count against the corrected size plan,
- the scan shift simulation through all nine chains of both levels, and the four-state reset check,
- the hand-off views of both levels and their read-back checks, the scan DEF and the early clock-to-output arcs among them. The models' late clock-to-output has a known cause: the model writer counts the port buffer's delay into its own wire twice ("Integration notes", section "Checks of the views").
- the protocol: `make model`, the message and pipeline models, their 15 broken variants and the reference model's self-test, passed at commit 9812d67 ("Protocol models"); the models have not changed since release 1.0.

Open:

- The clock slew at TT on `fpa_eco` is met with 0.4 ps to spare (59.6 ps against 60 ps, on a register clock pin behind a gated leaf of `u_persist.g_slot[6]`), so a change of a few buffers there can fail it.
- release 1.0's starting utilization, 52.95% against 52%, since the RTL change added 157 um2 of cells inside the frozen outline (listed in `signoff/pending` at release 1.0). Release 1.1's floorplan starts at 50.12%, and the row is gone from `signoff/pending`.
- The routed timing stage swaps twins only and passes a layout on with the hold misses that it could not mend: in the ECO level's trial of 4bc22e7 it passed -26.9 ps at FF on to the stages after it. Only sign-off judges them.
- Hold at a top. Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone (`signoff`'s guide to closing), and both levels keep 5.1 ps at FF, so a top that times either flat may find hold misses of up to about 1 ps inside it ("Hand-off note").
- A stage's result can differ between two machines of the same kind from the same database: the route stage did at commit 0f9a211 (record "Release 1.1 rebuild", section "The rebuild on a new machine"). A build's figures hold for the machine it ran on.
- The long-wire stage's clusters have no cap on their size: the count of clusters comes from 16 loads (6 clock pins) a cluster and k-means then groups them, so `fpa_eco`'s `net9714` had a cluster of 31 loads behind one buffer.
- The gate simulation of the new cases of `test=oldest` (commit b5d543c) has not been run on either level's netlists. It needs release 1.1's build, which is not on the present machine and took 7 h 41 min to GDS for both levels (record "Release 1.1 build"). Both levels' sign-off ran the testbench of commit b94f85d.
- The testbench applies no core reset shorter than 3 cycles, since its reset tracking expects `dir_ready` low once `rst_n` has risen, and the interface gives no minimum width for `rst_n` ("Verification plan", section "Not checked").

## Targets and results

Figures are `signoff`'s own where it measures them, and otherwise those of our scripts on the same build: release 1.1's build (record "Release 1.1 rebuild").

| Target | Required | `fpa` | `fpa_eco` | Source |
|---|---|---|---|---|
| throughput | 1,000 verdicts per 1,000 cycles | 1,000 | 1,000 | bench `test=workload` in `signoff` |
| verdict latency | at most 5 cycles | 4 cycles, every request | 4 cycles | every bench run |
| setup at SS, 5% OCV, 33 ps uncertainty | WNS 0 | +10.4 ps (`func`), +263.4 ps (`shift`) | +10.2 ps, +225.2 ps | `signoff` slack |
| hold at SS, TT and FF, 8 ps uncertainty | WNS 0 | +14.6, +12.3 and +5.1 ps (both modes) | +19.7, +12.2 and +5.1 ps | `signoff` slack |
| clock slew, port skew | 60 ps at TT, 55.6 ps | 50.7 ps, 37.6 ps at SS | 59.6 ps, 39.6 ps | `signoff` clocks |
| port budgets | 390, 500, 610 ps, 45% | met; 14 exceptions, each with its reason | met, the same 14 | `signoff` constrained, exceptions, sdc |
| SLVT share | at most 35% | 2.07% (1,365 of 65,834) | 2.93% (1,974 of 67,451) | floorplan check |
| starting utilization | 52% | 50.12% of the core less the keep-out (47.23% of the core) | the floorplan of `fpa` | floorplan check |
| placed instances | about 50,000 | 62,187 placed and 65,834 routed, against a corrected plan of 61,500 and 67,500 within 5% | 67,451 routed | floorplan check |
| static IR drop, each SRAM at 3 mW | 2.5% per rail | 1.34% on VDD, 1.47% on VSS | 1.34%, 1.47% | `signoff` ir |
| power | no bar | 91.13 mW at TT on `test=workload` | 91.39 mW | `signoff` power, an estimate since the regfiles have typical views only |
| DRC, LVS | clean | pass (DRC on 51 of 252 windows) | pass (DRC on 51 of 252 windows) | `signoff` drc, lvs |
| coverage, mutants | 90%; 85% and 70% | 99.3% lines, 98.3% branches; 30 of 30, 20 of 20 | 99.3% lines, 98.3% branches; 30 of 30, 20 of 20 | `signoff` coverage, mutants |
| kit-update ECO | no banned cell, at most 3% changed, every target met | | 1,599 banned instances replaced, none left; 1.24% changed; outline, pins and M8 and M9 unchanged | our ECO check, `signoff` frozen |

## Building and testing

The test command, which CI runs on a clean checkout after installing its packages, is

    make ci

It runs `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants`, builds `fpa` through detailed placement, runs `signoff --early` on the placed database and on the ECO level's netlist, runs the floorplan check and its self-test with planted faults, and simulates the synthesized netlist from reset in Icarus.

`make signoff` rebuilds both levels from the checkout to GDS, the ECO included, writes and reads back the hand-off views, and runs `signoff` on both configurations with our own checks (scan shift through every chain, the floorplan check on both routed levels, the ECO check, the reset check). Each level's sign-off run starts beside its views and checks. `build/signoff_steps/summary.txt` lists each step with its exit status, time and verdict. A stage reruns only when the content of one of its inputs changes, so a stopped build resumes from the last stage whose inputs are unchanged. Thread counts are fixed: eight for the flow, fourteen for detailed routing, four for the views. From an empty build folder it took about 5 h 50 min for release 1.0 on a machine of this kind (15 cores, 48 GB), of which each level's sign-off run took two hours, mostly the gate simulation of `test=stamp_wrap` (record "Release build"). `make signoff RECORD=--record` also writes the figures of both sign-off runs to `runs/signoff.csv`. `make signoff-release` then runs `signoff --release` on both levels, into `build/signoff_release/`, which compares each run's figures with that committed record; `signoff` will not record and apply the release bars in one run. The release 1.1 build took 4 h 26 min for `fpa` to GDS and 3 h 15 min more for the ECO level, and each recorded sign-off run up to 3 h 40 min beside the other work, on a machine that ran the gate simulation 1.4 times slower than for release 1.0 (record "Release 1.1 build").

| Target | Result |
|---|---|
| `make synth`, `place`, `scan`, `cts`, `global-route`, `route`, `finish` | the stages of `fpa` into `build/flow/fpa/` |
| `make kit-update`, `eco-netlist`, `eco-capacitance`, `eco`, `eco-finish` | the updated kit and the ECO level into `build/flow/fpa_eco/` |
| `make views`, `eco-views` | each level's hand-off views with a manifest and a scan DEF, read back at once; `check-views-selftest` and `check-eco-views-selftest` plant faults |
| `make check-final`, `check-eco-final`, `check-eco`, `check-scan`, `check-eco-scan` | the floorplan check, the ECO check and the scan shift simulation on the routed levels, each with a self-test (the scan shift's, `check-scan-selftest`, breaks a chain of `fpa`) |
| `make picture-routed` | the picture above |
| `make model` | the Murphi models and the reference model's self-test (needs the Debian package `rumur`; not run in CI) |

Tools: `signoff`, the project's sign-off, is required. The flow also needs Yosys with `read_slang`, OpenROAD, KLayout with its Python module, Verilator, Icarus Verilog and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`).

## Documents

In `doc/`: the specification, the interface, the design review, the verification plan, the protocol models, the kit update, the integration notes and the hand-off note. `runs/` holds the table of runs and a record of each run that decided something. `CHANGELOG` lists the releases.
