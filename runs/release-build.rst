Release build
=============

The release build is the third closure build, built for release 1.0. Every figure in the README and the hand-off note comes from it.

A clean clone of commit 2e5877d ran `make finish` from an empty build folder on this machine, then `make signoff` in the same folder, with eight threads for the flow, fourteen for detailed routing and four for the views. That first `make signoff` was given `RECORD="--record --release"`, which `signoff` refuses ("CI and releases compare figures with the record; write it in a run of your own"), so both whole sign-off steps stopped at once with SIGNOFF ERROR, and its ECO route ended with violations (below). The clone was then brought to commit addb537, whose ECO route is a stage of its own, and to 3cc6019 (patience 8) for the sign-off, and `make signoff RECORD=--record` ran in the same folder. It ended with every step passing and SIGNOFF PASS for both levels, in 8,138 s.

Every stage ran once from the content of the commit named for it, and the stamps skipped the rest. No file that a stage of `fpa` reads has changed since 2e5877d, and no file that a stage of `fpa_eco` reads has changed since addb537, so the build is the one that commit 3cc6019 and its successors rebuild.

This machine ran about 1.7 times slower than the one of the second closure build: synthesis took 71 s against 47 s, and the repair stage of detailed routing 4,319 s against 2,457 s.

fpa
---

Every figure of `fpa` equals that of the second closure build ("Closure build", section "Second closure build"), stage by stage. That includes the router's violation counts after each pass and the slack of every corner. The build reproduced exactly at the same thread counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 71 + 15 s
     - starting utilization 52.95% of the core less the keep-out, 49.87% of the core
   * - global placement, placement
     - 545 + 138 s
     - 62,563 instances (+1.7% from the plan)
   * - scan, clock trees
     - 96 + 451 s
     - 67,972 instances; setup +1.6 ps at SS
   * - global routing and three rounds of repair
     - 808 s
     - no overflow, 606,861 um; setup -108.0 ps before repair and +7.4 ps after; hold +7.1 ps at SS and +5.0 ps at FF; 68,582 instances, 2.01% SLVT
   * - the router's first pass
     - 1,119 s
     - 19,165 violations; extracted setup -8.2 ps, hold -3.2 ps at SS and -3.0 ps at FF
   * - timing stage
     - 274 s
     - 83 cells changed, 166 nets left without wires
   * - second full pass and repair passes
     - 4,319 s
     - 16,396 violations after the full pass, then 3,927, 115, 1 and 0
   * - routed timing stage
     - 102 + 80 s
     - extraction read setup +3.0 ps, hold +14.5 ps at SS and +3.2 ps at FF; slower and faster twins then gave +11.8 ps, +14.5 ps and +5.0 ps
   * - fill and streaming
     - 194 s
     - 68,661 instances (+1.7% from the routed plan), 1,384 SLVT (2.02%)
   * - `fpa` in all
     - 8,212 s
     - 2 h 17 min from an empty build folder to GDS; detailed routing 91 min (peak memory 29.9 GB)

Views and our checks of `fpa`, from `build/signoff_steps/summary.txt`:

- `make views` (324 s): all 18 read-back checks passed. Setup and hold at the inputs agreed exactly with flat timing at every corner. The latest clock-to-output read up to 12.4 ps late at SS, 7.8 ps at TT and 5.7 ps at FF. The cause is in "Integration notes", section "Checks of the views".
- Scan shift (204 s): all nine chains shift, 9,438 scan flops. The self-test caught the broken chain.
- The floorplan check of the routed block (60 s): 12 passed, and the listed starting utilization is open. 1,872,864 M1 to M3 shapes were tested in the keep-out. 68,661 instances, 1,384 SLVT (2.02%). Chains of 1,171 or 1,172 flops, and 67 in `reg_clk`.
- The reset check (27 s) passed, and its self-test caught the floating `dir_ready`.

In `make signoff RECORD=--record`, `make views` took 276 s, the scan shift 178 s, the floorplan check 42 s and the reset check 17 s, with the same results as above.

`signoff run signoff/fpa.toml -j 6 --record` (7,622 s, beside the ECO's sign-off) ended SIGNOFF PASS with 28 checks passed, `gatesim` included, and the `fpa` rows of `runs/signoff.csv` came out unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - `fpa`
   * - setup, `func`, at SS, TT and FF
     - +11.8, +196.6 and +277.8 ps
   * - setup, `shift`, at SS, TT and FF
     - +185.7, +474.3 and +639.0 ps
   * - hold, both modes, at SS, TT and FF
     - +14.5, +9.8 and +5.0 ps
   * - clock slew at TT, port skew at SS
     - 58.8 ps (limit 60 ps), 45.7 ps (limit 55.6 ps)
   * - static IR drop
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 91.75 mW
   * - instances, SLVT share
     - 68,661, 2.02%

`signoff run signoff/fpa.toml -j 4 --release --out build/signoff_release/fpa` then ran on the same build at commit 3cc6019, at a lower priority beside both recorded runs, and ended SIGNOFF PASS with 29 checks passed in 9,381 s, the record check among them (its 14 recorded figures equal to those in `runs/signoff.csv`, each within its bound of 2%), `gatesim` with its 24 items, and `lock`. Its figures equal the recorded run's. The first release run of this build, with patience 2, had ended SIGNOFF FAIL on `gatesim` alone (below), and `lock` was not applicable there, since the clone had no lock folder beside it.

Gate simulation. `test=stamp_wrap` simulates 9 ms, 8.4 million cycles. On the final netlist it runs at 1.62 us a second on this machine, about ten times slower than on the synthesized netlist (17.5 us a second), so each of its four starts took 5,690 to 5,770 s. In the first release run of this build, with patience 2 (40 minutes a start), it gave no verdict. A probe of one start with the built bench gave none in 90 minutes beside the ECO's route. With patience 8 (160 minutes a start) every start passed in both recorded runs. Each whole sign-off run now takes about two hours, most of it this one run.

fpa_eco
-------

The ECO ran in the same build folder from the routed `fpa` above. Its first run, at commit 2e5877d, did not route clean. Its second run, at commit addb537, started again from the ECO stage with the route as a stage of its own, and gave the layout that is signed off. The stages before the route gave the same figures in both runs, and the same as in the second closure build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - kit update and its check
     - 45 s
     - passed
   * - netlist, capacitance alone
     - 14 + 185 s
     - on the frozen layout with the updated rules: setup at SS +11.8 to -11.7 ps, at FF +271.0 to +264.2 ps; hold at SS +14.5 to +14.1 ps, at FF +5.0 to +3.3 ps
   * - replacements, repair, incremental global route
     - 209 s
     - 1,238 banned instances replaced; 60 cells added, 431 resized, none removed (0.72% of 68,671); 6,940 nets to route again. Setup at SS -76.8 ps after the replacements on the merged estimate, +15.4 ps after repair; hold +14.1 ps at SS and +5.0 ps at FF; 69,958 instances, 2.39% SLVT
   * - detailed route, a new session from the guides
     - 4,215 s
     - 63,150 signal nets lose their wires; 14,631 violations after the full pass (14.7 min), then 4,081, 91, 5, 5 and 0 (25.6, 15.8, 7.9, 0.5 and 5.1 min); peak memory 28.2 GB
   * - read-back, extraction
     - 15 + 96 s
     - setup -25.8 ps at SS (TNS -368.2 ps), hold +14.5 ps at SS and +2.1 ps at FF
   * - routed timing stage
     - 87 s
     - 108 cells swapped for their slower or faster twins: setup +9.6 ps at SS, hold +14.5 ps at SS and +5.0 ps at FF; 1,691 SLVT (2.42%)
   * - fill and streaming
     - 179 s
     - 69,958 instances (+3.6% from the routed plan)
   * - `fpa_eco` in all
     - 5,000 s
     - 1 h 23 min from the routed `fpa` to the ECO's GDS, 70 min of it in detailed routing

The extraction of the rerouted block read 41.2 ps worse than the ECO's estimate. The estimate keeps the frozen extraction on every net that the ECO did not touch, but the route stage routes every signal net again, so each of them can take a different path. The worst path after the routed timing stage runs from `u_age.b_core[0]_reg` to the enable of the head-age clock gate `u_age.g_head[55].u_gate.u_icg`: the gate's clock arrives 127 ps before the launching flop's (258.1 against 385.5 ps), and the path has long buffered wires (one stage of 101.9 ps at `place7861`). In `fpa` the worst path runs from the same flop to the clock gate of head 58, at +11.8 ps.

Views and our checks of `fpa_eco`, from `build/signoff_steps/summary.txt` of `make signoff RECORD=--record`:

- `make eco-views` (272 s): all 18 read-back checks passed. Setup and hold at the inputs agreed with flat timing within 0.01 ps at every corner. The latest clock-to-output read up to 12.5 ps late at SS, 7.8 ps at TT and 5.7 ps at FF, for the cause given for `fpa`.
- Our ECO check (66 s): 6 passed. 1,238 banned instances in the frozen layout and none in the ECO's, each replaced; 60 cells added, none removed and 537 resized, 597 of 68,671 instances (0.87%, against 3%), which counts the routed timing stage's swaps; macros and the grid below M8 unchanged; the capacitance update alone took setup at SS from +11.8 to -11.7 ps. The self-test caught each of its six planted faults.
- The floorplan check of the routed ECO level (45 s): 12 passed, and the listed starting utilization is open. 1,889,294 M1 to M3 shapes were tested in the keep-out. 69,958 instances, 1,691 SLVT (2.42%).
- The scan shift simulation of the ECO level's routed netlist in the updated kit's cells (`make check-eco-scan`, 160 s, run by hand on the build after `make signoff`, which now runs it as a step): all nine chains shift, 9,438 scan flops.

After the sign-off runs, `make views VIEWS_RUN=release-build` and then `make eco-views VIEWS_RUN=release-build` wrote both levels' views again at commit 7934cec, so that each manifest names this run. No stage ran again, and the read-back checks passed again, 18 of 18 on each level. Started side by side, the two had first raced on the synthesis stamp's scratch file ("mv: cannot stat 'build/flow/fpa/synth.design.new'"), and `make eco-views` stopped. `make signoff` runs two makes side by side in the same way, so every stamp now writes a scratch file named after its own shell. Twelve pairs of `make synth` side by side on this build failed 12 of 24 times with the old stamps, eight pairs with the new ones none of 16 times, and none of them rebuilt anything.

`signoff run signoff/fpa_eco.toml -j 6 --record` (7,207 s) ended SIGNOFF PASS with 29 checks passed, `frozen` and `gatesim` included. Its figures are the `fpa_eco` rows of `runs/signoff.csv`.

.. list-table::
   :header-rows: 1

   * - Figure
     - `fpa_eco`
   * - setup, `func`, at SS, TT and FF
     - +9.6, +193.3 and +273.5 ps
   * - setup, `shift`, at SS, TT and FF
     - +150.8, +451.0 and +622.6 ps
   * - hold, both modes, at SS, TT and FF
     - +14.5, +11.0 and +5.0 ps
   * - clock slew at TT, port skew at SS
     - 58.9 ps (limit 60 ps), 48.4 ps (limit 55.6 ps)
   * - mean clock arrival at the 319 port registers of `core_clk`
     - 363.4 ps at SS, 263.9 ps at TT, 208.1 ps at FF
   * - static IR drop
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 92.00 mW
   * - instances, SLVT share
     - 69,958, 2.42%
   * - `frozen`
     - ports, pins, pin order, outline, M8 and M9 unchanged

The worst setup path at SS is the one the routed timing stage left, to `u_age.g_head[55].u_gate.u_icg/ENA`, and the worst hold path at FF runs from `u_age.g_tree_first[11].stamp[6]_reg` to `u_age.t2_stamp[38]_reg`, at the hold target of 5 ps.

Build time. From an empty build folder, `fpa` took 8,212 s to GDS and the ECO 5,000 s more (5,045 s with its kit update). `make signoff` runs `fpa`'s views, checks and sign-off (8,135 s here) beside the ECO's kit update, layout, views, checks, scan shift and sign-off (12,795 s here). The sum, 8,212 + 12,795 s, is about 5 h 50 min on this machine. It is an estimate, since here `fpa`'s sign-off ran beside the ECO's sign-off rather than beside its route. The sign-off runs' gate simulation of `test=stamp_wrap` is the largest part after detailed routing. The build resumes stage by stage from its content stamps, as it did here across two sessions.

The first run's route, for the record. One incremental pass and one repair pass on the ECO's database left 10,138 and then 2,978 violations. The second repair pass stopped at once with DRT-1231, because pin `SE` of `u_persist.g_slot[11].owner_q[8]_reg`, a flop the ECO had not moved, had no access point. The stage then routed every signal net again in the same session: 23,054, 5,823, 5,272, 3,022 and 2,978 violations, and then 60 passes that took no time and left 2,978 with the first repair pass's table (1,256 shorts, 811 end-of-line keep-outs, 295 rechecks, 268 cut spacings, 235 metal spacings). It wrote `router_violations 2978` and did not stop, so read-back, extraction, the routed timing stage, fill, the views and our checks ran on that layout. The route is now `flow/eco_route.tcl`, in a session of its own, and it stops with an error when violations are left.

The ECO stage's incremental global route leaves a congestion report under a file name of stray bytes in the working folder (seen as one byte, 0x04, and as `global_route -start_incremental`), not under the name that `flow/eco.tcl` passes with `-end_incremental`. In this run it listed three congested global-routing cells near x 62 um, y 82 to 88 um. The detailed route was clean there. OpenROAD's global router keeps that option's file name as a bare character pointer, which most likely points at freed text by the time the incremental route writes the report. This was not followed further, and the stray file is not committed.

Release run of fpa_eco
----------------------

`signoff run signoff/fpa_eco.toml -j 6 --release --out build/signoff_release/fpa_eco` ran on the same build at commit 6156e15, with the machine otherwise idle, and ended SIGNOFF PASS with 30 checks passed in 5,951 s (antenna, rebuilt, levels and faults not applicable). Among them were `lock` (the two locked files unchanged), `frozen`, `gatesim` with its 24 items (5,942 s, every start of `test=stamp_wrap` on the final netlist passing), and the record check: its 15 recorded figures equal those of `runs/signoff.csv`, each within its bound of 2%. Of the 97 figures in its report, only the bench's own simulation time differs from the recorded run's (124.1 s against 166.6 s). Release 1.0 is made with this run.

With this run both levels have passed `signoff --release` on the release build. The stages' inputs at commit 6156e15 are those of commits 2e5877d and addb537, and the sign-off configurations are those of 3cc6019.

Against the README
------------------

Each figure of the README's table "Targets and results" was read against this record and the run reports of the release build (`build/signoff/fpa/report.json`, `build/signoff/fpa_eco/report.json`, `build/signoff_steps/summary.txt` and the logs of our checks). Every one of them is equal.

.. list-table::
   :header-rows: 1

   * - README figure
     - `fpa`
     - `fpa_eco`
     - Run that gave it
   * - throughput
     - 1,000 verdicts per 1,000 cycles
     - 1,000
     - `bench_verdicts_per_kcycle` of both recorded sign-off runs (`runs/signoff.csv`)
   * - verdict latency
     - 4 cycles
     - 4 cycles
     - every bench run of both recorded sign-off runs (`bench`, 12 of 12 passed)
   * - setup at SS, `func` and `shift`
     - +11.8 and +185.7 ps
     - +9.6 and +150.8 ps
     - `slack` of both recorded sign-off runs; the release runs read the same
   * - hold at SS, TT and FF
     - +14.5, +9.8 and +5.0 ps
     - +14.5, +11.0 and +5.0 ps
     - `slack` of both recorded sign-off runs
   * - clock slew at TT, port skew at SS
     - 58.8 and 45.7 ps
     - 58.9 and 48.4 ps
     - `clocks` of both recorded sign-off runs
   * - timing exceptions
     - 14
     - 14
     - `exceptions` of both recorded sign-off runs (`runs/signoff.csv`)
   * - SLVT share
     - 2.02%, 1,384 of 68,661
     - 2.42%, 1,691 of 69,958
     - the floorplan check of each routed level in `make signoff RECORD=--record`
   * - starting utilization
     - 52.95% (49.87% of the core)
     - the same floorplan
     - the floorplan check of the placed level and the floorplan stage above
   * - placed and routed instances
     - 62,563 and 68,661
     - 69,958
     - the placement stage and the floorplan checks above
   * - static IR drop
     - 1.34% and 1.47%
     - 1.34% and 1.47%
     - `ir` of both recorded sign-off runs
   * - power at TT
     - 91.75 mW
     - 92.00 mW
     - `power_mw` of both recorded sign-off runs (91.7545 and 92.0039 mW)
   * - DRC and LVS
     - pass, the deck on 51 of 252 windows
     - pass
     - `drc` and `lvs` of both recorded sign-off runs
   * - coverage and mutants
     - 99.3% of lines (803 of 809), 98.3% of branches (347 of 353); 30 of 30, 20 of 20 in control logic
     - the same RTL
     - `coverage` and `mutants` of the recorded `fpa` run
   * - kit-update ECO
     -
     - 1,238 replaced, none left, 0.87% changed
     - our ECO check in `make signoff RECORD=--record`
