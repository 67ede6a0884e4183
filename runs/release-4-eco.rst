The ECO of the fourth release build, run again
==============================================

The fourth release build (record "make signoff on the fourth release build") was brought to commit bd6ef7c, which gives an SLVT banned gate the LVT inverter, locks the macros again after the DEF read-back, and routes the ECO on fourteen threads. `make signoff-eco-layout RECORD=--record` then ran alone, and `make signoff-eco-checks RECORD=--record SIGNOFF_JOBS=10` after it. The frozen level `fpa` did not run again: its input stamps were unchanged. The ECO reran from its replacement stage, because the ECO's scripts had changed.

Layout
------

The replacements, changes and estimate were those of the earlier ECO run on this build, and so were the router's violation counts after each pass; on fourteen threads the route took 2 h 58 min, against 4 h 40 min on eight.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - kit update and its check
     - passed
     - 134 s
   * - capacitance update alone, frozen layout
     - setup at SS +10.0 to -17.9 ps, hold at FF +1.5 to +2.3 ps
     - 303 s
   * - replacement and repair
     - 1,514 banned instances replaced, 40 cells added and 279 resized beyond them (0.47%), 7,534 nets' wires destroyed; estimate setup +15.1 ps at SS, hold +5.0 ps at FF
     - about 5 min
   * - detailed route, incremental pass and repair passes
     - 13,042 violations, then 5,452, 36, 2, 2 and 0 (48, 75, 38, 8, 1 and 8 minutes; 30.1 GB peak)
     - 2 h 58 min
   * - the whole ECO stage
     -
     - 11,327 s
   * - read-back onto the updated LEF
     - passed
     - 40 s
   * - extraction of the routed ECO (updated rules)
     - setup -36.7 ps at SS (TNS -2,094 ps), hold +11.1 ps at SS and +3.0 ps at FF
     - 180 s
   * - routed timing stage
     - no hold miss; setup misses at 200, 111 and 41 endpoints over three rounds, 171, 105 and 16 cells swapped to their faster twins (292); setup +0.4 ps at SS, hold +3.0 ps at FF
     - 281 s
   * - fill, DEF, netlist, SPEF and GDS
     - 69,036 placed instances without taps, fill and macros
     - 343 s
   * - the layout step (`fpa_eco_layout` in the step summary)
     -
     - 12,522 s

These figures equal those of the hand-mended copy (record "make signoff on the fourth release build", section "A hand-mended copy"), where only the one inverter's name differed.

Checks
------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - `make eco-views`
     - GDS, netlist, SPEF, LEF abstract, Liberty models at SS, TT and FF (each in a session of its own) and the SDCs in `build/flow/fpa_eco/views/`
     - 199 s
   * - `make check-eco`
     - 6 of 6 passed: no banned instance (1,514 in the frozen layout, 65 banned masters), 1,514 replaced by 3,028 cells, 40 added, 0 removed and 570 resized beyond them (610 of 67,492 instances, 0.90%, limit 3%), macros and the grid below M8 unchanged, capacitance-only setup change -27.9 ps at SS
     - 32 s
   * - `make check-eco-selftest` at commit bd6ef7c
     - stopped on its first planted fault: the ECO's database, read on the updated LEF, has no banned master to plant
     -
   * - `make check-eco check-eco-selftest` at commit d675263
     - the check passed as above, and it failed on each of the six planted faults, naming the check that caught it
     - 174 s
   * - `make check-eco-final`
     - 10 of 11 passed; the instance count failed (69,036 placed, 38.1% over 50,000, see `signoff/pending`); SLVT 1.57% (1,086 of 69,036 cells); placed utilization 56.77% of the core less the keep-out
     - 97 s
   * - `signoff run signoff/fpa_eco.toml -j 10 --record`
     - SIGNOFF PASS, 28 checks passed
     - 1,703 s

Commit d675263 lets the self-test's planted banned cell take its master from the installed LEFs.

Whole sign-off
--------------

`signoff run signoff/fpa_eco.toml` ended SIGNOFF PASS, with 28 checks passed and lock, antenna, rebuilt, levels, faults and record not applicable. Its figures went to `runs/signoff.csv` as the `fpa_eco` rows. From its report:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - slack
     - setup +0.37 ps at SS (`u_persist.head_line[4]_reg` to `u_persist.slot_state[8][1]_reg`), +219.3 ps at TT, +283.1 ps at FF; hold +11.1 ps at SS, +6.7 ps at TT, +3.0 ps at FF (`u_age.g_head[39].stamp[5]_reg` to a scan input); shift mode the same hold and more setup
   * - frozen
     - ports, pins, pin order, outline, M8 and M9 unchanged; 3,068 cells added, 1,514 removed, 519 resized, 7 moved, 13,025 nets rerouted (signoff's own count of changes, `eco_cells_changed` 5,101)
   * - clocks
     - clock slew 54.4 ps at TT (at most 60), port skew 29.7 ps at SS (at most 55.6)
   * - ir
     - 1.96% on VDD, 2.40% on VSS (at most 2.5%)
   * - power
     - 91.8 mW at TT on `test=workload`, 79.7 mW of it counted in the regfile macros
   * - drc
     - no violation on 51 of the die's 252 windows; the GDS holds every wire, via, pin and cell of the database
   * - routing
     - no open, short or rule violation among 69,243 signal nets; 483,459 um of wire
   * - lvs, equiv, gatesim, mutants, coverage and the rest
     - passed

The setup margin at SS is thin: +0.37 ps, with the routed timing stage's margin at 0 ps.
