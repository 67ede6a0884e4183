Release build
=============

The release build is the third closure build, built for release 1.0. Every figure in the README and the hand-off note comes from it.

A clean clone of commit 2e5877d ran `make finish` from an empty build folder on this machine, then `make signoff` in the same folder, with eight threads for the flow, fourteen for detailed routing and four for the views. The stamps skipped every `fpa` stage in `make signoff`, so each stage ran once, from the content of that commit. Later commits change no file that a stage of `fpa` reads. They change the ECO's route (`flow/eco.tcl`, `flow/eco.mk` and the new `flow/eco_route.tcl`, below), so `fpa_eco` is built again from its ECO stage.

`make signoff` was given `RECORD="--record --release"`. `signoff` refuses that pair ("CI and releases compare figures with the record; write it in a run of your own"), so both whole sign-off steps stopped at once with SIGNOFF ERROR, and every other step ran. The sign-off runs were then made by hand on the build, as described below.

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

`signoff run signoff/fpa.toml -j 4 --release` on this build ended SIGNOFF FAIL. 27 checks passed, the record check among them (16 of 16 figures within 2% of `runs/signoff.csv`), with setup +11.8 ps at SS, hold +14.5, +9.8 and +5.0 ps at SS, TT and FF in both modes, IR 1.47% at worst, 91.75 mW, clock slew 58.8 ps and port skew 45.7 ps. Only `gatesim` failed, on one of its 24 items: `test=stamp_wrap` (8.4 million cycles) on the final netlist gave no verdict within 40 minutes (patience 2) from any of its four starts. The same run passed on the synthesized netlist, and every other run passed on the final netlist. This machine ran about 1.7 times slower than the one where that run had passed, and for about 40 minutes of the gate runs a trial ECO route on fourteen threads ran beside them. The configurations now give patience 4. `lock` was not applicable, since the build's clone had no lock folder beside it when the run started; `signoff run --only lock` on the same clone then passed for both configurations.

The first whole sign-off step of `make signoff` stopped at once with SIGNOFF ERROR, since `signoff` refuses `--record` with `--release`. `make signoff-release` now runs the release bars on their own.

fpa_eco
-------

The ECO ran in the same build folder from the routed `fpa` above. Its stages before the route gave the same figures as in the second closure build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - kit update and its check
     - 82 s
     - passed
   * - netlist, capacitance alone
     - 14 + 185 s
     - on the frozen layout with the updated rules: setup at SS +11.8 to -11.7 ps, at FF +271.0 to +264.2 ps; hold at SS +14.5 to +14.1 ps, at FF +5.0 to +3.3 ps
   * - replacements, repair, incremental global route
     - about 20 min (the ECO stage took 8,198 s with its route)
     - 1,238 banned instances replaced; 60 cells added, 431 resized, none removed (0.72% of 68,671); 6,940 nets to route again. Setup at SS -76.8 ps after the replacements on the merged estimate, +15.4 ps after repair; hold +14.1 ps at SS and +5.0 ps at FF; 69,958 instances, 2.39% SLVT
   * - detailed route
     - about 1 h 58 min
     - 10,138 violations after the incremental pass (18.5 min), 2,978 after the first repair pass (22.5 min), then DRT-1231 at the start of the second repair pass, and a route of every signal net in the same session (1 h 26 min), which ended with 2,978 violations
   * - read-back, extraction, routed timing stage, fill
     - 16 + 101 + 92 + 187 s
     - on the layout with violations: extraction read setup -20.8 ps at SS and hold +2.7 ps at FF; twins then gave +9.5 ps and +5.0 ps

The route did not end clean, so `fpa_eco` is not signed off in this build.

- DRT-1231: the second repair pass stopped at once because pin `SE` of `u_persist.g_slot[11].owner_q[8]_reg` had no access point. The ECO had not moved that flop.
- The ECO stage then routed every signal net again from the guides, in the same session as the passes that had stopped. It reached 23,054, 5,823, 5,272, 3,022 and 2,978 violations in its first five passes. Each of its last 60 passes took no time and left 2,978, with the same table of violations by type and layer as the first repair pass. So the counts after that point are most likely the stopped session's markers, and the route itself was not repaired further. The table: 1,256 shorts (M3 426, M4 344, M2 265), 811 end-of-line keep-outs, 295 rechecks, 268 cut spacings, 235 metal spacings.
- The stage wrote the figure `router_violations 2978` and did not stop. So read-back, extraction, the routed timing stage and fill ran on that layout, and the views and checks that follow in `make signoff` too.

The ECO's route is now a stage of its own, `flow/eco_route.tcl`. It runs in a new session on the ECO's globally routed database. Every signal net is routed again from the guides, and then the repair passes of `flow/drt_steps.tcl` run. The stage stops with an error when violations are left. A trial of that stage on this build's ECO database was stopped during its first pass, after about 17 minutes, to give the gate runs above the machine. Then `flow/eco_route.tcl` itself was started on a clean clone of the commit that adds it, on four threads and the same database. It took the wires off 63,150 signal nets and began its first pass without an error, and was stopped there after 2.5 minutes so that CI could run. So the new stage has not yet run to its end.
