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
