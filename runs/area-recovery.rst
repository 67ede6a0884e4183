Area recovery for release 1.1
=============================

Release 1.0 starts its floorplan at 52.95% of the core less the keep-out, against the specification's 52%. At 52.00% the cells must come to 8,475 um2 or less, 198 um2 under the 8,673.2 um2 of release 1.0. We rebuilt release 1.0 (commit 50264ff) from an empty build folder through global routing, read where its area goes stage by stage, and tried each change that the figures pointed at on a copy of the flow with a build folder of its own. Every trial ran at the flow's eight threads.

Where the area goes
-------------------

The rebuild matched release 1.0 at every stage: 8,673.2 um2 at the floorplan, 8,761.8 um2 placed and 9,582.5 um2 (68,582 instances) after global routing's repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Area added
     - Where it goes
   * - synthesis
     - 62,490 at the floorplan
     - 8,673.2 um2
     - 9,438 scan flops (3,440 um2), 9,186 `INVx1` (402 um2, 7,300 of them on a flop's `QN`), 4,035 `BUFx2` and 319 `BUFx3` from the mapper's buffering (322 um2)
   * - placement
     - 73
     - 89 um2
     - global placement's repair takes out the mapper's buffers and puts 4,136 of its own (396 um2)
   * - clock tree
     - 2,197
     - 426 um2
     - 1,478 clock buffers (336 um2), 678 dummy loads that balance the tree (80 um2), 41 delay buffers
   * - its repair
     - 3,209
     - 328 um2
     - 3,160 `HB4xp67` hold cells (323 um2), 49 setup buffers and 380 resized cells
   * - global routing's repair
     - 610
     - 66 um2
     - setup and hold repair after the tree

Of the 3,160 hold cells, 1,780 stand on scan inputs, and 1,766 of those on a link from a flop behind one clock gate to a flop behind another. A link within one gated tree needed one in only 10 of 4,243 cases. The chains were ordered by placement alone, so 5,164 of their 9,438 links crossed between gated trees.

The 64 head-age gates each drive 21 flops through three buffers of their own, and the tree builder also gives each such gate seven dummy loads.

Synthesis trials
----------------

The platform's don't-use list bans every fractional-drive (`xp`) cell, for pin access. The mapper runs the delay script with buffering and sizing. We tried both, from the same RTL.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at the floorplan
     - Cell area
     - Starting utilization
   * - release 1.0
     - 62,490
     - 8,673.2 um2
     - 52.95%
   * - six `xp` families (`NAND2xp5`, `NOR2xp33`, `AOI21xp5`, `OAI21xp5`, `XOR2xp5`, `XNOR2xp5`)
     - 68,546
     - 7,869.4 um2
     - 49.10%
   * - the same without the mapper's buffering and upsizing
     - 64,548
     - 7,512.2 um2
     - 47.39%
   * - no buffering or upsizing, no `xp`
     - 58,052
     - 8,321.5 um2
     - 51.26%
   * - no buffering or upsizing, `XOR2xp5` and `XNOR2xp5`
     - 58,156
     - 8,184.9 um2
     - 50.61%
   * - no buffering or upsizing, five families (not `NOR2xp33`)
     - 62,749
     - 7,585.0 um2
     - 47.74%
   * - `XOR2xp5` and `XNOR2xp5`
     - 62,646
     - 8,540.8 um2
     - 52.31%
   * - `XOR2xp5`, `XNOR2xp5`, `AOI21xp5` and `OAI21xp5`
     - 61,362
     - 8,052.0 um2
     - 49.98%
   * - the same and `NAND2xp5`
     - 66,941
     - 7,977.9 um2
     - 49.62%

With `NAND2xp5` or `NOR2xp33` the mapper splits complex gates (`AO22`, `AO21`, `OA21`) into more, smaller cells, so the count grows by 4,000 to 6,000. Without its buffering, placement puts the area back:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global placement
     - Setup before repair
     - Placed
     - Setup after repair
   * - release 1.0
     - 62,552 cells, 8,760.2 um2
     - -35.1 ps
     - 62,563 cells, 8,761.8 um2
     - +32.4 ps
   * - six families, no buffering
     - 72,383 cells, 8,253.4 um2
     - -215.4 ps
     - stopped
     -
   * - no buffering, no `xp`
     - 63,403 cells, 8,845.4 um2
     - -57.0 ps
     - 63,416 cells, 8,846.8 um2
     - +32.3 ps
   * - no buffering, five families
     - 69,390 cells, 8,229.2 um2
     - -121.3 ps
     - 69,399 cells, 8,231.5 um2
     - +30.6 ps
   * - four families (`XOR2`, `XNOR2`, `AOI21`, `OAI21`)
     - 61,752 cells, 8,168.4 um2
     - -20.4 ps
     - 61,762 cells, 8,169.7 um2
     - +31.9 ps

Dropping the mapper's buffering alone moved 524 um2 from synthesis to placement and left the placed block 85 um2 larger. The five-family trial placed 69,399 cells, 12.8% over the corrected size plan, which the floorplan check fails. The four-family trial is smaller at every stage, has fewer cells than release 1.0 and better setup before repair, so synthesis now keeps those four `xp` families and the mapper's script is unchanged.

Clock tree trials
-----------------

Each trial ran the clock tree stage on a copy of a scan database.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree
     - After its repair
     - Setup at SS
     - Hold at SS and FF
   * - release 1.0
     - 64,763 cells, 9,188.3 um2
     - 67,972 cells, 9,516.7 um2
     - +1.6 ps
     - -37.1 and -29.6 ps
   * - release 1.0, chains kept within each gated tree
     - 64,768 cells, 9,188.9 um2
     - 66,345 cells, 9,350.6 um2
     - -21.0 ps
     - -11.4 and -17.7 ps
   * - four families
     - 63,957 cells, 8,596.0 um2
     - 66,924 cells, 8,899.2 um2
     - -13.6 ps
     - +3.7 and -4.3 ps
   * - four families, no dummy loads
     - 63,286 cells, 8,516.6 um2
     - 66,331 cells, 8,827.8 um2
     - -15.4 ps
     - -42.8 and -26.1 ps

Keeping each gated tree's flops together in its chain took the hold endpoints from 2,886 to 1,245 and the stage's cells down by 1,627 (166 um2). Its scan wire doubled (19.8 to 40.3 mm over 9,438 links), which is 3% of the block's signal wire. Setup after the stage's repair is left to global routing's three rounds of repair, which took release 1.0 from -108.0 ps to +7.4 ps. Without dummy loads the tree saved 80 um2, but the skew left hold at -42.8 ps at SS, so the dummy loads stay.

The clock tree stage's worst setup path in the four-family trial ends at a head-age gate's enable, as in release 1.0::

    397.9  clock network delay (propagated)      u_age.b_core[0]_reg/CLK
    284.9  clock network delay (propagated)      u_age.g_head[46].u_gate.u_icg/CLK
    -79.5  slack (VIOLATED)

The gate's clock comes 113 ps before the launching flop's because the tree builder hangs each gate ahead by the delay of the gate and the two buffer levels under it, so that its 21 flops are clocked with every other register. A later gate clock would make those flops late by the same amount, and the head stamps behind them are themselves the endpoints of the next worst paths (`u_age.g_head[46].stamp[14]_reg` at -13.6 ps after the stage's repair). After placement the same gates are not among the 20 worst paths, and after the stage's repair none of the head gates is.

Global routing of the four-family trial
---------------------------------------

With release 1.0's scan order, global routing found no overflow and 593,821 um of wire against 606,861 um. Setup before repair was -144.7 ps at SS against -108.0 ps.
After its three rounds of repair it stood at 67,921 cells and 9,008.2 um2 against 68,582 and 9,582.5 um2, with setup -3.1 ps at SS against +7.4 ps. In the second round setup repair reached +10.0 ps, and the hold cells that followed put 133 delay cells on the `t2` registers of the age tracker, whose setup is the tightest.

Build of release 1.1
--------------------

The four-family synthesis, the scan order by gated tree and the routed timing stage's clock slew limit of 60 ps at SS went into commit a681615. A clean clone of it ran `make finish` from an empty build folder, with eight threads for the flow and fourteen for detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Release 1.0
     - Release 1.1 build
   * - synthesis, floorplan
     - 136 + 34 s
     - 62,490 cells, 8,673.2 um2, 52.95%
     - 61,362 cells, 8,052.0 um2, 49.98%
   * - global placement, placement
     - 1,079 + 245 s
     - 62,563 cells, 8,761.8 um2, setup +32.4 ps
     - 61,762 cells, 8,169.7 um2, setup +31.9 ps
   * - scan
     - 207 s
     - 62,566 cells, 8,762.4 um2, setup +20.7 ps
     - 61,765 cells, 8,170.3 um2, setup -28.6 ps
   * - clock tree and its repair
     - 909 s
     - 67,972 cells, 9,516.7 um2, setup +1.6 ps, hold -37.1 and -29.6 ps
     - 65,357 cells, 8,739.4 um2, setup -8.5 ps, hold +6.3 and -4.8 ps
   * - global routing and three rounds of repair
     - 2,382 s
     - 68,582 cells, 9,582.5 um2, 606,861 um, setup +7.4 ps, hold +7.1 and +5.0 ps, 2.01% SLVT
     - 66,389 cells, 8,852.5 um2, 608,321 um, setup -15.5 ps, hold +8.6 and +5.0 ps, 3.13% SLVT
   * - the router's full passes
     - 2,238 s
     - 19,165 violations, extracted setup -8.2 ps, hold -3.2 and -3.0 ps
     - 22,524 violations, extracted setup -25.1 ps, hold +15.9 and -3.5 ps
   * - timing stage
     - 533 s
     - 83 cells changed, setup +3.0 ps (estimate)
     - 66 cells changed and 3 clock buffers for slew, setup +10.7 ps, hold +16.1 and +5.2 ps (estimate)

Hold is given at SS and FF, setup at SS. Pin access found an access point for every pin, with the fractional-drive cells and the one-site padding. The scan stage's setup of -28.6 ps comes from the longer links between gated trees, which load some functional flop outputs: at global routing the only path under +7.3 ps was `u_persist.slot_state[10][3]_reg` to `net_tx_data[68]_reg` at -15.5 ps, and after the full passes the worst started at `u_persist.head_line[27]_reg`, where an `XNOR2xp5` drove 4.6 fF with a 161 ps slew. The timing stage sized it up with the rest.

The kit update and the ECO's netlist stage ran on the same build folder. The synthesized netlist holds 1,558 instances of banned cells (903 `AOI22x1`, 460 `OAI22x1`, 173 `AOI221x1`, 22 `AOI211x1`), against 1,237 in release 1.0's, so the ECO will replace 321 more. The ECO's 3% bound counts changes beyond those replacements.

The repair stage then ran the router's second full pass, which left 19,562 violations against 16,396 in release 1.0, and its repair passes, which left 4,947, 157, 2 and 0 against 3,927, 115, 1 and 0. The stage took 7,330 s. Two thirds of the full pass's violations were rechecks and end-of-line keep-outs, most of them on M2 to M4. The fractional-drive cells left no violation that the repair passes could not clear.

What is left
------------

On the routed database the flow's own extraction read setup +6.2 ps at SS and hold +17.7 ps at SS and +4.9 ps at FF, against +3.0, +14.5 and +3.2 ps in release 1.0. The routed timing stage then swapped 6 cells to their twins and read +11.1, +17.7 and +5.2 ps, against +11.8, +14.5 and +5.0 ps at release 1.0's sign-off. The build was stopped in fill, so a resumed build starts from that stage. Not yet run on this build: fill, the views with their scan DEF and early arcs, our checks, the ECO with its banned count and change share on the new frozen layout, and both sign-off runs. Three figures need watching there. Setup at sign-off must stay at +10 ps or more, and the flow's own reading is +11.1 ps. The router left a fifth to a quarter more violations after each pass than on release 1.0, and still ended clean. The scan order doubled the scan wire, and those longer links load some functional flop outputs.

The build then resumed from fill in the same folder, and ran the ECO, the views, our checks and both recorded sign-off runs. It is recorded in "Release 1.1 build": every check of ours passed on both levels, setup at sign-off came to +11.1 ps on `fpa`, and `signoff` electrical failed on both levels on a few loads over the slew limit.
