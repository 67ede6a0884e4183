Design review
=============

The plan was reviewed against the requirements alone, by readings that each worked one kind of case through the whole design: ordinary traffic, limits and mode changes, and budgets. A second reading of the plan later added the cases marked R2. Every row below shows a failing case of the plan as it stood, the fix that the design now carries, and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - X takes L's token, then Y escalates and takes a slot on L. X is NAKed by Y's slot and Y is held by X's token (and the reverse order).
     - serious
     - The owner of L's persistent request proceeds whoever holds the token, and no token is granted on a line that has a slot.
     - bench `test=review1`, message model deadlock check
   * - With all slots busy, X is queued and then completes. Its entry later takes a slot that no completion frees. Two transactions on one line both queue and later hold two slots.
     - serious
     - Valid bit, core and transaction ID for each queue position in flops, cleared by the completion. The head drops an invalid entry or one whose line has a slot. A queued transaction is not queued again.
     - bench `test=review2`, message model
   * - The owner retries under its own token, completes during its drain, and the activation then goes out with no owner left to deactivate it.
     - serious
     - The owner's completion ends the request at its step: queued entry cancelled, drain stopped with no broadcast, deactivation after the last activation acknowledgment or at once when in effect.
     - bench `test=review3`, message model
   * - Table read of entry 17 in cycle 50, its completion in 51, the response in 52 still shows it. The sequencer waits for ever.
     - serious
     - Walk again until one whole walk finds no transaction on the line but the owner's. No wait on completion events.
     - bench `test=review4`, message model
   * - NAK(A), completion(B), NAK(A), completion(C) on L give counts 1, 0, 1, 0, so A never reaches the threshold.
     - serious
     - A counter is cleared only by the completion of its line's token holder or persistent owner.
     - bench `test=review5`
   * - A core reset loses verdicts of requests taken before `dir_ready` falls, and leaves persistent requests in effect at the cores.
     - serious
     - Unanswered requests are replayed after `dir_ready` rises. After reset the engine broadcasts a deactivation for every slot and collects the acknowledgments before `dir_ready` rises.
     - bench `test=core_reset`
   * - `reg_addr` with a 4.5 ns input delay cannot meet a 1.111 ns crossing bound, and a write raised during `reg_rst_n` is still performed.
     - serious
     - Every `reg_` input is registered in `reg_clk` flops cleared by the synchronized `reg_rst_n`, and `reg_ack` and `reg_rdata` come from `reg_clk` flops.
     - sign-off crossings (passed on the development layout, record "First whole sign-off run on a routed layout", and in the whole run of record "Third release run"), sign-off timing, bench `test=reg_reset`
   * - The head-age recompute after an SRAM read needs about 1,110 ps against 1,078 ps.
     - serious
     - Two stages, with a first request of the same core merged in.
     - placed timing at SS (record "CI on a clean checkout of commit 916276f", +30.4 ps), pipeline model
   * - Word-level forwarding: a clear of byte 1 in cycle t and a NAK on byte 6 of the same word in t+1 turn a count of 7 into 1.
     - serious
     - Forward the whole merged word of the youngest write in flight (see R2 case 3, which replaced per-byte forwarding).
     - bench `test=review9`, pipeline model
   * - Six address replicas serve 65 comparators at 48 tokens.
     - minor
     - ceil((`TOKENS` + 17) / 8) replicas. The formula gives seven at 32 tokens, where the plan had counted six, and five at the 16 tokens that the design uses.
     - placed timing at the chosen `TOKENS`
   * - About 1,400 SRAM input pins miss the 50 ps hold check at FF.
     - minor
     - About 1,000 LVT hold buffers in the channels, none of a cell that the kit update bans.
     - sign-off hold at both corners (after the clock tree)
   * - `reg_rst_n` cannot meet both a port budget and a reset bound.
     - minor
     - Resets have no input delay and are bounded as crossings only.
     - sign-off constraint checks
   * - Unwritten drain-log words read as random data in gate simulation.
     - minor
     - The reset sweep clears the log.
     - gate simulation, bench `test=registers`
   * - The plan's 52% utilization over the core less the keep-out reads lower in sign-off's figure.
     - minor
     - Report both. The outline is sized by the plan's definition.
     - floorplan check in CI
   * - R2 case 1: a 2-bit queue generation wraps while 40 entries drain, so a stale entry for line A takes a slot whose owner's completion then looks up another line.
     - serious
     - Per-position valid, core and transaction ID in flops replace the queued bits and generations.
     - bench `test=review2`
   * - R2 case 2: the oldest transaction is always held or NAKed by the arbiter, so the directory never NAKs it and it never escalates.
     - serious
     - The age test also runs on hold and NAK verdicts, and a priority escalation takes the line's next slot ahead of new grants and the wait queue.
     - bench `test=oldest`
   * - R2 case 3: per-byte forwarding takes SRAM bytes of a word written in the same cycle as its read. The same holds for age stamps.
     - serious
     - Forward the whole merged word. Hold back a stamp write to the word that is being read, and let the recompute take the held stamps. The SRAM model returns an unknown word on a collision.
     - bench `test=review9`, pipeline model
   * - R2 case 4: a completion during the head recompute leaves a finished transaction as the core's head, which then blocks age escalation for the slice.
     - serious
     - Every completion of a core starts a recompute masked by the outstanding bits after it, and the last recompute wins.
     - bench `test=oldest`, pipeline model
   * - R2 case 5: a core reset clears the read data of an access that the register side has already seen acknowledged.
     - serious
     - The core's read-data register has no reset, and the core starts no access until the reset sweep ends.
     - bench `test=core_reset`
   * - Found in the RTL: a core's first requests, one per cycle right after one of its completions, each collide with the repeated stamp read of its head recompute, so the find-oldest result can lag by more than the 12 cycles that the interface allows.
     - minor
     - The read is no longer repeated. A stamp write to the word being read waits in a hold register of its bank, and the recompute takes the held stamps.
     - bench `test=oldest` (burst cases), pipeline model
   * - Found in the RTL: a completion of a new use of a slot owner's ID, while the old slot still deactivates, clears the line's counter, so the next escalation by count on the line or on one sharing its counter is lost.
     - serious
     - The owner match that the counter clear reads counts a slot only while its owner has not completed, the completion decided in the same cycle included.
     - bench `test=review5`
   * - Found in the RTL: a core reset just after the core acknowledges a register access drops `reg_ack` while `reg_req` is still high, and the core performs a second access after the sweep from whatever the pins then hold.
     - serious
     - The core reset keeps the access state and its acknowledge while the acknowledged request is up.
     - bench `test=core_reset`

A reading of the first signed-off layout (commit 7dc7dcb: its constraints, floorplan, flow, records and layout picture) found the cases below. Each was shown by a check or a run before its fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The monitor keep-out was placed by fractions of the core, not of the block outline. Its M1 to M3 obstruction began 1.07 um east and 0.85 um north of the required box, and rows stood in about 1 um of the halo. The floorplan check read the flow's own settings, so it passed. With the region computed from the requirement in die coordinates, it failed on that placement (556 cells and rows in the halo, no blockage covering the box) and on a planted M2 wire in the west strip.
     - serious
     - The keep-out is taken from the die and snapped outward to the site and row grid. The check computes the box from the requirement's figures and tests every instance and row against it with its halo, and every M1 to M3 wire, via, special wire, pin and fill shape against it.
     - floorplan check on the placed, routed and ECO layouts, and its self-test with a cell and an M2 wire planted in the keep-out
   * - `fpa_eco` met setup at SS by 0.37 ps and `fpa` hold at FF by 1.5 ps, because the routed timing stage repaired setup only to 0 ps and hold to 2 ps. A rebuild that moves one wire can fail either.
     - serious
     - Every repair stage works to a positive margin: setup 30 ps at placement and 10 ps after it, hold 5 ps at SS and FF, on estimates and on extraction alike.
     - the closure build's whole sign-off of both levels at every corner and mode
   * - VSS dropped 2.40% against VDD's 1.96% at the same east-edge regfile. On the placed block the grid's own solver read 2.92% and 2.15%, and turning the order of the M7 to M9 strap pairs round turned the two rails round (2.03% and 3.00%).
     - serious
     - M7 straps alternate every 2.7 um instead of standing in pairs at 10.8 um. The placed block then read 1.74% and 1.65%.
     - sign-off IR on both rails in the closure build
   * - `make signoff` from an empty build folder took about nine hours, most of it detailed routing: 12,270 violations after the first pass (eolKeepOut and recheck on M2 and M3), and an incremental pass of 51 minutes for the 259 nets that the timing stage had left without wires.
     - minor
     - One free site right of every cell for M2 pin access. The timing stage runs after the router's first pass, and the repair stage starts with the router's second full pass, which routes those nets too.
     - the closure build's record of stage times and violations
   * - A first request made 2^15 ticks or more after its core's head was left outstanding is the older of the two by the modulo comparison, but it became the core's head only at the core's next completion, so it made no escalation by age before then (bench `test=stamp_wrap`, written for a surviving mutant of the stamp compare's sign bit).
     - minor
     - The head register and the recompute's merge also take a first request that the modulo comparison finds older than the head. The RTL changed for this failing run alone.
     - bench `test=stamp_wrap`
   * - The block placed 61,386 instances and routed 67,482 against the planned 50,000, and the size was only listed as a miss, so growth would not have failed anything.
     - minor
     - The specification corrects the plan to 61,500 placed and 67,500 routed, and the floorplan check holds both levels to it within 5%.
     - floorplan check, and its self-test with 6% more cells

The release build found one more case in its ECO's route, shown by that run before the fix.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The ECO's route left 2,978 violations and passed them on. Its second repair pass stopped with DRT-1231 at a flop that the ECO had not moved, the route of every net that followed in the same session stopped improving, and the stage wrote its count without an error, so fill, the views and our checks ran on that layout.
     - serious
     - The route is a stage of its own in a new session on the ECO's global route. Every signal net is routed again from the guides, and the stage stops with an error when violations are left.
     - the release build's ECO route (no violation after its fifth repair pass), record "Release build"

A reading of the released views found two more cases. Both fixes have so far run on a copy of the scan stage's database only.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A top loads test patterns into `fpa` and needs each chain's flop order. The views held no order, and the integration notes pointed to the build report `reports/scan_chains.txt`, which names only each chain's first and last flop, so the top could not place a bit in any chain.
     - serious
     - Each level's views hold `fpa.scan.def` (`SCANCHAINS`), traced in its database from `scan_in[i]` to `scan_out[i]` and held flop by flop to the order that the scan stage writes, `fpa`'s for the ECO. The manifest lists it.
     - check_views "scan DEF matches the chains traced in the netlist", and its self-test fault `scan_order_swapped` (two flops of chain 0 swapped, the first one named)
   * - A top that times hold on the models sees each output of `fpa` up to 40.9 ps at SS (27.6 ps at TT, 21.1 ps at FF) later than the block drives it, because `write_timing_model` writes the latest clock-to-output only. A receiver with less hold slack than that passes at the top and fails in silicon.
     - serious
     - Every clocked output gets an early arc from its clock pin, timed from the block's own earliest arrival at each load of the late arc's index, never later than the block and never later than the late arc.
     - check_views "Liberty against flat timing" (early within 5 ps and never later than flat), and its self-test fault `liberty_early_late` (early arc of `dir_vrd_valid` a copy of the late one)

A reading of release 1.0's records and of its rebuild found three more, on the margins that release 1.1 must hold.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The clock slew at TT was 58.8 ps (`fpa`) and 58.9 ps (`fpa_eco`) against 60 ps, so a tree that moves by a few buffers fails it. The routed timing stage buffered only register clock pins over 65 ps at SS, and only on the rising edge.
     - minor
     - The stage buffers every group of register clock pins over 60 ps at SS on either edge, for a target of 57 ps at TT. At the clock tree stage of release 1.0 a pin's TT slew was 0.79 to 0.87 of its SS slew.
     - `signoff` clocks on both levels of the release 1.1 build, which passed: 46.0 ps at TT on `fpa` (the ECO level's figure was not written, its run being stopped). The build's timing stage buffered three groups (7 pins).
   * - The worst setup path at SS of both levels ended at the enable of a head-age clock gate (`u_age.b_core[0]_reg` to `u_age.g_head[55].u_gate.u_icg/ENA` in `fpa_eco`), whose clock came 127 ps before the launching flop's.
     - minor
     - None in the tree. The tree builder hangs each gate ahead by the delay of the gate and the two buffer levels under it, so that its 21 flops are clocked with every other register. A later gate clock would make those flops late by the same amount, and the head stamps behind them end the next worst paths. The smaller netlist leaves the gates' enables out of the 20 worst paths after placement and after the clock tree's repair.
     - record "Area recovery for release 1.1" (paths at the clock tree stage), and `signoff` slack on the release 1.1 build: the worst path at SS still ends at a head gate's enable (head 20, +11.1 ps), whose clock now comes 76 ps before the launching flop's (record "Release 1.1 build")
   * - 3,160 hold delay cells (323 um2) stood after the clock tree, 1,766 of them on scan links from one gated tree to another, because the chains were ordered by placement alone.
     - minor
     - Each chain keeps the flops behind one clock gate together. The clock tree stage found 1,245 hold endpoints against 2,886.
     - the clock tree stage of the release 1.1 build, and on both its routed levels the scan shift simulation through all nine chains and the scan DEF's read-back, which passed (record "Release 1.1 build")

The recorded sign-off runs of the release 1.1 build found one more, and its rebuild four more, which held release 1.1 back.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - `signoff` electrical failed on both routed levels of the release 1.1 build: pins over Liberty's 320 ps slew limit. On `fpa`, 13 pins at FF (334 ps at worst), all loads of one net, `net9001`, which a `BUFx24` from placement's repair drives to 53 loads over about 28 by 29 um: the driver's own slew is 14 ps and the rest is the wire's. On `fpa_eco`, 24 pins at SS (340 ps at worst), 7 at TT and 8 at FF, the loads of three buffers (`place10836`, `place10873`, `place10875`) that stood at up to 315 ps at SS in `fpa`, so the updated kit's capacitance took them over. On the extraction of the router's full passes, the flow's repair there (`repair_design -slew_margin 10`) found 41 slew violations and repaired 40 nets, and left `net9001` as it was, though its loads read 305 ps at SS and 327 ps at FF; nothing after it looked at slew again.
     - serious
     - The timing stage after the router's full passes, and the ECO stage on its estimate, read every load pin's slew at SS and FF and move the loads over 272 ps (15% under the limit) behind a `BUFx6f` halfway from the driver to their centre, so that the router's repair passes route them. The routed timing stage lists every load still over 320 ps (`reports/5_route_eco.load_slew`). On a copy of the routed `fpa` the reading found 143 loads on 25 nets over 272 ps, `net9001` and the three nets that failed on `fpa_eco` among them.
     - `signoff` electrical on both levels of the release 1.1 build (failed, record "Release 1.1 build"), and on both levels of the rebuild with the stage: passed, 13 of 13 items on each (record "Release 1.1 rebuild"). No own check stands in.
   * - On the rebuild of `fpa`, setup at SS missed by 54.3 ps after the routed timing stage, on all 64 enables of the age tracker's head clock gates and no other endpoint: their paths run through one net of 82 loads whose extracted wire delay to its far loads was 83 ps on the router's first pass, where the timing stage judges, and 135 ps on the repaired route, after which only swaps of Vt were made. A cell of a faster Vt does not mend a wire.
     - serious
     - A long-wire stage after the router's repair passes, on their extraction: a signal net on a path under 10 ps at SS whose wire delay to a load is over 60 ps has its loads clustered by location, one cluster for every 16 loads or part of 16 (k-means, which caps no cluster: `fpa`'s net had one of 19), each cluster behind a buffer at its centre; hold misses take a delay cell; only the new cells' nets lose their wires, and an incremental pass and the repair passes route them. Both levels run it.
     - the flow's extraction of the rebuild: setup -82.5 ps before the stage, -8.5 ps after it, +10.4 ps after the routed timing stage; `signoff` slack on that layout passed, +10.4 ps at SS (record "Release 1.1 rebuild"). On the ECO level the stage split two nets and setup reached +10.2 ps after the routed timing stage; that layout's sign-off failed `clocks` (two rows below).
   * - `signoff` clocks failed on the rebuild's `fpa` with the long-wire stage: 18 register clock pins at up to 69.4 ps at TT against 60 ps, every sink of the clock buffer that the timing stage had put at their centre on the first pass's estimate (93.6 to 96.7 ps at SS on the repaired route).
     - serious
     - The long-wire stage also reads every register clock pin at SS: the pins over 60 ps are clustered by location per net, one cluster for every 6 pins or part of 6, and each cluster but the driving buffer's own gets a copy of that buffer at its centre, fed from the same net, so that no sink gets another stage from the root.
     - `signoff` clocks on the rebuild's `fpa` with the clock sinks shared out: passed, 50.7 ps at TT (record "Release 1.1 rebuild")
   * - On the rebuild's ECO level, the long-wire stage's incremental route did not converge: 1,707 violations after its incremental pass and 1,607 after the first repair pass, 426 of them M1 spacing that no pass cleared. The ECO layout is read back from DEF onto the updated kit's LEF, DEF holds no route guides, and the rebased database had guides on 11 of its 67,665 signal nets. The router's repair passes route a net again only within its guides.
     - serious
     - The rebase stage copies every net's guides from the ECO route's own database, by net name and layer.
     - the ECO level's long-wire route on the rebuild: 1,672 violations after the incremental pass, then 190, 1 and 0 (record "Release 1.1 rebuild"). No own check counts the guides.
   * - `signoff` clocks failed on the rebuild's `fpa_eco`: two register clock pins of `clknet_3_1_0_u_persist.g_slot[6].record_clk` at 61.1 ps at TT against 60 ps. The long-wire stage had found them over 60 ps at SS, but they made up a single cluster, which its rule left to their driver, so it changed nothing there.
     - serious
     - The ECO level's last stage gives the driving buffer of each register clock pin over 64 ps at SS its faster twin, of the same outline and pins, before its setup rounds. A copy of the driver at the slow sinks' centre, fed from the driver's input net, was tried first: it made the gated trees behind that net later, and hold at FF fell to -26.9 ps.
     - `signoff run signoff/fpa_eco.toml --record` on the ECO level's layout of dec2090: clocks passed, with the same pin at 59.6 ps at TT, 0.4 ps under the limit, and the run ended SIGNOFF PASS (record "Release 1.1 rebuild").

Raised without a failing case, and settled in the interface specification: writebacks in flight at an activation (writebacks always proceed), the drain's wait (8 cycles after allocation against the directory's 4-cycle table contract), stamp wrap (ages are compared modulo 2^16), completion kinds 2 and 3 (counted and dropped), clearing the enable in mid-traffic (held tokens and slots finish normally), late acknowledgments after a reset (the network's ordering contract), a synchronizer's first stage feeding a scan successor (no chain ends there), and the ECO's margins (judged after the first layout).
