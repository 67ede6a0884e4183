Hand-off note
=============

`fpa` is handed over at two levels. `fpa` is the frozen block on the installed ASAP7 kit. `fpa_eco` is the same database after the kit-update ECO, on the updated kit, and it replaces `fpa` once the chip takes the update. Both keep the same outline, pins, pin order, regfile placement and power grid. The figures below come from release 1.1's build (record "Release 1.1 rebuild"), which carries the RTL repairs of the two faults listed at the end of the `fpa` section. Release 1.1 is commit b94f85d, tagged `v1.1`, with both levels signed off and released. Release 1.0 is commit 6156e15, whose figures are in the record "Release build".

fpa
---

`make views` writes the views into `build/flow/fpa/views/`: `fpa.gds` (the regfiles are empty cells, since the kit ships no layout for them), `fpa.lef`, `fpa_SS.lib`, `fpa_TT.lib` and `fpa_FF.lib` (one corner a session), the routed netlist `fpa.v` without fill and taps, `fpa.spef` (the one extraction that sign-off times every corner on), `fpa.func.sdc`, `fpa.shift.sdc` and `fpa.model.sdc`, `fpa.scan.def` with every scan chain in shift order, and `manifest.txt` with the commit, the run and every file's size and sha256. On release 1.1's build all 19 read-back checks passed. The models agree with flat timing within 0.01 ps for setup and hold at the inputs. Their latest clock-to-output reads up to 12.5 ps later than flat timing at SS (8.0 ps at TT, 5.5 ps at FF), because the model writer counts the port buffer's delay into its own wire twice ("Integration notes", section "Checks of the views"). Each output's early clock-to-output arc is never later than flat timing, and at most 0.34 ps earlier, so a top can time hold on the models. The scan DEF matched the chains traced in the netlist flop by flop (9 chains, 9,438 flops). Release 1.0's views have neither the scan DEF nor the early arcs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - setup, `func`, at SS, TT and FF
     - +10.4, +203.1 and +300.0 ps
   * - setup, `shift`, at SS, TT and FF
     - +263.4, +536.6 and +692.8 ps
   * - hold, both modes, at SS, TT and FF
     - +14.6, +12.3 and +5.1 ps
   * - clock slew at TT
     - 50.7 ps against 60 ps
   * - clock arrival at the 319 port registers of `core_clk` (mean, and spread)
     - 349.0 and 37.6 ps at SS, 254.6 and 28.8 ps at TT, 202.9 and 23.2 ps at FF
   * - static IR drop, ideal supplies on M9, each regfile at 3 mW
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 91.13 mW, of which the regfiles' 3 mW each is taken as stated
   * - instances, placed and routed
     - 62,187 and 65,834 (taps, fill and macros aside)
   * - SLVT share
     - 2.07% (1,365 cells)
   * - starting utilization
     - 50.12% of the core less the keep-out, 47.23% of the core

What the top must do:

- Clock. The port budgets count from the mean clock arrival at the port registers (the table above), which the models carry as the block's insertion delay, so the top must balance its clock at `clk` to it.
- Scan. Nine chains, `scan_in[i]` to `scan_out[i]`, eight in `core_clk` and the last in `reg_clk`. Every scan flop inverts, and the order of each chain is in `fpa.scan.def` among the views.
- Power. The M8 and M9 straps are the supply pins, 1.6 um wide, each net every 10.8 um. The requirement allows 2.5% of static drop on each rail, and the block's own drop above is part of it, so the top has the rest.
- Monitor keep-out. x 44.456 to 80.020 um and y 36.680 to 70.025 um in the block's coordinates, with no M1 to M3 shape inside and no cell within 2 um of it.
- Regfiles. They have a typical Liberty view only, so their read paths, their hold, their power and the IR drop are estimates.
- Models. They carry no on-chip variation, so a top that times them must add the derates or time the block flat. Each clocked output has a late and an early clock-to-output arc; release 1.0's models had the late arc alone, so a top that timed hold on them had to keep hold margin at the receivers of the block's outputs (up to 40.9 ps at SS).
- Hold inside the block. `fpa` keeps 5.1 ps of hold at FF. Flat timing at a top has read hold inside a block 4 to 6 ps worse than the block alone (`signoff`'s guide to closing), so a top that times `fpa` flat may find hold misses of up to about 1 ps inside it. This has not been measured on `fpa` at a top.

`signoff run signoff/fpa.toml --record` and then `signoff run signoff/fpa.toml --release` on release 1.1's build each ended SIGNOFF PASS, with 28 and 29 checks (record "Release 1.1 rebuild").

Nothing is open for `fpa` in `signoff/pending`. The clock slew at TT is met with 9.3 ps to spare (50.7 ps against 60 ps).

Known faults of release 1.0, in both levels, repaired in the RTL of release 1.1 ("Design review"), so a top built on release 1.0 must take release 1.1's views:

- A completion of a new use of a slot owner's ID, while the old slot still deactivates, clears the line's retry counter, so the next escalation by count on that line, or on a line that shares its counter, can be lost. The transaction that keeps losing then escalates again only after more NAKs.
- A core reset just after the arbiter acknowledges a register access drops `reg_ack` while `reg_req` is still high. A master that holds `reg_req` after the acknowledge then sees a second acknowledge after the reset sweep, for an access performed again from whatever it then drives. A master that drops `reg_req` at the acknowledge is not affected.

fpa_eco
-------

`make eco-views` writes the same files for `fpa_eco` into `build/flow/fpa_eco/views/`, timed on the updated kit with parasitics from its rules. On release 1.1's build all 19 read-back checks passed, with the same agreement as for `fpa`: setup and hold at the inputs within 0.01 ps of flat timing, the latest clock-to-output up to 12.5 ps late at SS (8.0 ps at TT, 5.5 ps at FF), each early arc never later than flat timing and at most 0.39 ps earlier, and the scan DEF equal to the chains traced in the netlist (9 chains, 9,438 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - banned instances in the frozen layout, and after the ECO
     - 1,599, and none in the routed ECO level (replaced by 3,195 cells: each by its twin, or its twin and an inverter)
   * - the capacitance update alone, on the frozen layout
     - setup at SS +10.4 ps to -21.8 ps, hold at FF +5.1 ps to +5.2 ps
   * - changes beyond the replacements
     - 21 cells added, none removed and 795 resized, 816 of 65,844 instances (1.24%, against 3%)
   * - setup, `func`, at SS, TT and FF
     - +10.2, +198.2 and +296.8 ps
   * - setup, `shift`, at SS, TT and FF
     - +225.2, +515.8 and +683.0 ps
   * - hold, both modes, at SS, TT and FF
     - +19.7, +12.2 and +5.1 ps
   * - clock slew at TT
     - 59.6 ps against 60 ps
   * - clock arrival at the 319 port registers of `core_clk` (mean, and spread)
     - 360.4 and 39.6 ps at SS, 262.0 and 30.4 ps at TT, 208.6 and 24.6 ps at FF
   * - static IR drop, ideal supplies on M9, each regfile at 3 mW
     - 1.34% on VDD, 1.47% on VSS
   * - power at TT on `test=workload`
     - 91.39 mW, of which the regfiles' 3 mW each is taken as stated
   * - instances, routed
     - 67,451 (taps, fill and macros aside)
   * - SLVT share
     - 2.93% (1,974 cells)

`signoff run signoff/fpa_eco.toml --record` and then `signoff run signoff/fpa_eco.toml --release` on release 1.1's build ended SIGNOFF PASS with 29 and 30 checks, among them `frozen` (ports, pins, pin order, outline, M8 and M9 unchanged), and our ECO check, floorplan check and scan shift simulation passed on the routed ECO level (record "Release 1.1 rebuild").

What the top must do is the same as for `fpa`. Its clock must balance to the arrival in the table above, 11.4 ps later at SS than for `fpa`, so a top built on `fpa`'s views must take the new ones when it takes the update. The ECO moves no scan flop, so the chains keep `fpa`'s order. `make eco-views` writes `fpa_eco`'s scan DEF from the ECO's own database and stops when a chain differs from `fpa`'s scan order in any flop. Hold at FF is 5.1 ps, as in `fpa`, so the same margin for flat timing at a top applies.

Nothing is open for `fpa_eco` in `signoff/pending`. The clock slew at TT is met with 0.4 ps to spare (59.6 ps against 60 ps), on a register clock pin of `u_persist.g_slot[6].class_q[1]_reg`, whose driving clock buffer the ECO level's last stage gave its faster twin.
