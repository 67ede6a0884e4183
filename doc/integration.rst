Integration notes
=================

`fpa` is delivered as a hard block for each directory slice, at two levels. `fpa` is closed on the installed ASAP7 kit. `fpa_eco` is the same frozen database after the kit-update ECO, signed off on the updated kit, and it replaces `fpa` once the chip takes the update. Both have the same outline, pins, pin order and top-level power straps, so the top can swap one for the other without a floorplan change.

Views
-----

`make views` writes the `fpa` views into `build/flow/fpa/views/`, and `make eco-views` writes those of `fpa_eco` into `build/flow/fpa_eco/views/`. Each level has:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `LEVEL.gds`
     - layout, streamed with the kit's layer map. The regfile macros are empty cells, since the kit ships no layout for them.
   * - `LEVEL.v`
     - routed netlist, without fill and tap cells
   * - `LEVEL.spef`
     - parasitics extracted from the routed layout with the level's rules
   * - `fpa.lef`
     - abstract with pins and obstructions
   * - `fpa_SS.lib`, `fpa_TT.lib`, `fpa_FF.lib`
     - timing models, one corner each
   * - `fpa.func.sdc`, `fpa.shift.sdc`
     - constraints of the functional and scan shift modes
   * - `fpa.model.sdc`
     - the functional constraints that the timing models were written from

Each timing model is written in an OpenROAD session with only its own corner loaded, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top. The models come from the functional SDC without its `set_driving_cell`, so the top's own drivers are not counted twice. Clocks are propagated, so the models include the block's clock insertion delay.

Outline, pins and supplies
--------------------------

The die is 177.822 x 133.380 um and the core 173.502 x 129.060 um, 2.16 um inside it. Signal pins are on M4 on the west and east edges and on M5 on the north and south edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south
     - `dir_` (directory pipeline)
   * - east
     - `net_` (network link)
   * - north
     - `drn_` (drain interface)
   * - west
     - `reg_`, `scan_`, `clk`, `reg_clk`, `rst_n`, `reg_rst_n`

Signals use M1 to M7. `VDD` and `VSS` are the M8 and M9 straps, 1.6 um wide at a 10.8 um pitch (each net every 10.8 um, the first 3.0 um from the core's edge), and the top connects to them from above. Static IR drop inside the block, with ideal supplies on the M9 straps, was 1.96% on VDD and 2.40% on VSS in the third release run (record "Third release run"); the top's own drop comes on top of that. The monitor keep-out spans x 44.456 to 80.020 um and y 36.680 to 70.025 um in die coordinates (20% of the die width by 25% of its height, centred 35% from the west edge and 40% up from the south edge). It has no M1 to M3 shapes, and no cells within its 2 um halo, so the monitor can be placed there.

Clocks and modes
----------------

`clk` carries `core_clk` at 1.111 ns. `reg_clk` is asynchronous to it at 10 ns. In scan shift both run at 10 ns with `scan_en` at 1. The register port crossings are inside the block and bounded there, so the top sees `reg_` ports timed to `reg_clk` only. There are nine scan chains (`scan_in[8:0]` to `scan_out[8:0]`), eight in `core_clk` and the last in `reg_clk`. Every scan flop inverts, so the top's pattern generator must use the chain order in `reports/scan_chains.txt`.

Timing at the ports
-------------------

Every `dir_` input is registered at the edge and every `dir_` output comes from a flop, with budgets of 390 ps outside the block for the directory pipeline, 500 ps for the drain interface, 610 ps for the network link and 45% of the period for the register port. The budgets count from the mean clock arrival at the registers, so the top must balance its clock to the block's insertion delay, which the timing models carry. Resets have no input delay and are bounded by `set_max_delay` of 1.111 ns inside the block. The block's insertion delay on `core_clk` was 345 ps at SS, 250 ps at TT and 197 ps at FF in the third release run, with 28 ps of skew among the port registers at SS.

Inside the block, hold at FF has 1.5 ps to spare on the fourth release build (`signoff`'s slack check), and setup at SS 10.0 ps. A top that times the block flat, with its own parasitics around it, should check hold inside the block again rather than rely on the models.

Kit-update ECO
--------------

The frozen synthesized netlist holds 1,514 instances of the cells that the kit update bans (AOI211x1, AOI221x1, AOI22x1 and OAI22x1, in LVT and RVT). In the routed layout, timing repair had turned one OAI22x1 into SLVT, and its replacement takes the LVT inverter, because the update also bans the SLVT INVx1. The netlist before the synthesis change of commit d795e07 held 1,559, and its globally routed database of the second release run held the same 1,559, so the stages after synthesis add none. The ECO replaces each by its AND-OR or OR-AND twin and an inverter, so it leaves no banned instance, and it changes at most 3% of the other instances. `make check-eco` reports the banned-instance count before and after, the changed share, and the worst-slack change that the capacitance update alone causes on the frozen layout. In the third release run (record "Third release run"), the capacitance update alone took setup at SS from +10.0 ps to -17.9 ps (27.9 ps worse) and hold at FF from -2.8 ps to -4.1 ps on the routed `fpa`, and the ECO stage replaced all 1,514 banned instances with 0.47% of the other cells changed, to an estimate of +15.1 ps setup at SS and +5.0 ps hold at FF before its detailed route. On the layout of the fourth release build, which differs from the third run's only by three delay cells on their slower twins, `make signoff` found the capacitance update alone to take setup at SS from +10.0 ps to -17.9 ps and hold at FF from +1.5 ps to +2.3 ps, and the ECO stage made the same replacements and changes to the same estimate (record "make signoff on the fourth release build"), and its detailed route ended with no violation after 4 h 40 min on eight threads, but the routed layout could not be read back on the updated LEF, because that SLVT gate had been given an SLVT INVx1 (mended since). Run again with that mended, at commit bd6ef7c (record "The ECO of the fourth release build, run again"), the ECO made the same replacements and changes and routed with no violation in 2 h 58 min on fourteen threads. Extraction of the routed ECO read setup -36.7 ps at SS, 51.8 ps less than the estimate, whose session had no parasitics for the rerouted nets; the routed timing stage then swapped 292 cells to faster Vt twins without new wires, so that 0.90% of the other instances had changed in all. The whole `signoff run signoff/fpa_eco.toml` ended SIGNOFF PASS with setup +0.37 ps at SS and hold +3.0 ps at FF, and the `fpa_eco` views were written from that layout. The setup margin at SS is thin: a top that reads `fpa_eco` at SS should not expect more than that from its paths inside the block. On the development layout (record "First whole sign-off run on a routed layout"), the capacitance update alone took setup at SS from -17.5 ps to -47.9 ps (30.4 ps worse) and hold at FF from -0.9 ps to -1.6 ps, so the ECO's repair has about 30 ps of setup to recover on top of the replacements. On a copy of a globally routed database, the ECO changed 1.46% of the cells beyond the replacements and ended at +2.7 ps setup at SS.
