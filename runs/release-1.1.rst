Release 1.1 build
=================

The release 1.1 build was made for release 1.1 ("Area recovery for release 1.1"). Every figure of release 1.1 in the README and the hand-off note comes from it.

A clean clone of commit a681615 ran `make finish` from an empty build folder on this machine, with eight threads for the flow and fourteen for detailed routing, and was stopped in fill. The same clone was then brought to commit 04451e9, and `make signoff RECORD=--record` resumed the build in the same folder from fill. No file that a stage reads changed between a681615 and 04451e9: the later commits changed the views' scripts, the floorplan check's bound and documents. The Makefile was brought to commit b7f3090 while the ECO's route ran, so that each level's sign-off run starts beside its views and our checks; that changed no stage.

Every stage ran once, from the content of the commit named for it. The stage times below are each stage's own log. From fill on, the build shared the machine with a sign-off run, and the ECO's detailed route took 2.3 times as long as in release 1.0's build ("Release build").

fpa
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Release 1.0
     - Release 1.1
   * - synthesis, floorplan
     - 136 + 34 s
     - 62,490 cells, 8,673.2 um2; starting utilization 52.95% of the core less the keep-out
     - 61,362 cells, 8,052.0 um2; 49.98%
   * - global placement, placement
     - 1,079 + 245 s
     - 62,563 cells, 8,761.8 um2, setup +32.4 ps
     - 61,762 cells, 8,169.7 um2, setup +31.9 ps
   * - scan
     - 207 s
     - 62,566 cells, 8,762.4 um2
     - 61,765 cells, 8,170.3 um2
   * - clock tree and its repair
     - 909 s
     - 67,972 cells, 9,516.7 um2, setup +1.6 ps, hold -37.1 and -29.6 ps
     - 65,357 cells, 8,739.4 um2, setup -8.5 ps, hold +6.3 and -4.8 ps
   * - global routing and three rounds of repair
     - 2,382 s
     - 68,582 cells, 9,582.5 um2, no overflow, setup +7.4 ps, hold +7.1 and +5.0 ps, 2.01% SLVT
     - 66,389 cells, 8,852.5 um2, no overflow, setup -15.5 ps, hold +8.6 and +5.0 ps, 3.13% SLVT
   * - the router's full passes
     - 2,238 s
     - 19,165 violations; extracted setup -8.2 ps, hold -3.2 and -3.0 ps
     - 22,524 violations; extracted setup -25.1 ps, hold +15.9 and -3.5 ps
   * - timing stage
     - 533 s
     - 83 cells changed
     - 66 cells changed, and 3 clock buffers for 7 register clock pins over 60 ps at SS
   * - second full pass and repair passes
     - 7,330 s
     - 16,396 violations, then 3,927, 115, 1 and 0
     - 19,562 violations, then 4,947, 157, 2 and 0
   * - extraction, routed timing stage
     - 267 + 188 s
     - setup +3.0 ps, hold +14.5 and +3.2 ps, then +11.8, +14.5 and +5.0 ps
     - setup +6.2 ps, hold +17.7 and +4.9 ps, then +11.1, +17.7 and +5.2 ps (6 swaps)
   * - fill and streaming
     - 422 s
     - 68,661 instances, 9,590.4 um2, 2.02% SLVT
     - 66,433 instances, 8,857.4 um2, 3.15% SLVT
   * - `fpa` in all
     - 15,967 s
     - 8,212 s
     - 4 h 26 min from an empty build folder to GDS, 2 h 39 min of it in the router's passes

Setup is at SS, hold at SS and FF, each by the flow's own figures at that stage. The stages up to the repair stage of detailed routing shared the machine with trials and a CI run, so their times are no measure of the stages alone; release 1.0's repair stage took 4,319 s.

Views and our checks of `fpa`, from `build/signoff_steps/summary.txt` of `make signoff RECORD=--record`:

- `make views` (2,090 s): all 19 read-back checks passed, the scan DEF's among them (9 chains, 9,438 flops, each flop in its place against the chains traced in the views' netlist). Setup and hold at the inputs agreed with flat timing within 0.01 ps at every corner. The latest clock-to-output read up to 11.5 ps late at SS, 7.5 ps at TT and 5.3 ps at FF, for the cause in "Integration notes", section "Checks of the views". The early arcs lay 0.1 to 0.6 ps ahead of flat timing at every corner and never behind it, and 21.6 to 57.4 ps ahead of the late arcs at SS (13.7 to 33.8 ps at TT, 9.7 to 22.8 ps at FF) at all 125 timed outputs. The views took 35 minutes, against 5 in release 1.0, because the session reads the SPEF again before each load of the early arcs' index.
- Scan shift (727 s): all nine chains shift, 9,438 scan flops. The self-test caught the broken chain.
- The floorplan check of the routed block (180 s): 13 of 13 passed, the starting utilization among them (49.98% of the core less the keep-out, against the bound of 52.00%). 1,885,660 M1 to M3 shapes were tested in the keep-out. 66,433 instances (-1.6% from the routed plan of 67,500), 2,091 SLVT (3.15%). Chains of 1,171 or 1,172 flops, and 67 in `reg_clk`.
- The reset check (66 s) passed, and its self-test caught the floating `dir_ready`.

fpa_eco
-------

The kit update and the ECO ran in the same build folder from the routed `fpa` above, at commit 04451e9. The ECO's own scripts are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Release 1.0
     - Release 1.1
   * - kit update and its check
     - 70 s
     - passed
     - passed
   * - netlist, capacitance alone
     - 35 + 381 s
     - on the frozen layout with the updated rules: setup at SS +11.8 to -11.7 ps, hold at FF +5.0 to +3.3 ps
     - setup at SS +11.1 to -15.2 ps, at FF +273.9 to +267.2 ps; hold at SS +17.7 to +15.0 ps, at FF +5.2 to +4.6 ps
   * - replacements, repair, incremental global route
     - 629 s
     - 1,238 banned instances replaced; 60 cells added, 431 resized; setup -76.8 ps after the replacements, +15.4 ps after repair
     - 1,559 banned instances replaced by 3,117 cells; 7 cells added, 679 resized, none removed (1.03% of 66,443); 8,410 nets to route again; setup at SS -64.2 ps after the replacements on the merged estimate, +18.4 ps after repair; hold +15.0 and +5.1 ps; 67,998 instances, 8,907.9 um2, 3.76% SLVT
   * - detailed route, a new session from the guides
     - 9,695 s
     - 14,631 violations after the full pass, then 4,081, 91, 5, 5 and 0 (4,215 s)
     - 59,751 signal nets lose their wires; 16,809 violations after the full pass (43 min), then 5,355, 152, 2, 2 and 0 (67, 40, 5, 0.4 and 4.9 min); peak memory 27.6 GB
   * - read-back, extraction
     - 45 + 253 s
     - setup -25.8 ps, hold +14.5 and +2.1 ps
     - setup +10.5 ps, hold +14.4 and +5.3 ps
   * - routed timing stage
     - 176 s
     - 108 swaps: setup +9.6 ps, hold +14.5 and +5.0 ps
     - no endpoint under its margin, no swap: setup +10.5 ps, hold +14.4 and +5.3 ps
   * - fill and streaming
     - 491 s
     - 69,958 instances, 2.42% SLVT
     - 67,998 instances, 8,907.9 um2, 3.76% SLVT
   * - `fpa_eco` in all
     - 11,674 s
     - 5,000 s
     - 3 h 15 min from the routed `fpa` to the ECO's GDS, 2 h 42 min of it in detailed routing

The ECO's detailed route ran beside `fpa`'s views, checks and recorded sign-off run, and took 2.3 times as long as in release 1.0 for about 15% more violations after its full pass. The gate simulation of the sign-off runs also ran slower than in release 1.0 (below), so the machine was slower in this session than in release 1.0's.

Views and our checks of `fpa_eco`, from the same summary:

- `make eco-views` (2,075 s): all 19 read-back checks passed, the scan DEF's among them (the ECO's chains equal `fpa`'s, flop by flop). Setup and hold at the inputs agreed with flat timing within 0.01 ps. The latest clock-to-output read up to 11.5 ps late at SS, 7.5 ps at TT and 5.3 ps at FF. The early arcs lay 0.1 to 0.6 ps ahead of flat timing and never behind it, and 21.4 to 57.9 ps ahead of the late arcs at SS (13.7 to 34.1 ps at TT, 9.7 to 23.0 ps at FF).
- Our ECO check (170 s): 6 of 6 passed. 1,559 banned instances in the frozen layout (65 banned masters) and none in the ECO's, each replaced (by 3,117 cells); 7 cells added, none removed and 679 resized, 686 of 66,443 instances (1.03%, against 3%), which counts the routed timing stage's swaps (none); macros and the grid below M8 unchanged (62,635 shapes and vias); the capacitance update alone moved the worst setup slack at SS by -26.3 ps (+11.1 to -15.2 ps). The self-test caught each of its six planted faults.
- The scan shift simulation of the routed ECO level in the updated kit's cells (304 s): all nine chains shift, 9,438 scan flops.
- The floorplan check of the routed ECO level (112 s): 13 of 13 passed. 1,904,841 M1 to M3 shapes were tested in the keep-out. 67,998 instances (+0.7% from the routed plan), 2,559 SLVT (3.76%).

The banned count rose from 1,238 to 1,559 because the fractional-drive cells change what the mapper picks around them: the synthesized netlist holds 1,558 banned instances against 1,237, and the frozen layout 1,559 against 1,238. The ECO's change share beyond the replacements rose from 0.87% to 1.03%, all of it from its own repair after the replacements (679 resized against 431), since the routed timing stage swapped nothing.

Sign-off
--------

`signoff run signoff/fpa.toml -j 6 --record` (13,181 s, beside the ECO's route, views and sign-off) ended SIGNOFF FAIL, with 27 checks passed and `electrical` failed; `frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` were not applicable. It wrote its 14 figures to `runs/signoff.csv` in the build's checkout. They are not committed, since the layout that they describe is not signed off.

`electrical` failed on 13 pins over Liberty's 320 ps slew limit at FF, in both modes, the worst `_102283_/A1` at 334.0 ps. All 13 are loads of `net9001`, which `place9002`, a `BUFx24` from placement's repair, drives to 53 loads over about 28 by 29 um. Read by hand in OpenSTA on the routed database and its SPEF, the driver's own slew is 13 to 15 ps at FF and 23 to 28 ps at SS, and the worst load's 334 ps at FF and 306 ps at SS: the slew is the wire's. The loads' pin capacitance is larger at FF (37.1 to 50.9 fF on the net, against 30.5 to 42.1 fF at SS, beside 31.6 fF of wire), which puts FF over. On the extraction of the router's full passes the same loads read up to 327 ps. There, in a copy of the timing stage's session, `repair_design -slew_margin 10` found 41 slew violations, resized 13 cells and inserted 26 buffers on 40 nets, and left `net9001` at 327 ps: it does not split a net whose driver is fast and whose far loads are slow. No later stage looks at slew.

Every other figure of the run, against release 1.0's recorded run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 build
   * - setup, `func`, at SS, TT and FF
     - +11.8, +196.6 and +277.8 ps
     - +11.1, +198.5 and +284.2 ps
   * - setup, `shift`, at SS, TT and FF
     - +185.7, +474.3 and +639.0 ps
     - +130.8, +420.4 and +594.0 ps
   * - hold, both modes, at SS, TT and FF
     - +14.5, +9.8 and +5.0 ps
     - +17.7, +11.6 and +5.3 ps
   * - clock slew at TT, port skew at SS
     - 58.8 ps (limit 60 ps), 45.7 ps (limit 55.6 ps)
     - 46.0 ps, 52.6 ps
   * - clock arrival at the 319 port registers of `core_clk` (mean)
     - 352.6 ps at SS, 256.7 ps at TT, 202.6 ps at FF
     - 344.1 ps at SS, 252.2 ps at TT, 200.9 ps at FF
   * - static IR drop
     - 1.34% on VDD, 1.47% on VSS
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 91.75 mW
     - 90.99 mW
   * - cell area, instances
     - 9,590.4 um2, 68,661
     - 8,857.4 um2, 66,433
   * - wire length
     - 493,433 um
     - 496,900 um
   * - synthesized cells (sign-off's count)
     - 62,313
     - 61,185

The gate simulation passed every run on both netlists. `test=stamp_wrap` on the final netlist ran at 1.14 us a second (8,924 s for one start) against 1.62 us a second in release 1.0, within the 160 minutes a start that patience 8 allows; the last start ended about 12 minutes before its time-out (8,881 s against 9,600 s).

The worst setup path at SS, +11.1 ps, runs again from `u_age.b_core[0]_reg` to a head-age clock gate's enable, now head 20's (`u_age.g_head[20].u_gate.u_icg/ENA`). The gate's clock arrives 76 ps before the launching flop's (261.2 against 337.6 ps), against 127 ps in release 1.0, and the data path takes 966 ps, through a `BUFx24` that drives 103 loads and the head-age compare. The worst hold path at FF, +5.3 ps, runs from `u_persist.lookup_queue_r[29]_reg` to `u_persist.request_queue_r[29]_reg`. Port skew at SS is 52.6 ps against its bar of 55.6 ps, with `u_retry.c0_valid_reg` the latest port register.

`signoff run signoff/fpa_eco.toml -j 6 --record` started beside the ECO's views and checks. Its `electrical` failed at once, on 24 pins at SS (the worst `_064358_/B` at 339.5 ps), 7 at TT and 8 at FF, in both modes: the loads of `place10836` (`BUFx5`, SLVT, 16 loads), `place10873` (`BUFx3`, SLVT, 10 loads) and `place10875` (`BUFx6f`, LVT, 9 loads). In `fpa` the worst of them stood at 315.2 ps at SS, under the limit, so the updated kit's capacitance took them over. Every other check that had ended by then passed, `slack` among them (setup +10.5 ps at SS; hold +14.4, +12.4 and +5.5 ps at SS, TT and FF). The run was stopped in its gate simulation, since it could not pass and could not end before the session's end, and it wrote no figures.

Before and after
----------------

Against release 1.0's release build, on the figures that release 1.1 must hold. "Not signed off" marks what the failed sign-off leaves unproven.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 build
   * - starting utilization (floorplan check)
     - 52.95% of the core less the keep-out
     - 49.98% (bound 52.00%)
   * - synthesized cell area, instances
     - 8,673.2 um2, 62,490
     - 8,052.0 um2, 61,362
   * - placed cell area, instances
     - 8,761.8 um2, 62,563
     - 8,169.7 um2, 61,762
   * - routed cell area, instances: `fpa`
     - 9,590.4 um2, 68,661
     - 8,857.4 um2, 66,433
   * - routed cell area, instances: `fpa_eco`
     - 9,638.8 um2, 69,958
     - 8,907.9 um2, 67,998
   * - power at TT on `test=workload`: `fpa`, `fpa_eco`
     - 91.75 mW, 92.00 mW
     - 90.99 mW; `fpa_eco` not measured
   * - setup at SS, `func`: `fpa`, `fpa_eco`
     - +11.8 ps, +9.6 ps
     - +11.1 ps, +10.5 ps
   * - hold at SS, TT and FF: `fpa`
     - +14.5, +9.8 and +5.0 ps
     - +17.7, +11.6 and +5.3 ps
   * - hold at SS, TT and FF: `fpa_eco`
     - +14.5, +11.0 and +5.0 ps
     - +14.4, +12.4 and +5.5 ps
   * - clock slew at TT: `fpa`, `fpa_eco`
     - 58.8 ps, 58.9 ps
     - 46.0 ps; `fpa_eco` passed, its figure not written
   * - static IR drop: `fpa`
     - 1.34% on VDD, 1.47% on VSS
     - 1.34%, 1.47%
   * - SLVT share: `fpa`, `fpa_eco`
     - 2.02%, 2.42%
     - 3.15%, 3.76%
   * - banned instances before and after the ECO
     - 1,238 and 0
     - 1,559 and 0
   * - ECO changes beyond the replacements
     - 0.87%
     - 1.03%
   * - capacitance update alone, worst setup at SS
     - +11.8 to -11.7 ps
     - +11.1 to -15.2 ps (-26.3 ps)
   * - `signoff` electrical
     - passed on both levels
     - failed on both levels: not signed off

The setup figures of `fpa_eco`, and its hold, are `signoff`'s own from the stopped run's timing check. The routed area of `fpa_eco` in release 1.0 is `cell_area_um2` of its recorded run.

What is left
------------

Release 1.1 is not made. Both layouts fail `signoff` electrical on a few pins each, for the reason above, and nothing else failed in the runs that ended.

Commit 65d22cd adds the fix to the flow. The timing stage after the router's full passes reads every input pin's slew at SS and FF on the draft route's extraction, after its own `repair_design`, and moves the loads over 272 ps (15% under the limit) of each net behind a `BUFx6f` placed halfway from the driver to their centre; the router's repair passes then route them with the stage's other changes. The ECO stage does the same on its merged estimate. The routed timing stage lists every load still over 320 ps in `reports/5_route_eco.load_slew`, for sign-off to judge. In a copy of a session on the routed `fpa` of this build, the reading took 81 s and found 143 loads on 25 nets over 272 ps, the worst `_102283_/A1` at 334.0 ps: `net9001` (28 loads) and the three nets that failed on `fpa_eco` (`net10835`, `net10872` and `net10874`) among them. Whether the split nets route under the limit is for the rebuild to show.

The timing stage then ran again at commit 65d22cd in the same build folder (`make build/flow/fpa/5_route_timed.odb`, 579 s), from the unchanged draft route. Its `repair_design` repaired the same 40 nets as before, the clock slew step added the same 3 buffers, and the load slew step found 161 loads on 33 nets over 272 ps, the worst `_108368_/B` at 366.1 ps, and added 33 buffers, `net9001` (23 loads) and the three nets of `fpa_eco` among them. The stage changed 99 cells against 66 and left 203 nets without wires; its estimate reads setup +11.0 ps at SS (against +10.7 ps) and hold +16.1 and +5.2 ps at SS and FF, with 66,466 instances and 8,862.2 um2. The build folder keeps that database, so the rebuild resumes at the repair stage of detailed routing.

Both levels are then rebuilt from the timing stage, recorded, and released. The repair stage of detailed routing took 2 h here and the ECO's route 2 h 42 min, so that rebuild, with both levels' sign-off and release runs, takes longer than one session.

Port skew at SS, 52.6 ps against 55.6 ps, has less margin than in release 1.0 (45.7 ps) and is the next figure to watch.
