Third release run
=================

A clean clone of commit 0c06ccc, with the synthesis that keeps the RTL's register names and the floorplan's M8 and M9 straps at a 10.8 um pitch, was built by `make global-route` on eight threads, beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Cells
     - Setup WNS at SS
     - Hold WNS at SS / FF
   * - synthesis
     - 179 s
     - 60,794 and 10 macros
     -
     -
   * - floorplan, global placement, placement
     - 36 + 805 + 172 s
     - 61,386
     - +32.9 ps
     -
   * - scan
     - 150 s
     -
     -
     -
   * - clock trees and their repair
     - 740 s
     - 66,125
     - +1.3 ps
     - +5.2 / +3.0 ps
   * - global routing, unrepaired
     -
     -
     - -252.1 ps
     - / -36.5 ps
   * - global routing, after three rounds of repair
     - 1,942 s in all
     - 67,345
     - -16.3 ps (TNS -463.5 ps)
     - +10.5 / +5.0 ps

Global routing ended with no overflow and 601,131 um of wire. The cells took 56.45% of the core less the keep-out (53.33% of the whole core), and 1.13% of them were SLVT. Setup at global route is 16.5 ps worse than in the second release run, within the -20 ps that the stage allows before detailed routing, and the timing stage after the router's full passes is to repair it on extracted parasitics. Detailed routing was not started in the session that placed and routed it globally.

Detailed routing
----------------

In the next session the clone was brought to commit 1123add, whose changes after 0c06ccc touch no input of the stages through global routing (their input stamps were unchanged and none of them ran again), and `make signoff RECORD=--record` went on from the globally routed database. The repair stage of 1123add runs the router in single steps (`flow/drt_steps.tcl`): one incremental pass for the nets without wires, then the router's own repair passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (fourteen threads for the router, eight otherwise)
     - Result
   * - full passes (`flow/detail_route.tcl`)
     - 6,973 s, 28.2 GB peak
     - 12,270 violations after pass 1, 2,652 after pass 2; 481,568 um of wire, 750,315 vias
   * - extraction of the full passes
     -
     - setup -19.1 ps at SS (TNS -310.3 ps), hold -20.5 ps at SS and -13.2 ps at FF (TNS -75.8 and -132.2 ps)
   * - timing stage (`flow/route_timing.tcl`), extraction included
     - 484 s
     - 139 cells changed: 6 slew buffers, 2 Vt swaps (and one pin swap) for setup, 129 hold delay cells and 2 clock buffers for far sinks; 259 nets lost their wires. Estimated after it: setup +14.0 ps at SS, hold +12.2 ps at SS and +5.0 ps at FF; 67,482 cells, 56.50% of the core less the keep-out, 762 SLVT (1.13%)

   * - repair stage (`flow/detail_route_repair.tcl`)
     - 7,730 s, 28.9 GB peak
     - pin access 4.3 min; the incremental pass 50.6 min, 4,015 violations after it; repair passes 48.9 min (300 left), 10.0 min (13 left) and 13.4 min (none left); 481,481 um of wire, 752,026 vias

The router's repair ended with no violation, three repair passes after its incremental pass. The stock restart would have run two more incremental passes of about 50 minutes each before its first repair pass.

The worst hold miss of the extracted full passes was an input port, `net_ack_slot[0]`, into `u_persist.ack_slot[0]_reg` at FF: the port's budget follows the tree's latency (173.3 ps), and the capture flop's extracted latency was 203.1 ps.

Fill, extraction and GDS
------------------------

`flow/finish.tcl` took 311 s. On the extracted routed block, setup was +10.0 ps at SS (+296.5 ps at FF) and hold +12.3 ps at SS, but hold missed by 2.8 ps at FF (TNS -6.8 ps) on three scan inputs: `age_esc_class[1]_reg/SI` and `age_esc_class[0]_reg/SI`, each behind a delay cell that the timing stage had added with 5 ps of margin, and a third endpoint behind a mending cell. Their capture clock arrives 67 ps after the launch clock. The timing stage's estimate had read +5.0 ps at FF.

Hold mended without wires
-------------------------

A scripted stage on the routed database (`flow/route_eco.tcl`, after commit 1123add) mends such misses by swapping a cell on each failing path for its slower twin of the same outline and pins (LVT to RVT), where setup through it keeps 30 ps at SS, so that no wire changes. It was run on a copy of this run's `5_route.odb` and its extraction, on four threads: it swapped three delay cells (`hold11966` and `hold11937`, HB4xp67, and `hold_mend_6214687`, HB1xp67) in its first round, and found none to swap in its second. Hold at FF went from -2.8 ps to +1.5 ps, with every other figure unchanged (setup +10.0 ps at SS, hold +12.3 ps at SS). The release build has not run it yet: its fill, GDS, views and `signoff` runs are of the layout before it.

ECO level
---------

The ECO stage did not start in `make signoff`: the ECO's make macro handed `FLOW_HOME=...` to `/usr/bin/time` as a command (`cannot run FLOW_HOME=build/kit_update/flow_home`). The capacitance stage before it had run: on the frozen layout, the updated rules took setup at SS from +10.0 to -17.9 ps and hold at FF from -2.8 to -4.1 ps. With the macro mended (it now runs the command through `env`), the ECO steps were started again by `make signoff-eco RECORD=--record`, beside the whole `signoff` run of `fpa`.

Whole sign-off of fpa
---------------------

The views took 253 s, the scan shift simulation 329 s (passed, and failed on its broken chain), the floorplan check of the routed block 84 s, and `signoff run signoff/fpa.toml -j 6 --record` 2,171 s. The verdict was SIGNOFF FAIL with 22 checks passed. Hold at FF was the one real miss; the other failures were pending rows whose checks now pass, which `signoff` fails as stale:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +10.0 ps at SS (func), hold +12.3 ps at SS and +7.0 ps at TT, hold -2.8 ps at FF in func and shift (3 of 20,439 endpoints, 6.8 ps in all); shift setup +248.8 ps at SS
   * - electrical
     - passed: worst slew 287 ps (limit 320), worst load 16.5 fF (limit 23.04)
   * - clocks
     - passed: clock slew 51.6 ps at TT (limit 60), port-register skew 28.3 ps at SS (limit 55.6), core clock latency 345 ps at SS
   * - ir
     - passed: 1.96% on VDD and 2.40% on VSS (limit 2.5%), both at the regfile macro `u_persist.u_queue.u_macro`
   * - rtl, equiv, structure, crossings
     - passed (rtl and equiv with scan_en at 0)
   * - lvs, drc, routing, grid
     - passed: no short, no open of 67,691 nets; DRC on 51 of the die's 252 windows with no violation (39,191 markers of 15 rules that stock blocks break too, not judged); router violations 0
   * - power
     - passed: 91.6 mW at TT on test=workload, of which 79.7 mW in the regfile macros as their Liberty states
   * - bench, coverage, mutants, gatesim
     - passed: lines 99.3%, branches 98.3%; mutants 27 of 30 and 19 of 20 in control; gate-level simulation from four seeds
   * - record
     - 14 figures written to `runs/signoff.csv`

`fpa_layout_checks` (our floorplan check on the routed block) failed only its instance count: 67,482 placed instances, 35% over the planned 50,000, a known item. `lock` was not applicable in the clone, which has no copy of the locked limits beside it.

Fourth release build: the routed-hold stage
-------------------------------------------

A clean clone of commit 5053ce4 (release4) took the third run's databases up to `5_route.odb` with their input stamps (none of those stages ran again), and `make finish` ran the routed-hold stage and fill: extraction 2.5 min, `flow/route_eco.tcl` swapped the same three delay cells to RVT, and the extracted final block read setup +10.0 ps at SS and hold +12.3 ps at SS and +1.5 ps at FF. `signoff run signoff/fpa.toml --only slack` on it passed: setup +10.0 ps, hold +1.5 ps.

Whole sign-off of the fourth release build
------------------------------------------

On the fourth release build, `make signoff-fpa RECORD=--record` wrote the views (276 s), passed the scan shift simulation (325 s) and the four-state reset check, failed our floorplan check on the instance count alone (67,482), and ran `signoff run signoff/fpa.toml -j 6 --record` in 2,363 s, beside CI and the ECO on the machine. It ended SIGNOFF PASS with 27 checks passed: setup +10.0 ps at SS and hold +1.5 ps at FF, every other figure as in the third run's whole run. Its 14 figures are in `runs/signoff.csv`.
