make signoff on the fourth release build
========================================

The fourth release build (a clean clone of commit 5053ce4 that took the third release run's databases up to `5_route.odb` with their input stamps) was brought to commit 9454d9c, and `make signoff RECORD=--record` was run on it. Commit 9454d9c runs the routed-hold stage on the ECO level too and changes a comment in `flow/finish.tcl`, so `fpa`'s fill and GDS ran again. No stage before them ran again, because their input stamps were unchanged. The frozen level's checks and the ECO ran side by side, as `make signoff` runs them (`-j2`), the flow on eight threads and `signoff` with six jobs.

fpa
---

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - fill, extraction and GDS (`make finish`)
     - 326 s
     - setup +10.0 ps at SS, hold +12.3 ps at SS and +1.5 ps at FF, as in the fourth build's earlier finish
   * - views, one corner a session
     - 200 s
     - written
   * - scan shift simulation and its broken chain
     - 305 s
     - 9 chains shift 9,438 scan flops; the broken chain fails
   * - floorplan check of the routed block
     - 78 s
     - fails the instance count only (67,482 against about 50,000)
   * - four-state reset simulation
     - 44 s
     - passed
   * - `signoff run signoff/fpa.toml -j 6 --record`
     - 2,212 s
     - SIGNOFF PASS, 27 checks passed

The whole run's figures equal those that the fourth build's earlier run wrote to `runs/signoff.csv` (setup +10.0 ps, hold +1.5 ps, 91.6 mW), so the file did not change. Its slowest checks were mutants (2,198 s from the start), DRC (2,037 s) and `rtl` (2,020 s). `lock` was not applicable in the clone, which has no copy of the locked limits beside it.

fpa_eco
-------

The kit update took 108 s. The ECO stage's replacements, changes and estimate were those of the third run's layout, whose netlist and placement this layout shares. Hold at FF differs from the third run's in the capacitance stage, because of the three delay cells on their slower twins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - frozen layout, installed rules
     - setup +10.0 ps at SS, hold +1.5 ps at FF
   * - frozen layout, updated rules (capacitance alone)
     - setup -17.9 ps at SS, hold +2.3 ps at FF
   * - banned instances replaced
     - 1,514
   * - cells added, removed, resized beyond them
     - 40, 0, 279 (0.47% of 67,492)
   * - nets whose wires were destroyed
     - 7,534
   * - estimate after repair, before routing
     - setup +15.1 ps at SS, hold +5.0 ps at FF

The router's incremental pass for those nets took 83 minutes on eight threads (26.0 GB peak) and left 13,042 violations, three times the frozen level's 4,015 after its own incremental pass, where 139 cells had changed. The first repair pass took 118 minutes (27.1 GB peak) and left 5,452, where the frozen level's left 300 of 4,015. Most of what remained were shorts on M2 to M5 and end-of-line keep-out on M2 to M4, so the rerouted nets lack room among the wires that stayed:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    389      0    136      0     42      0     16      0
   EOL                  0     67      0     46      0     54      0     12      0      2      0      1
   Metal Spacing        7     84      0    143      0     50      0     58      0     26      0      1
   Recheck              0     32      0     31      0     11      0      2      0      0      0      0
   Short                0    508     21    934      9    897      2    232      0     96      0      2
   eolKeepOut           0    384      0    390      0    623      0    111      0     27      0      6

The repair passes then converged: 36 violations after the second (54 minutes), 2 after the third and the fourth, and none after the fifth. The ECO stage took 17,228 s in all (4 h 47 min, 27.8 GB peak), of which the route was 4 h 40 min.

The next stage, which reads the routed layout back from DEF onto the updated kit's LEF, stopped at once:

.. code-block:: text

   [WARNING ODB-0092] error: unknown library cell referenced (INVx1_ASAP7_75t_SL) for instance (_084299__eco_inv)
   [ERROR ODB-0421] DEF parser returns an error!

Timing repair in the frozen flow had turned one of the banned gates, `_084299_` (OAI22x1), into SLVT, and the replacement gave it an inverter of its own Vt, which the update bans. The frozen layout holds 1,513 banned gates in LVT and RVT and this one in SLVT. Since commit 19f23c8 an SLVT gate takes the LVT inverter. The ECO stage has to run again, so no routed ECO database, GDS or `signoff run signoff/fpa_eco.toml` came from this run.

A hand-mended copy
------------------

To see what the ECO's routed layout needs before it runs again, the one banned inverter was renamed to its LVT twin (same outline and pins) in a copy of `5_eco.def` by hand, and `make eco-finish` went on from it at commit 6ce3f57. This layout is not what the committed flow builds, and no sign-off counts from it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - extraction of the routed ECO (updated rules)
     - setup -36.7 ps at SS, hold +11.1 ps at SS and +3.0 ps at FF
   * - routed timing stage
     - no hold miss; setup misses in 200, 111 and 41 endpoints over three rounds, 292 cells swapped to their faster twins; setup +0.4 ps at SS, hold +11.1 ps at SS and +3.0 ps at FF
   * - `signoff run signoff/fpa_eco.toml --only slack`
     - passed, 36 of 36 items in 288 s: setup +0.37 ps, hold +3.0 ps
   * - our ECO check
     - no banned instance (1,514 before), 611 of 67,492 instances changed beyond the replacements (0.91%, 571 resized), grid and capacitance-only figures passed; "macros unchanged" failed, because the read-back from DEF had left the macros FIRM where the frozen database has them LOCKED (positions and orientations equal)

Before routing, the ECO's repair saw setup at +15.1 ps, but the rerouted nets had no parasitics in that session (the repair reports EST-0027 and falls back to wire-load models), and the extraction of the routed layout read 51.8 ps less. The routed timing stage, added after the third run, closed that without new wires. The read-back now locks the macros again (commit eefef53).

Changes after this run
----------------------

- An SLVT banned gate's replacement takes the LVT inverter (commit 19f23c8).
- The ECO's detailed routing now takes fourteen threads, and `make signoff` builds the ECO's layout alone before the two levels' checks run side by side (commit 7f12a6c).
- The routed-hold stage also mends setup misses at SS by faster Vt twins (commit 6ce3f57), so the ECO level has a way to close a few picoseconds of setup without new wires. On a copy of the third run's routed `fpa` with a 12 ps test margin it swapped one AND2 from RVT to LVT and took setup at SS from +10.0 to +13.5 ps, with hold unchanged. With the committed margin of 0 ps, on the same copy, it swapped only the three delay cells that the hold rounds take, as before, and left setup at +10.0 ps.
