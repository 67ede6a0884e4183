Global routing with the lower layers held back
==============================================

The first pass of detailed routing in the release run of the frozen RTL took 85 minutes on eight threads and left 24,679 violations, and its second pass ran at about a third of that speed. Most violations are on M2 and M3:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5 ...
   EOL                  0      0   1474      0    316      0    134      0      8
   Metal Spacing      217      0    631      0   1548      0    315      0    157
   Recheck             10      0   3254      0   2107      0    625      0    151
   Short                0      1   2406     83    621     13    253     27    103
   eolKeepOut           0      0   7563      0   1076      0    657      0     54

Global routing had used 49.5% of M2 and 41.2% of M3, and almost nothing of M5 to M7, with the same adjustment of 0.25 on every layer. We ran global routing alone on the release run's clock-tree database with four threads, with adjustments of 0.6 on M2, 0.45 on M3, 0.3 on M4 and 0.15 on M5 to M7:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand at 0.25 everywhere
     - Demand with the new adjustments
   * - M2
     - 249,535
     - 145,157
   * - M3
     - 287,537
     - 236,804
   * - M4
     - 155,549
     - 221,160
   * - M5
     - 72,281
     - 135,838
   * - M6
     - 60,009
     - 92,624
   * - M7
     - 2,814
     - 13,321

Neither had overflow. The wire grew by 3% (612,264 um against 595,204 um), and setup before repair was -322.6 ps against -250.5 ps. The M2 demand fell by 42%.

Carried through repair
----------------------

The whole route stage then ran with these adjustments on the same clock-tree database, on eight threads (scripts of commit 3742a22 with the adjustments in `flow/route.tcl`; commit 7ca9b43 carries them). It took 40 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup WNS at SS
     - Setup TNS
     - Hold WNS SS / FF
   * - unrepaired
     - 66,874
     - -322.6 ps
     - -188.3 ns
     - -52.4 / -54.8 ps
   * - round 1
     - 67,979
     - -233.3 ps
     - -115.5 ns
     - -30.2 / -48.5 ps
   * - round 2
     - 68,245
     - -1.6 ps
     - -7.0 ps
     - -12.8 / -26.5 ps
   * - round 3 (hold only)
     - 68,254
     - -1.6 ps
     - -7.0 ps
     - +9.9 / +5.0 ps

Round 1's repair reached +0.1 ps on its own estimates, and the rerouting of its changes gave back 233 ps; round 2, on the routes of round 1, closed that. At the end, 1,327 cells (1.94%) were SLVT, and utilization was 56.90% of the core less the keep-out (53.75% of the whole core), with no overflow. The checks before detailed routing passed.
