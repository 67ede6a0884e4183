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
   * - `fpa.scan.def`
     - the order of every scan chain, as the `SCANCHAINS` section of a DEF

Each timing model is written in an OpenROAD session with only its own corner loaded, because with several corners loaded the fast model takes the slow clock-to-output and hides hold misses at the top. The models come from the functional SDC without its `set_driving_cell`, so the top's own drivers are not counted twice. Clocks are propagated, so the models include the block's clock insertion delay.

`write_timing_model` gives each output one clock-to-output arc, the latest, so a top that timed hold on it would see every output change later than it does. The same session therefore adds an early arc to every clocked output, with the same clock pin, timing type and load index as the late arc. Its tables hold the earliest arrival at the port and its slew, timed on the block without derates at each load of the index, less the pin capacitance that the model states for the port's own wire. An index below that capacitance is extrapolated from no load and the next index. A top takes the smaller arc for hold and the larger for setup. No early figure exceeds the late one at the same index, so setup at the top is unchanged. Delays are written 0.1 ps early and rounded down, so the early arc never comes later than the block.

The early arc is written as two `timing()` groups, one with the rising and one with the falling tables. OpenSTA maps a group that matches an earlier one in pins, timing type and transitions onto that earlier group, so a single early group with both transitions would time exactly as the late arc. We also read the SPEF again before each load of the index is timed. The timer keeps the reduced network of each port net from its first update and times every later `set_load` on that port with it.

Scan chains
-----------

`fpa.scan.def` holds the nine chains in shift order, traced in the level's own database from `scan_in[i]` to `scan_out[i]` through each flop's scan input and the buffers and inverters between flops. The generator stops when a chain's length, first flop or last flop differs from the scan stage's report, or any flop differs from the whole order that the stage writes beside it (`reports/scan_order.txt`). For `fpa_eco` it is held to `fpa`'s reports, since the ECO moves no scan flop and keeps `fpa`'s chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
   * - `chain_0` to `chain_7`
     - `core_clk`
     - `scan_in[0]` to `scan_in[7]`, `scan_out[0]` to `scan_out[7]`
   * - `chain_8`
     - `reg_clk`
     - `scan_in[8]`, `scan_out[8]`

Each chain is one `- chain_i` statement with `+ PARTITION` naming its clock, `+ START PIN scan_in[i]`, `+ ORDERED` with every flop from the scan input onwards as `NAME ( IN SI ) ( OUT QN )`, and `+ STOP PIN scan_out[i]`. Names are written as in the layout's DEF, with brackets inside a name escaped (``u_req.line_r0\[5\]_reg``). Every scan flop is an `SDFH` cell whose `QN` output inverts. The scan stage adds an inverter at `scan_out` for a chain of odd length, so every chain returns its `scan_in` bits unchanged after as many shift cycles as it has flops.

Checks of the views
-------------------

`make views` and `make eco-views` read every view back as soon as it is written, with `scripts/check_views.py`, and fail when a check fails or cannot run. `make check-views` and `make check-eco-views` run the same checks on the views as they stand. `make check-views-selftest` and `make check-eco-views-selftest` run them on copies with one fault planted in each, and pass only when every fault fails its own check and names the spoiled port, pin or file.

Each views folder holds `manifest.txt`, written by `scripts/views_manifest.py`. It names the git commit, the run (`VIEWS_RUN=NAME` on the make line, or else the date of the database), the database with its sha256, the clocks and parasitics that the views were written with and the tool versions, and it lists every file with its size and sha256.

There is one SPEF for each level. Sign-off extracts once for each rule set and times every corner on that set's SPEF, and both configurations give SS, TT and FF the same rules: the kit's `rcx_patterns.rules` for `fpa` and the updated copy for `fpa_eco`. The manifest generator stops when a configuration names a second rule set, or when the SPEF was extracted with other rules than sign-off's.

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - views present, manifest
     - a view is missing, or a file is not listed or differs from its size or sha256 in the manifest
   * - ports
     - the LEF, the netlist and the three models disagree on a port or its direction, or the models' arcs differ between corners
   * - GDS against the LEF, in KLayout
     - the `DIEAREA` outline differs from the LEF's size, a pin shape differs from the LEF's rectangles, or a pin label is missing, doubled or outside its pin
   * - netlist, SPEF and SDC in `sta`, each mode at each corner
     - the SPEF does not read, a net with loads has no parasitics, or the SDC reads with an error or a warning. Setup and hold WNS and TNS are printed and left to sign-off to judge.
   * - model in a top, in OpenROAD
     - a top netlist, written at run time into the check's work folder, does not link with the LEF and one model, gives no timing at the block's ports, or OpenSTA warns while it reads the model
   * - scan chains
     - the scan DEF does not read, or a chain traced in the views' netlist from `scan_in[i]` through each flop's `SI` pin, buffers and inverters to `scan_out[i]` differs from the file in a flop or its place, or a scan flop is on no chain. The first flop out of place is named.
   * - Liberty against flat timing, at each corner
     - at a port of `dir_`, `net_`, `drn_` or `reg_`, the model's figure differs from the flat timing of the views' own netlist and SPEF by more than the tolerance below, or an output's early figure comes later than flat timing

For the comparison, both sides are timed as `write_timing_model` times the block: no derate, no clock uncertainty and no driving cell. The top has zero port delays and propagated clocks. With ideal clocks, OpenSTA moves the block's clock pin earlier by the model's `max_clock_tree_path`, so that the block's registers see the ideal edge. Every port of the four interfaces is compared, the check prints a few of each, and `figures_CORNER.tsv` in the work folder holds them all.

.. list-table::
   :header-rows: 1

   * - Figure
     - At
     - Model
     - Flat
     - Tolerance
   * - setup
     - inputs
     - the period less the top's setup slack
     - the period less the latest arrival at the port that still meets setup, from the edge at `clk`
     - 1.0 ps
   * - hold
     - inputs
     - the top's hold slack, negated
     - the earliest arrival at the port that still meets hold
     - 1.0 ps
   * - late
     - outputs
     - latest clock-to-output
     - latest arrival at the port
     - 15 ps
   * - early
     - outputs
     - the top's earliest arrival at the port, from the early arc
     - earliest arrival at the port
     - 5.0 ps, and never later than flat

On the routed views of the release build (record "Release build") all 18 checks passed. Those views had no scan DEF and no early arc. The largest differences between model and flat timing were:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup
     - hold
     - late
     - early
   * - SS
     - 0.00 ps
     - 0.00 ps
     - +12.4 ps
     - +40.9 ps
   * - TT
     - 0.00 ps
     - 0.00 ps
     - +7.8 ps
     - +27.6 ps
   * - FF
     - 0.00 ps
     - 0.00 ps
     - +5.7 ps
     - +21.1 ps

Setup and hold at the inputs come out exact. The models' latest clock-to-output reads 9.6 to 12.4 ps later than flat timing at SS at all 125 timed outputs, in both clocks, and the gap does not depend on the output's load. A probe on the routed views at SS, at the output `reg_ack`, gave the cause:

- `write_timing_model` first takes the arrival at the port with the SDC's output load set aside, so the output buffer drives only its own wire to the pin (1.01 fF): 171.6 ps.
- For each load of its table it then adds the buffer's delay at that load and subtracts the buffer's delay at the port's own pin load. With the output load set aside, that pin load is zero, not the wire's 1.01 fF.
- The model states the wire as the pin's capacitance (1.0133 fF), and a top adds that to its own load when it reads the table.

So the buffer's delay from no load to its wire's load is counted once more than it occurs. That is about 12 ps at SS. Every timed output is driven by a BUFx2 port buffer beside its pin, so every output shows about the same gap. A top that reads the models sees each output that much late. That costs its setup and does not hide a hold miss.

The release models had the late arc alone, so a top saw each output arrive at its receivers later than it does, by up to 40.9 ps at SS, 27.6 ps at TT and 21.1 ps at FF (the early column). That was hold margin a top would count but did not have, and it is what the early arc removes. On the routed views of release 1.1's build (record "Release 1.1 rebuild": `fpa` at 23f6ee5 and `fpa_eco` at dec2090, the layouts that were signed off), all 19 checks passed on each level, and the largest differences were:

.. list-table::
   :header-rows: 1

   * - Corner
     - late, `fpa` and `fpa_eco`
     - early, `fpa` and `fpa_eco`
     - early arc ahead of the late one, `fpa`
   * - SS
     - +12.49 and +12.54 ps
     - -0.34 and -0.39 ps
     - 21.4 to 48.2 ps
   * - TT
     - +8.01 and +8.03 ps
     - -0.32 and -0.33 ps
     - 14.2 to 30.3 ps
   * - FF
     - +5.50 and +5.52 ps
     - -0.25 and -0.25 ps
     - 10.1 to 21.8 ps

Setup and hold at the inputs agreed within 0.01 ps at every corner. Writing and checking the views took 1,110 s for `fpa` and 861 s for `fpa_eco` on that build (35 minutes for `fpa` on the release 1.1 build, against 5 in release 1.0), because the SPEF is read again before each load of the index is timed.

On a copy of the clock tree stage's database (`4_cts`), with the placement estimate and propagated clocks, the checks gave the figures below. The column "before" times the same models with their early arcs taken out.

.. list-table::
   :header-rows: 1

   * - Corner
     - late
     - early, before
     - early
     - early arc ahead of the late one
   * - SS
     - +9.5 to +12.0 ps
     - +19.1 to +38.4 ps
     - -0.35 to -0.10 ps
     - 20.4 to 53.3 ps
   * - TT
     - +6.6 to +7.8 ps
     - +13.0 to +25.0 ps
     - -0.24 to -0.10 ps
     - 13.6 to 30.1 ps
   * - FF
     - +4.5 to +5.4 ps
     - +9.3 to +18.6 ps
     - -0.21 to -0.10 ps
     - 9.5 to 19.9 ps

The setup, hold and late figures were the same at every port with and without the early arc, and the late figures match those of the routed release views. Each early delay is written 0.1 ps early, which is the smallest difference above. Without that margin, two outputs at FF came 1 fs later than flat timing, because a top interpolates between the loads of the index.

On a copy of the scan stage's database (`3_scan`) with ideal clocks, before that margin was added, the early figures lay 0 to 0.38 ps ahead of flat timing at SS, up to 2.78 ps at TT and up to 4.69 ps at FF. Every early figure more than 0.2 ps ahead belonged to one of four `net_` outputs (`net_tx_valid`, `net_tx_data[2]`, `net_tx_data[3]` and `net_tx_data[5]`) whose port wires the estimate puts at 12.8 to 16.5 fF. Their tables' first loads lie below that wire and are extrapolated along a chord from no load, which errs early. This sets the early tolerance of 5 ps.

The models carry no on-chip variation, because `write_timing_model` sets the SDC's derates aside. The check's last column gives the flat figure with the 5% derates. At SS on the routed views, the derates moved the setup figure at the inputs by 5 to 40 ps, and the hold figure by 6 to 27 ps, for the ports that the check prints. A top that times the models must add that margin or time the block flat.

The SDCs source `/opt/signoff/sdc.tcl` for the port budgets, so a top that reads them needs that file.

`make views-placed` writes the same views from a copy of the scan stage's database (`PLACED_STAGE=3_scan`, or `4_cts`) into `build/views_dev/fpa/` and checks them there. It uses the placement estimate for parasitics and ideal clocks (`PLACED_CLOCKS=propagated` for `4_cts`), so the scripts can run before a routed layout exists. Its figures are estimates and are not handed off. On a copy of `3_place` the late clock-to-output read 4.6 to 5.7 ps early, and on a copy of `3_scan` up to 6.1 ps early. Why the sign differs from the routed views was not examined.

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

Signals use M1 to M7. `VDD` and `VSS` are the M8 and M9 straps, 1.6 um wide at a 10.8 um pitch (each net every 10.8 um, the first 3.0 um from the core's edge), and the top connects to them from above. The block's own static IR drop, with ideal supplies on the M9 straps, is given for each level in the hand-off note. The requirement's 2.5% per rail holds for the block alone, and the top's drop adds to it, so the top and the block share that budget. The monitor keep-out spans x 44.456 to 80.020 um and y 36.680 to 70.025 um in die coordinates (20% of the die width by 25% of its height, centred 35% from the west edge and 40% up from the south edge). It has no M1 to M3 shapes, and no cells within its 2 um halo, so the monitor can be placed there.

Clocks and modes
----------------

`clk` carries `core_clk` at 1.111 ns. `reg_clk` is asynchronous to it at 10 ns. In scan shift both run at 10 ns with `scan_en` at 1. The register port crossings are inside the block and bounded there, so the top sees `reg_` ports timed to `reg_clk` only. `reg_rst_n` must be held low for at least 4 `reg_clk` cycles with `clk` running. `reg_ack` is low from the third `reg_clk` edge after the pin falls until an access after the release. There are nine scan chains (`scan_in[8:0]` to `scan_out[8:0]`), eight in `core_clk` and the last in `reg_clk`. Every scan flop inverts, so the top's pattern generator must use the chain order in `fpa.scan.def` ("Scan chains" above).

Timing at the ports
-------------------

Every `dir_` input is registered at the edge and every `dir_` output comes from a flop, with budgets of 390 ps outside the block for the directory pipeline, 500 ps for the drain interface, 610 ps for the network link and 45% of the period for the register port. The budgets count from the mean clock arrival at the registers, so the top must balance its clock to the block's insertion delay, which the timing models carry. Resets have no input delay and are bounded by `set_max_delay` of 1.111 ns inside the block. The hand-off note gives the block's insertion delay on `core_clk` at each corner and the skew among its port registers, and the slack inside the block at every corner and mode. A top that times the block flat, with its own parasitics around it, should check hold inside the block again rather than rely on the models.

Kit-update ECO
--------------

The kit update bans the 4- and 5-input AOI and OAI gates in every Vt and five SLVT inverters and buffers ("Kit update"). The frozen layout holds such gates: 1,599 in release 1.1, most of them AOI22x1 and OAI22x1 in RVT, and six in SLVT (`make check-eco` lists them by master). The ECO replaces each banned gate by its AND-OR or OR-AND twin and an inverter, and a banned SLVT inverter or buffer by its LVT twin of the same outline, so it leaves no banned instance. It then repairs timing on the updated rules with at most 3% of the other instances added, removed or resized, and routes every signal net again from the ECO's global route. The regfile placement, the pins and the power grid do not change. `make check-eco` reports the banned-instance count before and after, the changed share, and the worst-slack change that the capacitance update alone causes on the frozen layout; the hand-off note gives those figures for release 1.1's build.
