Closure build
=============

The closure build rebuilds both levels from an empty build folder at one commit, with the fixes of the review of the first signed-off layout ("Design review", last table). This record gives the evidence for each fix, then the build.

Monitor keep-out
----------------

The floorplan check now computes the keep-out from the requirement's figures in die coordinates (x 44.456 to 80.020 um, y 36.680 to 70.025 um, 2 um halo) and no longer reads the flow's settings. Run on the placed database of the previous floorplan (commit 7dc7dcb, `make place` on this machine), it failed where the check of that commit had passed:

.. code-block:: text

   FAIL  monitor keep-out blocked
           no hard placement blockage covers the keep-out and its halo
           no M1 routing blockage covers the keep-out
           no M2 routing blockage covers the keep-out
           no M3 routing blockage covers the keep-out
   FAIL  monitor keep-out and halo free of instances and rows
           instance _060561_ (AND2x2_ASAP7_75t_L) lies in the keep-out or its halo
           ...
           and 536 more

With an M2 wire planted 0.1 to 0.9 um inside the keep-out's west edge, it also failed `monitor keep-out free of M1 to M3 shapes` on that wire. No signal wire exists at placement, so the planted one stands in for the strip's routing. With the keep-out taken from the die (commit c6b5695), the floorplan passed all three checks, with 54,988 M1 to M3 shapes of the grid tested. The starting utilization is 52.20% of the core less the keep-out and its halo (52.01% before), and 49.17% of the whole core.

Static IR drop of the two rails
-------------------------------

The grid's own solver (`analyze_power_grid` at SS, ideal sources on the M9 straps, each regfile at 3 mW, default switching activity) was run on the placed database of commit 7dc7dcb, with the grid ripped up and built again from each variant of `flow/fpa/pdn.tcl`. These are our own runs for finding the cause, not sign-off's figures, which come from extraction and the workload's activity.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - VDD mean
     - VSS mean
   * - as built: M7, M8 and M9 in VSS-VDD pairs at 10.8 um
     - 2.15%
     - 2.92%
     - 1.16 mV
     - 1.45 mV
   * - the same with the order of the M7 to M9 pairs turned round
     - 3.00%
     - 2.03%
     - 1.42 mV
     - 1.17 mV
   * - M7 moved by 0.23 um and spread to 5.2 um inside each pair
     - 2.49%
     - 2.80%
     - 1.14 mV
     - 1.47 mV
   * - M8 and M9 moved to centre their pairs on the east regfiles
     - 2.25%
     - 2.84%
     - 1.27 mV
     - 1.38 mV
   * - M7 alternating every 2.7 um (adopted)
     - 1.65%
     - 1.74%
     - 0.70 mV
     - 0.88 mV
   * - the same with M8 and M9 at 5.4 um
     - 1.62%
     - 1.67%
     - 0.59 mV
     - 0.72 mV

The worst points of both rails were the wait-queue regfile on the east edge, then the retry bank beside it and the drain log on the north edge, all flush with the core's edge. The two nets have the same straps, vias and lengths to within 1%, so the difference lies in where the straps stand. In every pair of M7 to M9 the VSS strap lies west or south of its VDD partner, so the last strap at the north and east edges is VDD, and turning the order round turned the two rails round. The ratio of VSS to VDD drop was 1.1 over the south and west of the block and 1.5 to 2.4 over the north band and the east column. With M7 alternating every 2.7 um the worst points differ by 5%, though the mean drop of VSS is still 25% higher. M8 and M9 stay at 10.8 um, since the finer pitch gained only 0.07 points.

Parasitics of the ECO's changed nets
------------------------------------

The ECO read the capacitance stage's extraction and then replaced cells, and the nets of every new or moved cell lost their parasitics. On the placed database of commit 7dc7dcb, with a global-route estimate standing in for the extraction, the same sequence left 1,541 drivers unannotated and 5,462 partly annotated, and read setup at -8.3 ps. With the changed nets' own global-route estimate merged in (`scripts/merge_spef.py`), every driver but the 27 port and constant nets was annotated and setup read -47.6 ps, so the old sequence was 39 ps optimistic. The routed ECO of the fourth release build had read 52 ps better before its route than after it. Repair on the merged parasitics then ran without error, and a second reading of the merged files gave the same slack. The ECO stage now does this on its own database. It has not yet run on a routed layout.

First closure build
-------------------

A clean clone of commit c6b5695 ran `make signoff RECORD=--record` on this machine, with eight threads for the flow and fourteen for detailed routing. It was brought to commit 63fb100 during detailed routing. The changes between the two touch only the ECO's stages, so no stage of `fpa` ran twice or from other content. The build was stopped once `fpa` was filled and streamed, because the bench run for the stamp compare's sign bit had then found a fault in the RTL (see "Verification plan"), so every layout of this build is superseded. It is kept here for its route times and the checks that ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 40 + 9 s
     -
   * - global placement, placement
     - 301 + 65 s
     - 61,419 instances, setup +31.0 ps at SS
   * - scan, clock trees
     - 54 + 309 s
     - setup +1.3 ps, hold +4.9 ps at SS and +3.6 ps at FF
   * - global routing and three rounds of repair
     - 662 s
     - no overflow, 603,895 um; setup -705.4 ps before repair and +11.2 ps after, hold +8.9 and +5.0 ps; 67,959 instances, 2.41% SLVT
   * - the router's first pass
     - 737 s (11 min 37 s of routing)
     - 18,895 violations, 479,389 um, 773,322 vias; extracted setup +2.1 ps, hold +0.9 ps at SS and -9.6 ps at FF
   * - timing stage
     - 155 s
     - 110 cells changed, 215 nets left without wires; estimate +15.8 ps setup, +8.5 and +5.0 ps hold
   * - second full pass and repair passes
     - 3,066 s
     - 16,519 violations after the full pass (19 min), then 4,194, 141, 2, 10 and 0
   * - routed timing stage, fill and streaming
     - 59 + 44 + 126 s
     - 15 cells on slower twins; setup +11.4 ps at SS, hold +7.1 ps at SS and -3.1 ps at FF
   * - `fpa` in all
     - 5,629 s
     -

Detailed routing took 66 minutes in all, against 4 h 13 min for the third release run on fourteen threads. Most of that gain is the machine, whose synthesis also took 40 s against 179 s. The first pass left as many violations as the earlier runs at the same layer adjustments (18,895 against 18,526), mostly eolKeepOut (5,175) and recheck (3,116) on M2, recheck (2,399) and metal spacing (909) on M3. So the free site right of every cell did not reduce them, and their cause lies inside the cells' pin access rather than between neighbours. The full pass that now follows the timing stage keeps the worker boundaries of the first pass and removed only 13% of the violations, where the router's own second pass, with its boundaries moved, had removed 85%. The repair passes then cleared 16,519 violations in 40 minutes.

The one hold miss at FF (-3.1 ps) ran from `u_req.line_r0[40]_reg` through an RVT inverter to the address replica `req_r1_line_rep[140]_reg`, whose clock arrives 51 ps after the launching register's. The timing stage had left it at +5.0 ps, and the later passes lengthened its wire. The inverter has no slower twin, so the routed timing stage could not mend it. The timing stage now mends hold to 15 ps.

Checks on this layout, all outside `make signoff`, which was stopped before them:

- The floorplan check passed every item on the routed block: keep-out with 1,844,297 M1 to M3 shapes tested, 67,897 instances (+0.6% from the plan), 2.40% SLVT. With an M2 wire planted in the keep-out's west strip it failed on that wire.
- `signoff run signoff/fpa.toml --only power,ir`: 91.64 mW at TT, IR drop 1.34% on VDD and 1.47% on VSS, both worst at the drain log on the north edge (1.96% and 2.40% in the third release run).
- The views and their read-back checks, run by hand from a copy of the routed files: every check passed but the models' latest clock-to-output at SS, which read up to 12.2 ps later than flat timing at the `dir_` outputs (5.5 ps at FF). Setup and hold at the inputs agreed exactly.

Hold after routing
~~~~~~~~~~~~~~~~~~

Two changes were tried against that miss. Mending hold to 15 ps in the timing stage after the first pass took 2,990 delay cells in the second closure build (5,932 nets left without wires), which would have put the routed block about 6% over the size plan, so that build was stopped in its repair passes and the stage went back to 5 ps. The routed timing stage instead may now give the launching register its slower twin. Run again on the first build's routed block, it first found no register at all: it looked cells up by name, and the database spells bus bits with escaped brackets, so every register with a bus bit in its name had been skipped, in earlier builds too. With cells mapped from the timer instead, it swapped 25 cells and took hold at FF from -3.1 to +3.7 ps, with setup at SS still +11.4 ps.

Second closure build
--------------------

A clean clone of commit 8403545 (the RTL changed for `test=stamp_wrap`) ran `make signoff RECORD=--record` from an empty build folder. It was brought forward during the run to the commits that followed, each of which changed only stages that had not yet run, so every stage ran from the content of the last commit (the stamps show which inputs each stage read). The timing stage after the first pass ran twice: first with hold mended to 15 ps (2,990 delay cells, stopped), then at 5 ps from commit dd0bf75.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 47 + 11 s
     - starting utilization 52.95% of the core less the keep-out, 49.87% of the core
   * - global placement, placement
     - 359 + 76 s
     - 62,563 instances (+1.7% from the plan), setup +32.4 ps at SS
   * - scan, clock trees
     - 67 + 298 s
     - setup +1.6 ps at SS
   * - global routing and three rounds of repair
     - 578 s
     - no overflow, 606,861 um; setup -108.0 ps before repair and +7.4 ps after, hold +7.1 ps at SS and +5.0 ps at FF; 68,582 instances, 2.01% SLVT
   * - the router's first pass
     - 666 s
     - 19,165 violations (eolKeepOut 5,463 and recheck 3,268 on M2, recheck 2,411 on M3); extracted setup -8.2 ps, hold -3.2 ps at SS and -3.0 ps at FF
   * - timing stage
     - 144 s
     - 83 cells changed (66 delay cells, 4 clock buffers), 166 nets left without wires; estimate +11.3 ps setup, +14.7 and +5.0 ps hold
   * - second full pass and repair passes
     - 2,457 s
     - 16,396 violations after the full pass, then 3,927, 115, 1 and 0
   * - routed timing stage
     - 66 + 52 s
     - extraction read setup +3.0 ps, hold +14.5 and +3.2 ps; 28 slower and 4 faster twins then gave +11.8 ps, +14.5 and +5.0 ps
   * - fill and streaming
     - 124 s
     - 68,661 instances (+1.7% from the routed plan), 2.02% SLVT
   * - `fpa` in all
     - 4,945 s
     -

Detailed routing took 54 minutes, and `fpa` from an empty build folder to GDS 82 minutes, both on this machine.

Views, checks and sign-off of fpa, and the ECO so far (times with the ECO's route and CI beside them):

- `make views`: 181 s, all 18 read-back checks passed. The models' latest clock-to-output read up to 12.4 ps later than flat timing at SS, 7.8 ps at TT and 5.7 ps at FF. Setup and hold at the inputs agreed exactly.
- Scan shift through all nine chains (134 s), the floorplan check of the routed block (12 passed and the listed starting utilization open; 1,872,864 M1 to M3 shapes tested, 68,661 instances, 2.02% SLVT) and the reset check passed.
- The whole `signoff run signoff/fpa.toml -j 6 --record` (2,268 s) passed 26 checks: slack (setup +11.8 ps at SS in both modes, hold +14.5 ps at SS and +5.0 ps at FF), IR (1.34% on VDD, 1.47% on VSS), power (91.75 mW), DRC, LVS, equiv, rtl, crossings, clocks, electrical, coverage and mutants among them. `gatesim` failed: `test=stamp_wrap` gave no verdict within 20 minutes on the final netlist from any of its four starts, on a machine that was also routing the ECO on fourteen threads and running CI. On the synthesized netlist with the machine quieter, one start took 256 to 265 s. `patience = 2` now doubles the limit, and the whole run was started again.
- The ECO first crashed in the timer when it swapped a banned SLVT buffer to its LVT twin in place (the updated kit has no Liberty cell for the banned master), and then merged an estimate of only the 1,237 new nets, because the estimating session's global route left nets with wires alone. Both are mended (commits 9c8e0f7 and d3f3d3d). Run again, it replaced all 1,238 banned instances, read setup at SS of -76.8 ps on the merged parasitics (the capacitance update alone had taken the frozen layout from +11.8 to -11.7 ps), repaired it to +15.4 ps with 0.72% of the other instances changed, and left 6,940 nets to route again. Its incremental pass left 10,138 violations and its first repair pass 2,978. The second repair pass had run for over 50 minutes when the session landed, so the ECO's route, views, check and sign-off are still to come.

Time of `make signoff` from an empty build folder on this machine: `fpa` to GDS took 82 minutes, its views and checks 6 minutes and its whole sign-off 38 minutes beside the ECO. The ECO's stage before its route took about 12 minutes, and its route is the open term. The build resumes stage by stage from its content stamps.

The second whole `signoff run signoff/fpa.toml -j 6 --record`, with `patience = 2`, ended SIGNOFF PASS with 27 checks passed in 3,186 s, `gatesim` included: setup +11.8 ps at SS in `func` (+185.7 ps in `shift`), hold +14.5, +9.8 and +5.0 ps at SS, TT and FF in both modes, clock slew 58.8 ps at TT against 60 ps, port skew 45.7 ps at SS against 55.6 ps, IR 1.34% and 1.47%, 91.75 mW. Its figures are the `fpa` rows of `runs/signoff.csv`.
