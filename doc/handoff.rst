Hand-off note
=============

`fpa` is handed over at two levels. `fpa` is the frozen block on the installed ASAP7 kit. `fpa_eco` is the same database after the kit-update ECO, on the updated kit, and it replaces `fpa` once the chip takes the update. Both keep the same outline, pins, pin order, regfile placement and power grid. The figures below come from the release build of release 1.0 (record "Release build"), built from an empty build folder, `fpa` at commit 2e5877d and `fpa_eco` at addb537. Release 1.0 is commit 6156e15, which keeps every file that a stage reads.

fpa
---

`make views` writes the views into `build/flow/fpa/views/`: `fpa.gds` (the regfiles are empty cells, since the kit ships no layout for them), `fpa.lef`, `fpa_SS.lib`, `fpa_TT.lib` and `fpa_FF.lib` (one corner a session), the routed netlist `fpa.v` without fill and taps, `fpa.spef` (the one extraction that sign-off times every corner on), `fpa.func.sdc`, `fpa.shift.sdc` and `fpa.model.sdc`, and `manifest.txt` with the commit, the run and every file's size and sha256. In the release build all 18 read-back checks passed. The models agree exactly with flat timing for setup and hold at the inputs. Their latest clock-to-output reads up to 12.4 ps later than flat timing at SS (7.8 ps at TT, 5.7 ps at FF), because the model writer counts the port buffer's delay into its own wire twice ("Integration notes", section "Checks of the views").

Since release 1.0, `make views` also writes `fpa.scan.def` with every scan chain in shift order, and each timing model carries an early clock-to-output arc beside the late one, so a top can time hold on the models ("Integration notes", sections "Views" and "Scan chains"). The release views of release 1.0 have neither. On both routed levels of the release 1.1 build (record "Release 1.1 build") the views with both were written and all 19 read-back checks passed on each level: every chain of the scan DEF matched the chains traced in the netlist flop by flop, and the early arcs lay 0.1 to 0.6 ps ahead of flat timing at every corner, never behind it. That build is not signed off (`signoff` electrical fails on both levels), so its views are not handed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup, `func`, at SS, TT and FF
     - +11.8, +196.6 and +277.8 ps
   * - setup, `shift`, at SS, TT and FF
     - +185.7, +474.3 and +639.0 ps
   * - hold, both modes, at SS, TT and FF
     - +14.5, +9.8 and +5.0 ps
   * - clock slew at TT
     - 58.8 ps against 60 ps
   * - clock arrival at the 319 port registers of `core_clk` (mean, and spread)
     - 352.6 and 45.7 ps at SS, 256.7 and 32.7 ps at TT, 202.6 and 25.7 ps at FF
   * - static IR drop, ideal supplies on M9, each regfile at 3 mW
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 91.75 mW, of which the regfiles' 3 mW each is taken as stated
   * - instances, placed and routed
     - 62,563 and 68,661 (taps, fill and macros aside)
   * - SLVT share
     - 2.02% (1,384 cells)
   * - starting utilization
     - 52.95% of the core less the keep-out, 49.87% of the core

What the top must do:

- Clock. The port budgets count from the mean clock arrival at the port registers (the table above), which the models carry as the block's insertion delay, so the top must balance its clock at `clk` to it.
- Scan. Nine chains, `scan_in[i]` to `scan_out[i]`, eight in `core_clk` and the last in `reg_clk`. Every scan flop inverts, and the order of each chain is in `fpa.scan.def` among the views. The release views predate that file, and the build's `reports/scan_chains.txt` names only each chain's first and last flop.
- Power. The M8 and M9 straps are the supply pins, 1.6 um wide, each net every 10.8 um. The requirement allows 2.5% of static drop on each rail, and the block's own drop above is part of it, so the top has the rest.
- Monitor keep-out. x 44.456 to 80.020 um and y 36.680 to 70.025 um in the block's coordinates, with no M1 to M3 shape inside and no cell within 2 um of it.
- Regfiles. They have a typical Liberty view only, so their read paths, their hold, their power and the IR drop are estimates.
- Models. They carry no on-chip variation, so a top that times them must add the derates or time the block flat. The release models have one clock-to-output arc each, the latest, so a top that times hold on them must also keep hold margin at the receivers of the block's outputs (up to 40.9 ps at SS). Models written since release 1.0 carry an early arc for hold.
- Hold inside the block. `fpa` keeps 5.0 ps of hold at FF. Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone (`signoff`'s guide to closing), so a top that times `fpa` flat may find hold misses of up to about 1 ps inside it. This has not been measured on `fpa` at a top.

`signoff run signoff/fpa.toml --record` and then `signoff run signoff/fpa.toml --release` on the release build each ended SIGNOFF PASS, with 28 and 29 checks (record "Release build").

Open for `fpa` at release 1.0: the starting utilization (52.95% against 52%, listed in `signoff/pending` at that commit). The clock slew at TT is met with 1.2 ps to spare (58.8 ps against 60 ps), so the margin is thin.

Known faults of release 1.0, in both levels, repaired in the RTL of release 1.1 ("Design review"):

- A completion of a new use of a slot owner's ID, while the old slot still deactivates, clears the line's retry counter, so the next escalation by count on that line, or on a line that shares its counter, can be lost. The transaction that keeps losing then escalates again only after more NAKs.
- A core reset just after the arbiter acknowledges a register access drops `reg_ack` while `reg_req` is still high. A master that holds `reg_req` after the acknowledge then sees a second acknowledge after the reset sweep, for an access performed again from whatever it then drives. A master that drops `reg_req` at the acknowledge is not affected.

fpa_eco
-------

`make eco-views` writes the same files for `fpa_eco` into `build/flow/fpa_eco/views/`, timed on the updated kit with parasitics from its rules. In the release build all 18 read-back checks passed, with the same agreement as for `fpa`: setup and hold at the inputs within 0.01 ps of flat timing, and the latest clock-to-output up to 12.5 ps late at SS, 7.8 ps at TT and 5.7 ps at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - banned instances in the frozen layout, and after the ECO
     - 1,238, and none in the routed ECO level (each replaced by its twin, or its twin and an inverter)
   * - the capacitance update alone, on the frozen layout
     - setup at SS +11.8 ps to -11.7 ps, hold at FF +5.0 ps to +3.3 ps
   * - changes beyond the replacements
     - 60 cells added, none removed and 537 resized, 597 of 68,671 instances (0.87%, against 3%), counting the routed timing stage's swaps (0.72% after the ECO stage alone)
   * - setup, `func`, at SS, TT and FF
     - +9.6, +193.3 and +273.5 ps
   * - setup, `shift`, at SS, TT and FF
     - +150.8, +451.0 and +622.6 ps
   * - hold, both modes, at SS, TT and FF
     - +14.5, +11.0 and +5.0 ps
   * - clock slew at TT
     - 58.9 ps against 60 ps
   * - clock arrival at the 319 port registers of `core_clk` (mean, and spread)
     - 363.4 and 48.4 ps at SS, 263.9 and 34.6 ps at TT, 208.1 and 27.2 ps at FF
   * - static IR drop, ideal supplies on M9, each regfile at 3 mW
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 92.00 mW, of which the regfiles' 3 mW each is taken as stated
   * - instances, routed
     - 69,958 (taps, fill and macros aside)
   * - SLVT share
     - 2.42% (1,691 cells)

`signoff run signoff/fpa_eco.toml --record` and then `signoff run signoff/fpa_eco.toml --release` on the release build ended SIGNOFF PASS with 29 and 30 checks, among them `frozen` (ports, pins, pin order, outline, M8 and M9 unchanged), and our ECO check, floorplan check and scan shift simulation passed on the routed ECO level (record "Release build").

What the top must do is the same as for `fpa`. Its clock must balance to the arrival in the table above, 10.8 ps later at SS than for `fpa`, so a top built on `fpa`'s views must take the new ones. The ECO moves no scan flop, so the chains keep `fpa`'s order. `make eco-views` writes `fpa_eco`'s scan DEF from the ECO's own database and stops when a chain differs from `fpa`'s scan order in any flop.

Open for `fpa_eco`: the starting utilization (the floorplan of `fpa`). The clock slew at TT is met with 1.1 ps to spare (58.9 ps against 60 ps).
