Release 1.1 rebuild
===================

The release 1.1 build ("Release 1.1 build") was of the RTL before two repairs of commit 752b8c4: a completion of a new use of a slot owner's ID no longer clears the line's counter, and a register access acknowledged before a core reset keeps `reg_ack` until `reg_req` falls and is not performed again. Both repairs are laid out once, in a new build of both levels from an empty build folder, which also carries the load slew split of commit 65d22cd that the first build lacked.

Both levels ended SIGNOFF PASS in their recorded runs and in `signoff --release` on this build: `fpa` from its layout of 23f6ee5 and `fpa_eco` from its layout of dec2090 (sections "The ECO level's sign-off" and "Release runs"). Release 1.1 is made from them, at commit b94f85d.

A clean clone of commit 752b8c4 started `make signoff RECORD=--record` on this machine, with eight threads for the flow and fourteen for detailed routing. The route stage stopped at its gate, and the clone was brought to commit 3ac53b3, which changes that stage alone, and `make finish` resumed from it. Commits 7be3984 to 070f057 in between changed the sign-off patience, the testbench and documents, which no stage reads.

Bench and function checks
-------------------------

On commit 070f057, CI on a clean checkout passed in 30 minutes: `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants` passed design, bench, coverage and mutants (the twelve runs in 188 s), the flow through placement, `signoff --early` on both levels, the floorplan check and its self-test, and the reset check of the synthesized netlist.

Each new case fails on the RTL before the repairs (commit 15e5645) and passes after them:

.. list-table::
   :header-rows: 1

   * - Run
     - Before the repair
     - After
   * - `test=review5`
     - BENCH FAIL, 12 errors: "request of 8.2 on line 1e3112ffa8253 after the third NAK of 7.1 got verdict 0, expected NAK", "no activation for 7.1", "COUNT_ESCALATIONS after the new uses of 6.3 reads 00000002, expected 00000004"
     - BENCH PASS, seeds 1 to 10
   * - `test=core_reset`
     - BENCH FAIL, 12 errors at resets 17, 30, 44 and 50 cycles into the access: "reg_ack rose 2 times while reg_req was high", "reg_ack fell while reg_req was high", "PERSIST_THRESHOLD after a held read ... reads 00000055, expected 0000000c"
     - BENCH PASS, seeds 1 to 7

Resets 11 and 14 cycles into the access pass on both RTLs. There the reset comes after the core's acknowledge but before it reaches the port, and the old RTL performs the read again after the sweep, which the port cannot tell from a pending read.

Route stage gate
----------------

The route stage stopped at its gate before detailed routing::

    Error: route.tcl, 65 Route: setup WNS -33.0 ps at global route, under the -20.0 ps allowed for detailed routing

Of the 276 violating endpoints, 268 were launched by `u_age.update_select[32]_reg`, which reaches the find-oldest tree's first level (`u_age.g_tree_first[*]`) through about 30 cells. Its clock arrived at 493.5 ps at SS and the capturing group registers' at 346.2 ps. It hangs on `clkbuf_leaf_9_clk_regs`, at the far end of a 50 um branch of the M5 and M6 net of `clkbuf_2_1__f_clk_regs`. That leaf buffer's input slew was 158.8 ps on the global routes against 62.9 ps on the placement estimate of the clock-tree stage, and its stage delay 116.7 ps against 60.7 ps. The second repair round had brought setup to -10.5 ps before its legalization and reroute, which left -33.0 ps, and the third round repaired hold alone.

On the saved database of that stage, `repair_timing -setup -sequence "vt_swap,swap"` took setup from -33.0 ps to -6.5 ps with 98 threshold-voltage swaps and 23 pin swaps, and hold stayed at +5.1 ps. Such swaps keep footprints and routes, so nothing is legalized or rerouted after them. Commit 3ac53b3 makes them the third round's setup repair, before its hold repair.

.. list-table::
   :header-rows: 1

   * - After
     - Commit 752b8c4
     - Commit 3ac53b3
   * - second round
     - setup -33.0 ps, hold +12.6 and -15.2 ps
     - the same
   * - third round
     - setup -33.0 ps, hold +12.6 and +5.1 ps, 3.73% SLVT
     - setup -2.9 ps, hold +12.6 and +5.1 ps, 3.87% SLVT

The long branch to `clkbuf_leaf_9_clk_regs` is still in the tree. The clock-tree stage balances on the placement estimate, which reads such branches as fast.

fpa
---

Stage times are each stage's own log. Setup is at SS, hold at SS and FF, each by the flow's own figures at that stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 87 + 19 s
     - 61,486 cells, 8,082.8 um2; starting utilization 50.12% of the core less the keep-out
   * - global placement, placement
     - 542 + 137 s
     - 62,187 cells, 8,235.7 um2, setup +30.4 ps
   * - scan
     - 111 s
     -
   * - clock tree and its repair
     - 362 s
     - 65,367 cells, 8,761.6 um2, setup +0.6 ps, hold +6.5 and -9.9 ps
   * - global routing and three rounds of repair (3ac53b3)
     - 1,442 s
     - 66,160 cells, 8,856.8 um2, no overflow, setup -2.9 ps, hold +12.6 and +5.1 ps, 3.87% SLVT
   * - the router's full passes
     - 1,257 s
     - 24,135 violations; extracted setup -3.0 ps, hold -3.9 and -18.3 ps
   * - timing stage
     - 313 s
     - 218 cells changed: 24 buffers on 35 nets for slew, 13 clock buffers for register clock pins over 60 ps at SS, and 37 buffers for 149 loads on 37 nets within 15% of the 320 ps slew limit (the worst 554.9 ps on the unrepaired routes); setup +3.1 ps, hold +12.5 and +5.0 ps
   * - the router's repair passes
     - 5,896 s
     - 22,007 violations, then 6,462, 223, 4 and 0
   * - extraction
     - 116 s
     - 66,369 cells, 8,874.6 um2; setup -23.7 ps, hold -4.3 and -5.1 ps
   * - routed timing stage, four rounds (3ac53b3)
     - 200 s
     - 14 hold swaps, then 243, 176, 84 and 6 setup swaps: setup -0.4 ps, hold +9.7 and +4.6 ps
   * - routed timing stage, ten rounds (371b0fb)
     - 228 s
     - 529 swaps in all: setup +6.8 ps, hold +9.7 and +4.6 ps, 4.40% SLVT; no load over 320 ps at SS or FF, the worst 281.8 ps
   * - routed timing stage with the clock branch swaps (db9bd38)
     - 194 s
     - 6 clock buffers on 4 branches, then 16 hold and 494 setup swaps, 516 in all: setup +6.8 ps, hold +9.7 and +4.0 ps, 4.41% SLVT
   * - fill and streaming
     - 217 s
     - 66,369 instances, 8,874.6 um2 of cells, 4.41% SLVT

The extraction's worst setup paths are again launched from the register tree into the find-oldest tree's first level (`u_age.update_select[1]_reg` to `u_age.g_tree_first[3].stamp[7]_reg`, -23.7 ps). The routed timing stage swaps one cell a path in each round, and its fourth round was still swapping when it stopped at -0.4 ps. Commit 371b0fb lets it run up to ten rounds. Rounds 5 to 10 each swapped one more cell, and the stage ended at +6.8 ps, under its own 10 ps margin on one endpoint.

Port skew
---------

On the layout of commit 371b0fb, `signoff run signoff/fpa.toml --only timing,crossings,structure` (its own output folder) passed structure, crossings, parasitics, electrical, slack, corners, constrained, exceptions and sdc, and failed clocks::

    fail port_skew/func/SS/core_clk: 0.069682 ns (at most 0.05555), u_age.g_head[8].current_reg/CLK at 0.4261, mean 0.3564; 2 of 319 port registers over
    fail port_skew/func/TT/core_clk: 0.059181 ns (at most 0.05555), u_age.g_head[8].current_reg/CLK at 0.3173, mean 0.2582; 1 of 319 port registers over

The late port registers are the find-oldest tree's `u_age.g_head[*].current_reg`, which hang on `clkbuf_leaf_9_clk_regs`, the leaf at the end of the long branch named above. On the routed extraction its input slew was 149.7 ps at SS. Three other leaves of the register tree stood at 143 to 166 ps, and every other clock buffer at 135 ps or less. In a copy of the routed timing stage's session, the faster twins of the four far leaf buffers brought `g_head[8].current_reg` from 453.1 to 439.2 ps at SS on the flow's clock, which alone would have left the port skew about 1 ps over. A buffer halfway along the branch was also weighed and not taken: on the routed wire it would save about as much delay as the buffer adds.

Commit db9bd38 gives each clock buffer with over 140 ps of input slew at SS, and the buffer driving its branch, its faster twin in the routed timing stage, before the hold and setup rounds. It swapped 6 buffers on the 4 branches. Rerun from that stage, `signoff run signoff/fpa.toml --only timing` passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 371b0fb
     - db9bd38
   * - port skew at SS, TT, FF (at most 55.6 ps)
     - 69.7, 59.2 ps (failed), FF not over
     - 47.7, 45.0, 44.1 ps
   * - clock slew at TT (at most 60 ps)
     -
     - 52.2 ps
   * - setup at SS, hold
     - +6.8 ps, +4.6 ps
     - +6.8 ps, +4.6 ps
   * - worst load slew (at most 320 ps)
     - 281.8 ps at FF
     - 281.8 ps at FF

Views, the scan shift simulation, the floorplan check and the reset check ran on the layout of 371b0fb and passed: 19 views checks among them the scan DEF (9 chains, 9,438 flops), all nine chains shifting, 13 of 13 floorplan checks (starting utilization 50.12%, 66,369 instances, -1.7% from the routed plan, 4.40% SLVT), and the reset check. The layout of db9bd38 differs from it in six clock buffers' Vt and the timing swaps that followed, so these run again with the sign-off.

Checks, sign-off and the ECO's route on the first machine
--------------------------------------------------------

A clean clone of commit 0f9a211 (the ECO stage below; no stage of `fpa` changed after db9bd38) ran `make signoff RECORD=--record` on the build of db9bd38. Its step summary:

.. list-table::
   :header-rows: 1

   * - Step
     - Exit status, time
   * - `fpa` layout, the kit update's check
     - 0 in 1 s, 0 in 44 s
   * - `fpa` views, with their read-back checks
     - 0 in 1,301 s
   * - `fpa` scan shift simulation and its self-test
     - 0 in 311 s
   * - `fpa` floorplan check on the routed layout
     - 0 in 77 s
   * - `fpa` reset check
     - 0 in 28 s

`signoff run signoff/fpa.toml --record` had passed size, structure, placement, crossings, design, grid, equiv, lvs, parasitics, electrical (13 of 13), corners, slack (36 of 36), power, bench, coverage, ir, exceptions, constrained, clocks, sdc, routing, macros, drc, rtl and mutants (3,399 s), with lock, frozen, rebuilt and antenna not applicable (lock since the clone had no locked limits beside it), and its gate simulation was still running `test=stamp_wrap` when the machine stopped. It gave no verdict and recorded nothing.

On the ECO level, the detailed route of the ECO's global routes took 5,437 s and left no violation. The routed timing stage, which the ECO level shares with `fpa`, then left setup at SS at -8.2 ps on one endpoint, the enable of the clock gate `u_age.g_head[15].u_gate.u_icg`. Every cell on that path was SLVT except an `INVx1` of the ECO's, whose SLVT twin the kit update bans, and that stage does not swap a path's launching register (`u_age.b_core[3]_reg`). Commit 0f9a211 gives the ECO level a routed setup stage of its own after it: up to ten failing paths to each endpoint under a 10 ps margin, where the first cell from the endpoint back, the launching register included, that has a faster twin in the updated kit and keeps 7 ps of hold at SS and FF takes it, for up to ten rounds. On that build it swapped 22 cells in about two minutes: setup +3.4 ps at SS, hold +6.1 and +5.1 ps at SS and FF. Its views, checks and sign-off had started when the machine stopped.

That machine stopped at about 06:15 on 2026-12-25, and its build folder did not survive, so no layout of this rebuild remains. The figures in this section are from its logs as read before it stopped.

The rebuild on a new machine
----------------------------

A clean clone of commit 0f9a211 started `make signoff RECORD=--record` from an empty build folder on a new machine of the same kind (15 cores, 48 GB), with the same thread counts. Synthesis to the clock tree gave the figures of the first machine to the last digit: 8,235.7 um2 and setup +30.4 ps after placement, and 65,367 cells, 8,761.6 um2, setup +0.6 ps and hold +6.5 and -9.9 ps after the clock tree (synthesis 74 s, global placement 521 s, placement 119 s, scan 92 s, clock tree 307 s). The route stage did not:

.. list-table::
   :header-rows: 1

   * - Route stage, at SS (hold at SS and FF)
     - Setup
     - Hold
   * - global routes before repair
     - -222.2 ps
     - -90.1 and -116.0 ps
   * - first round, after its reroute
     - -463.6 ps
     - -217.0 and -196.1 ps
   * - second round, setup repair before its reroute
     - -120.2 ps
     -
   * - third round, at its start
     - -216.3 ps
     -

The build was stopped there, since the third round's swaps could not reach the stage's gate of -20 ps. A copy of the first round, run alone on the saved clock tree database, gave the same figures. In it the clock net `clknet_1_0_0_clk_regs`, which feeds `clkbuf_2_1__f_clk_regs` and the five regfile clock buffers, read 31.8 fF after legalization and 66.7 fF after the incremental reroute, though none of its pins had moved. The stage through that net to `clkbuf_2_1__f_clk_regs` went from 54.3 to 233.2 ps at SS on the capturing edge (264.7 ps on the launching edge), and the clock of `u_age.g_head[10].current_reg` from 408.1 to 619.8 ps. The congestion report of that reroute lists overflow of one track in horizontal global-routing cells at x 41 to 53 um and y 72 to 89 um, north of the monitor keep-out among the age tracker's head registers, which is where that net runs. Clock nets routed on M5 to M7 had M6 as their only horizontal layer.

Two changes were tried on the same clock tree database, each through the route stage's three rounds and its gate:

.. list-table::
   :header-rows: 1

   * - Trial
     - Before repair
     - After rounds 1, 2, 3 (setup at SS)
     - Hold after round 3
   * - a full global route after each round's incremental one
     - -222.2 ps
     - -202.1, -65.4, -169.0 ps
     - -3.1 and -15.2 ps
   * - clock nets on M4 to M7
     - -173.1 ps, hold -9.0 and -21.6 ps
     - -31.2, +9.8, +10.1 ps
     - +6.7 and +5.1 ps

The full reroute lengthened other nets in the same way: its worst path ran through an `INVx1` driving 39.1 fF at 623.9 ps of slew. It was not taken. Commit 739fd24 routes clock nets on M4 to M7 in every global route from the route stage on, both levels' (`flow/route_layers.tcl`); the clock tree stage still estimates its wires on M5. The build resumed from the clock tree database at that commit, and its route stage took 697 s and gave the trial's figures: 65,746 cells, 8,804.7 um2, no overflow, setup +10.1 ps, hold +6.7 and +5.1 ps, 1.82% SLVT.

CI on a clean checkout of 0f9a211 passed on the new machine in 34 minutes (function checks 425 s, the flow through placement 781 s).

The stages after it, on the new machine:

.. list-table::
   :header-rows: 1

   * - Stage (739fd24)
     - Time
     - Result
   * - the router's full passes
     - 1,205 s
     - 24,151 violations
   * - timing stage
     - 264 s
     - 157 cells changed: 18 buffers for slew, 39 hold delay cells, 1 clock buffer for 18 sinks of `clknet_leaf_7_clk_regs`, and 17 buffers for 104 loads on 17 nets within 15% of the slew limit (322.4 ps at worst); setup -6.9 ps, hold -10.5 and -6.7 ps on the draft extraction with 357 nets unrouted
   * - the router's repair passes
     - 5,755 s
     - 21,002 violations, then 6,393, 262, 9, 1, 1 and 0
   * - extraction
     - 122 s
     - 65,821 cells, 8,812.0 um2; setup -82.5 ps, hold -23.0 and -14.9 ps
   * - routed timing stage
     - 211 s
     - 12 hold swaps, then 622 setup swaps in eight rounds, the last swapping none: setup -54.3 ps, hold +2.9 and -5.9 ps, 2.54% SLVT; one net over the 320 ps slew limit at 443.1 ps, `net9535` with 57 loads

So `fpa` at 739fd24 routed with no violation but did not close. The extraction's worst paths run from `u_age.b_core[0]_reg` to the enables of the head clock gates `u_age.g_head[*].u_gate.u_icg` (-82.5 ps): on them `place9536`, a `BUFx8` that drives 82 loads and 63.8 fF, reaches one of them, an `AO22x1`, 223.4 ps later through the routed wire. The timing stage's estimate had put that net under the slew limit, and the routed net is far longer than its estimate. This was read on the saved reports and was not followed further. The fill and streaming stage then ran (212 s), and the build stopped there.

Long wires on the repaired route
--------------------------------

The routed timing stage's 64 endpoints under its margin were all read on `5_route_eco` with the extraction of the repaired route: on every one of their worst paths the longest wire delay was that of `net9535`, 135.8 ps. The net has 82 loads, `AO22`, `AO221` and `NAND2` inputs of the age tracker's head logic, within x 23.4 to 45.1 um and y 66.2 to 90.7 um, and its driver, `place9536`, stands at x 50.1 um. Its extracted wire is 28.0 fF and 11.2 kohm over 320 resistor segments. On the extraction of the router's first pass the same net read 27.0 fF and 10.6 kohm, and its far loads 83 ps after the driver; on the repaired route, 135 ps. The timing stage works on the first pass, and the repair stage's second full pass routes every net again, so nothing after the last stage that could buffer the net saw it.

Commit d14d897 adds two stages after the repair passes (`flow/route_split.tcl`, `flow/route_split_route.tcl`), on both levels. On the extraction of the repaired route, each signal net on a path under 10 ps at SS whose wire delay from its driver to a load is over 60 ps has its loads clustered by location, one cluster for every 16 loads or part of 16, each cluster behind a `BUFx4f` at its centre; hold misses at SS or FF take a delay cell each. Only the new cells are legalised, only their nets lose their wires, and the second stage routes them with one incremental pass and the repair passes. The routed timing stage then works on the new route's extraction. On this build (commit d14d897, resumed from the repaired route of 739fd24):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - extraction of the repaired route
     - 122 s
     - setup -82.5 ps, hold -23.0 and -14.9 ps
   * - long wires
     - 72 s
     - one net, `net9535` (135.0 ps), in clusters of 10, 8, 14, 19, 15 and 16 loads; 5 hold delay cells; 11 cells added, 17 nets without wires
   * - incremental route
     - 2,679 s
     - 1,563 violations after the incremental pass, then 135, 1 and 0
   * - extraction
     - 95 s
     - 65,832 cells, 8,813.3 um2; setup -23.7 ps, hold +2.4 and +3.8 ps. The worst paths now run from `u_age.update_select[*]_reg` to `u_age.g_tree_first[*]` registers.
   * - routed timing stage
     - 172 s
     - 462 setup swaps in eight rounds, the last swapping none: setup +10.1 ps at SS, hold +19.7 and +5.1 ps, 2.39% SLVT, no load over the 320 ps slew limit
   * - fill and streaming
     - 225 s
     - setup +10.1 ps, hold +19.7 and +5.1 ps on the flow's extraction

`make signoff RECORD=--record` then started on that layout. `fpa`'s views (1,199 s), scan shift simulation (351 s), floorplan check (90 s) and reset check (33 s) passed. Its sign-off run passed lock, size, structure, placement, design, crossings, grid, equiv, lvs, bench, coverage, electrical, parasitics, corners, slack, routing, power, ir, constrained, exceptions and sdc, and failed clocks::

    FAIL  clocks       14 of 16 items passed, 1637 s
            fail slew/func/TT: 69.395 ps (at most 60), u_age.g_head[22].current_reg/CLK; 18 of 9438 pins over

The 18 pins are all the sinks of `clock_slew_013204`, the `BUFx4` that the timing stage had put at the centre of the slow sinks of `clknet_leaf_7_clk_regs` on the first pass's estimate. Read at SS, they stood at 93.6 to 96.7 ps on the repaired route and 94.7 to 97.8 ps after the long-wire stage, so the long-wire stage did not cause them; every other register clock pin was under 59 ps. The build was stopped with the sign-off run in its gate simulation and the ECO level in its route, since both would have to run again on a new layout.

Commit 23f6ee5 has the long-wire stage read every register clock pin at SS too, after the long wires and hold: the pins over the timing stage's 60 ps limit are clustered by location per net, one cluster for every 6 pins or part of 6, and the driving buffer keeps the cluster nearest to it while each other cluster gets a copy of it at its centre, fed from the same input net, so no sink gets another stage from the root. A trial on the repaired route split `net9535` as before, put 5 hold delay cells, and gave the 18 sinks clusters of 7, 6 and 5 behind `clock_slew_013204` and two copies of it: 13 cells changed, 21 nets for the incremental route.

The build resumed at 23f6ee5 from the repaired route (`make finish`, then `make signoff RECORD=--record`):

.. list-table::
   :header-rows: 1

   * - Stage (23f6ee5)
     - Time
     - Result
   * - extraction of the repaired route
     - 109 s
     - as before
   * - long wires, hold and clock sinks
     - 80 s
     - `net9535` in the same six clusters, 5 hold delay cells, `clock_slew_net_013203`'s 18 sinks in clusters of 7, 6 and 5 with two copies of `clock_slew_013204`; 13 cells changed, 21 nets without wires
   * - incremental route
     - 3,321 s
     - 1,639 violations after the incremental pass, then 152, 3, 3 and 0 (CI ran beside it at low priority)
   * - extraction
     - 119 s
     - 65,834 cells, 8,813.5 um2; setup -8.5 ps, hold +14.6 and +3.8 ps
   * - routed timing stage
     - 128 s
     - 136 cells swapped, the last setup round swapping none: setup +10.4 ps at SS, hold +14.6 and +5.1 ps, 2.07% SLVT; the worst load slew 277.7 ps at SS
   * - fill and streaming
     - 215 s
     - setup +10.4 ps, hold +14.6 and +5.1 ps on the flow's extraction; every register clock pin at 58.6 ps or less at SS, the regfiles' clock pins at up to 69.4 ps

`fpa` at 23f6ee5, in `make signoff RECORD=--record` on this machine: its views (1,110 s), scan shift simulation (349 s), floorplan check (69 s) and reset check (37 s) passed, and `signoff run signoff/fpa.toml --record` ended::

    PASS  clocks       16 of 16 items passed, 1192 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  mutants      2 of 2 items passed, 2904 s
    PASS  gatesim      24 of 24 items passed, 7458 s
    figures: bench_verdicts_per_kcycle=1000 synth_cells=61309 die_area_um2=23718 core_area_um2=22392 cell_area_um2=8813.5 wire_length_um=5.1203e+05 power_mw=91.125 period_ns=1.111 setup_slack_ns=0.010355 hold_slack_ns=0.005104 timed_endpoints=41154 exceptions=14 excepted_endpoints=1772 max_delays_ns=1.111
    SIGNOFF PASS fpa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From its report: setup +10.4 ps at SS in `func` (`u_age.update_select[51]_reg` to `u_age.g_tree_first[2].stamp[12]_reg`) and +263.4 ps in `shift`; hold +14.6, +12.3 and +5.1 ps at SS, TT and FF in both modes; clock slew 50.7 ps at TT, port skew 37.6 ps; IR drop 1.47%; 91.13 mW at TT on `test=workload`; 99.3% of lines and 98.3% of branches covered, 30 of 30 mutants caught and 20 of 20 in control logic; DRC on 51 of the 252 windows. Its 14 figures are in `runs/signoff.csv`. The run took 7,458 s beside the ECO level's route, most of it the gate simulation of `test=stamp_wrap`.

The ECO level started beside it on that layout: the kit update (49 s), the netlist and the ECO, and the ECO route, which routed every signal net again from its guides and ended with no violation. On its extraction setup at SS was -65.9 ps and hold +19.6 and +4.0 ps. Its long-wire stage split `net9714` (120.4 ps, 77 loads, five clusters) and `net10983` (110.7 ps, 63 loads, four clusters), put no hold delay cell, and found four register clock pins over 60 ps at SS on three nets, each net's pins in one cluster, which their own driver keeps, so it copied no clock buffer: 14 nets for the incremental route. Its incremental pass left 1,707 violations and the first repair pass 1,607, where `fpa`'s had gone from 1,563 to 135; the build was stopped there, at the end of the session's time, with the ECO level's layout unfinished and its long-wire route not saved.

The ECO level's long-wire route with guides
-------------------------------------------

The ECO layout is read back from DEF onto the updated kit's LEF (`flow/eco_rebase.tcl`), and DEF holds no route guides. On the build, `5_route_split.odb` of the ECO level had guides on 11 of its 67,665 signal nets, the long-wire stage's new nets alone, where `fpa`'s had them on 66,030 of 66,048. The router's repair passes route a net again only within its guides, which is why the passes that cleared `fpa`'s violations left the ECO level's: 426 M1 spacing violations stood through the first repair pass, and 983 on M2.

Commit e67c4d8 has the rebase stage copy every net's guides from the ECO route's own database, `5_eco.odb`, by net name and layer (779,031 guides on 67,638 nets), and adds that database to the stage's stamp. The ECO level resumed from its route on this build (`make build/flow/fpa_eco/5_route_split_routed.odb`, then `make eco-finish`), at that commit:

.. list-table::
   :header-rows: 1

   * - Stage (e67c4d8)
     - Time
     - Result
   * - rebase, with the guides
     - 32 s
     - 779,031 guides on 67,638 nets
   * - extraction of the ECO route
     - 119 s
     - 67,442 cells, 8,868.4 um2; setup -65.9 ps at SS, hold +19.6 and +4.0 ps, as before
   * - long wires, hold and clock sinks
     - 99 s
     - as before: `net9714` (77 loads in clusters of 11, 15, 10, 10 and 31) and `net10983` (63 loads in clusters of 10, 16, 14 and 23), no hold delay cell, four clock pins over 60 ps at SS on three nets, each net's in one cluster that its driver keeps; 9 cells changed, 14 nets without wires
   * - incremental route
     - 3,118 s
     - 1,672 violations after the incremental pass, then 190, 1 and 0
   * - extraction
     - 105 s
     - 67,451 cells, 8,869.4 um2, 2.84% SLVT; setup -8.9 ps, hold +19.7 and +4.0 ps
   * - routed timing stage
     - 123 s
     - 4 hold swaps, then 85 setup swaps in four rounds, the fifth swapping none: setup +10.2 ps at SS, hold +19.7 and +5.1 ps, 2.93% SLVT; the worst load slew 282.0 ps at SS
   * - ECO routed setup stage
     - 90 s
     - no endpoint under its margin, nothing swapped
   * - fill and streaming
     - 222 s
     - setup +10.2 ps, hold +19.7 and +5.1 ps on the flow's extraction

The clustering sets the count of clusters from the size (16 loads, or 6 clock pins) and then groups by k-means, which caps no cluster: `net9714` had one of 31 loads, as `fpa`'s `net9535` had one of 19. Commit 969b9d9 says so in the stage's comments, which had said "at most 16 a cluster"; it changes no command, and both levels' stages from the long-wire stage on ran with the file as it was before it.

The ECO level's clock sinks
---------------------------

`make signoff-eco-checks RECORD=--record` then ran on that layout, at e67c4d8. The ECO level's views (957 s, 19 of 19 checks), its ECO check (6 of 6: 1,599 banned instances in the frozen layout and none left, 815 of 65,844 other instances changed, 1.24%, and the capacitance update alone taking setup at SS from +10.4 to -21.8 ps), its scan shift simulation (171 s) and its floorplan check (54 s, 13 of 13) passed. Its sign-off run passed lock, placement, size, structure, design, equiv, grid, crossings, frozen, electrical, parasitics, slack, corners, lvs, coverage, macros, bench, exceptions, constrained, sdc, routing, power, ir, drc and rtl, and failed clocks::

    FAIL  clocks       14 of 16 items passed, 833 s
            fail slew/func/TT: 61.123 ps (at most 60), u_persist.g_slot[6].class_q[1]_reg/CLK; 2 of 9438 pins over

It was stopped in its mutation and gate simulation runs, since the layout had to change. On the finished layout at SS, `u_persist.g_slot[6].class_q[1]_reg` and `class_q[0]_reg` read 68.9 and 68.6 ps: two of the nine sinks of `clknet_3_1_0_u_persist.g_slot[6].record_clk`, which the `BUFx12` `clkbuf_3_1_0_u_persist.g_slot[6].record_clk` drives. The long-wire stage had found them over 60 ps at SS, and they made up one cluster, which its rule left to their driver. The same pin was `fpa`'s worst, at 50.7 ps at TT, so the ECO route's wires and the updated capacitance took it over.

Commit 20861d8 gives such a single cluster to a copy of its driver at the cluster's centre, or moves the driver there when the cluster holds every sink of the net. Commit 4bc22e7 names each copy by the first free number, since the ECO level's layout already holds `fpa`'s `clock_copy_0` and `clock_copy_1`, and the first trial of 20861d8 stopped on that name. On `fpa`'s repaired route, the stage at both commits wrote a `5_route_split.odb` byte-identical to the one that `fpa`'s layout came from (sha256 f907ea01..., the hash in the next stage's stamp), so `fpa` is unchanged. The ECO level resumed from its long-wire stage at 4bc22e7:

.. list-table::
   :header-rows: 1

   * - Stage (4bc22e7)
     - Time
     - Result
   * - long wires, hold and clock sinks
     - about 100 s
     - the same two nets split, no hold delay cell, and three copies: of `clkbuf_2_0__f_clk_regs` for `u_age.a_request_core[2]_reg`, and of the drivers of `clknet_3_1_0_u_persist.g_slot[3].record_clk` (one sink) and `clknet_3_1_0_u_persist.g_slot[6].record_clk` (two sinks); 12 cells changed, 20 nets without wires
   * - incremental route
     - 3,473 s
     - 2,136 violations after the incremental pass, then 433, 19, 1, 1 and 0
   * - extraction
     - about 100 s
     - 67,454 cells, 8,870.1 um2; setup -15.0 ps, hold -12.7 ps at SS and -41.5 ps at FF
   * - routed timing stage
     - about 120 s
     - 28 hold swaps in five rounds, the last swapping none with four endpoints still under 5 ps, then 180 setup swaps, 216 swaps in all: setup +10.0 ps, hold +15.7 ps at SS and -26.9 ps at FF

The worst hold path at FF ended at `u_persist.g_slot[3].class_q[0]_reg`, whose clock arrived at 301.5 ps against 198.2 ps at its launching register. Each copy hung on its driver's input net at the far sinks' centre, 45 um or more from the driver, and that wire made every leaf of the same net later: the gated trees of `g_slot[3]` and `g_slot[6]` and part of the register tree. The one register that moved to a copy, `u_age.a_request_core[2]_reg`, launched earlier, which took hold on its paths down too. The routed timing stage swaps twins only, and no twin is slow enough for such a miss. The run was stopped before views and sign-off, and nothing of it remains in the build.

Commit dec2090 returns `flow/route_split.tcl` to its content at 969b9d9, so a driver keeps a single cluster of its slow pins again, and gives the ECO level's own last stage (`flow/eco_route_setup.tcl`) a step before its setup rounds: the driving buffer of each register clock pin over 64 ps at SS takes its faster twin, which has the same outline and pins, so no wire changes. Sign-off judges clock slew at TT, and on these pins TT read 0.87 (`fpa`) to 0.89 (the ECO level) of SS, so 64 ps at SS stands for about 57 ps at TT. At 60 ps the step would also swap `clkbuf_2_0__f_clk_regs`, a level-2 buffer of the register tree that drives eleven leaf buffers, for one sink at 61.0 ps at SS, which was under 60 ps at TT in the failed sign-off run. On `fpa` the long-wire stage at dec2090 again wrote the database that its layout came from (sha256 f907ea01...). The ECO level resumed from its long-wire stage at dec2090:

.. list-table::
   :header-rows: 1

   * - Stage (dec2090)
     - Time
     - Result
   * - extraction of the ECO route
     - 116 s
     - as before
   * - long wires, hold and clock sinks
     - 88 s
     - as at e67c4d8: two nets split, no hold delay cell, no copy; 9 cells changed, 14 nets without wires
   * - incremental route
     - 2,892 s
     - 1,672 violations after the incremental pass, then 190, 1 and 0
   * - extraction
     - 122 s
     - 67,451 cells, 8,869.4 um2; setup -8.9 ps, hold +19.7 and +4.0 ps, as at e67c4d8
   * - routed timing stage
     - 112 s
     - 4 hold swaps and 85 setup swaps, as at e67c4d8: setup +10.2 ps, hold +19.7 and +5.1 ps
   * - ECO routed setup stage
     - 86 s
     - `clkbuf_3_1_0_u_persist.g_slot[6].record_clk` from `BUFx12_ASAP7_75t_L` to `BUFx12_ASAP7_75t_SL`, its sink `class_q[0]_reg` at 68.6 ps at SS; no setup swap needed; setup +10.2 ps, hold +19.7 and +5.1 ps
   * - fill and streaming
     - 195 s
     - setup +10.2 ps, hold +19.7 and +5.1 ps on the flow's extraction

The incremental route and the stages after it repeated e67c4d8's figures, swap for swap. On the finished layout our floorplan check passed 13 of 13 (67,451 instances, 2.93% SLVT) and our ECO check 6 of 6 (1,599 banned instances in the frozen layout and none left; 21 cells added, none removed and 795 resized beyond the replacements, 816 of 65,844 instances, 1.24%). `signoff run signoff/fpa_eco.toml -j 8 --only clocks,slack,electrical --out build/signoff_probe/fpa_eco`, which is no sign-off, passed all three::

    PASS  electrical   13 of 13 items passed, 158 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 581 s
    figures: period_ns=1.111 setup_slack_ns=0.01021 hold_slack_ns=0.005086

Clock slew at TT was 59.618 ps at `u_persist.g_slot[6].class_q[1]_reg/CLK`, 1.5 ps less than before the swap and 0.4 ps under the limit, so the margin is thin. Port skew at SS was 39.6 ps; setup +10.2 ps at SS (`func`) and +225.2 ps (`shift`); hold +19.7, +12.2 and +5.1 ps at SS, TT and FF. `make eco-views` then wrote and read back the level's views on this layout, 19 of 19 checks passing (setup +10.2 ps, hold +19.6, +12.2 and +5.1 ps in `sta` at SS, TT and FF; the models' late clock-to-output up to +12.54 ps from flat timing at SS, the early arcs never later than flat), and `make check-eco-scan` shifted all nine chains (9,438 flops).

The ECO level's sign-off
------------------------

`make signoff-eco-checks RECORD=--record` ran on the layout of dec2090, from a clone at 9812d67 whose stage stamps matched it, so no stage ran again. Every step passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - views (`make eco-views`)
     - 861 s
     - 19 of 19 checks, with the figures above
   * - ECO check and its self-test
     - 67 s
     - 6 of 6, every planted fault caught
   * - scan shift simulation
     - 120 s
     - nine chains, 9,438 flops
   * - floorplan check
     - 48 s
     - 13 of 13
   * - `signoff run signoff/fpa_eco.toml -j 6 --record`
     - 6,021 s
     - SIGNOFF PASS, 29 checks

The sign-off run's last lines::

    PASS  ir           2 of 2 items passed, 1441 s
    PASS  rtl          6 of 6 items passed, 1662 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  gatesim      24 of 24 items passed, 6007 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fpa_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of the probe above for clocks and slack, with clock slew 59.618 ps at TT on the same pin. IR drop was 1.34% on VDD and 1.47% on VSS, at the drain log's regfile, and power 91.39 mW at TT on `test=workload`; the DRC deck ran on 51 of 252 windows; coverage 99.3% of lines and 98.3% of branches, and 30 of 30 mutants caught (20 of 20 in control logic). The run wrote the level's 15 figures to `runs/signoff.csv`, in place of release 1.0's.

Release runs
------------

`make signoff-release-fpa` ran on this build beside the ECO level's stages, with `fpa`'s layout of 23f6ee5 and its record of 584e929 committed. `signoff run signoff/fpa.toml --release` ended SIGNOFF PASS with 29 checks in 6,692 s, its record check among them::

    PASS  gatesim      24 of 24 items passed, 6681 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fpa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`make signoff-release-eco` then ran on the ECO level's layout of dec2090, from the clone at af96df9, which commits that level's record. `signoff run signoff/fpa_eco.toml --release` ended SIGNOFF PASS with 30 checks in 6,153 s, its record check among them, with each of the 15 figures equal to the committed one::

    PASS  gatesim      24 of 24 items passed, 6140 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fpa_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI on clean checkouts of 969b9d9 and 4bc22e7 passed, in about 28 and 33 minutes beside the route, and on af96df9 in about 24 minutes beside the ECO level's release run. The commits after 4bc22e7 change `flow/route_split.tcl` back to its content at 969b9d9, `flow/eco_route_setup.tcl`, which CI does not run, and documents.

What is left
------------

- The ECO level's clock slew at TT is met with 0.4 ps to spare.
- The clock tree still balances on the placement estimate. The long-wire stage and the routed timing stage's clock buffer swaps answer its slow sinks and far leaves after routing; slow sinks that make up a single cluster keep their driver, and only the ECO level's last stage gives that driver a faster twin.
- The routed timing stage passes a layout on with hold misses that twin swaps cannot mend; only sign-off judges them.
