Hand-off note
=============

`fpa` is handed over at two levels. `fpa` is the frozen block on the installed ASAP7 kit. `fpa_eco` is the same database after the kit-update ECO, on the updated kit, and it replaces `fpa` once the chip takes the update. Both keep the same outline, pins, pin order, regfile placement and power grid. The figures below come from the release build of release 1.0 (record "Release build"), built from an empty build folder at commit 2e5877d.

fpa
---

`make views` writes the views into `build/flow/fpa/views/`: `fpa.gds` (the regfiles are empty cells, since the kit ships no layout for them), `fpa.lef`, `fpa_SS.lib`, `fpa_TT.lib` and `fpa_FF.lib` (one corner a session), the routed netlist `fpa.v` without fill and taps, `fpa.spef` (the one extraction that sign-off times every corner on), `fpa.func.sdc`, `fpa.shift.sdc` and `fpa.model.sdc`, and `manifest.txt` with the commit, the run and every file's size and sha256. In the release build all 18 read-back checks passed. The models agree exactly with flat timing for setup and hold at the inputs. Their latest clock-to-output reads up to 12.4 ps later than flat timing at SS (7.8 ps at TT, 5.7 ps at FF), because the model writer counts the port buffer's delay into its own wire twice ("Integration notes", section "Checks of the views").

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
- Scan. Nine chains, `scan_in[i]` to `scan_out[i]`, eight in `core_clk` and the last in `reg_clk`. Every scan flop inverts, and the order of each chain is in `build/flow/fpa/reports/scan_chains.txt`.
- Power. The M8 and M9 straps are the supply pins, 1.6 um wide, each net every 10.8 um. The requirement allows 2.5% of static drop on each rail, and the block's own drop above is part of it, so the top has the rest.
- Monitor keep-out. x 44.456 to 80.020 um and y 36.680 to 70.025 um in the block's coordinates, with no M1 to M3 shape inside and no cell within 2 um of it.
- Regfiles. They have a typical Liberty view only, so their read paths, their hold, their power and the IR drop are estimates.
- Models. They carry no on-chip variation and one clock-to-output arc each, the latest, so a top that times them must add the derates and keep hold margin at the receivers of the block's outputs, or time the block flat.

`signoff run signoff/fpa.toml --release` on the release build passed 27 checks and failed only `gatesim`, whose 8.4-million-cycle run `test=stamp_wrap` on the final netlist gave no verdict within the 40 minutes then allowed, on a slower machine (record "Release build"). The build of the same content before it ended SIGNOFF PASS with 27 checks.

Open for `fpa`: the starting utilization (52.95% against 52%, listed in `signoff/pending`), the thin clock slew at TT (58.8 ps against 60 ps), and the release run again with patience 4.

fpa_eco
-------

`make eco-views` writes the same files for `fpa_eco` into `build/flow/fpa_eco/views/`, timed on the updated kit with parasitics from its rules.

Figures of the release build before the ECO's detailed route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - banned instances in the frozen layout, and after the ECO
     - 1,238, and none in the ECO's database (every one replaced by its twin or its twin and an inverter)
   * - the capacitance update alone, on the frozen layout
     - setup at SS +11.8 ps to -11.7 ps, hold at FF +5.0 ps to +3.3 ps
   * - changes beyond the replacements
     - 60 cells added, 431 resized, none removed: 0.72% of 68,671 instances, against 3%
   * - setup at SS on the ECO's estimate
     - -76.8 ps after the replacements, +15.4 ps after repair; hold +14.1 ps at SS and +5.0 ps at FF
   * - instances, SLVT share after repair
     - 69,958, 2.39%

The ECO's detailed route in the release build ended with 2,978 violations (record "Release build"), so no routed figure of `fpa_eco` is handed over yet: not its slack at every corner and mode, IR, power, views check or our ECO check on the routed layout. The route is now a stage of its own, which stops when violations are left. This page takes the routed figures from the release build once that route is clean.
