Forward-progress arbiter: specification
=======================================

The forward-progress arbiter (`fpa`) sits beside the directory pipeline of one slice of a 64-core server processor with 16 directory slices. It watches every coherence request and every completion or NAK of the slice, counts NAKs per line, reserves a line for a requester that keeps losing, and escalates to a persistent request on the network when a reservation is not enough. It answers every request with a verdict four cycles later and never stalls the directory.

The block is implemented flat in ASAP7 at 900 MHz, with about 50,000 placed instances and ten SRAM macros. It is signed off at two levels: `fpa`, the frozen block on the installed kit, and `fpa_eco`, the same block after the kit-update ECO. The ports, words, registers and cycle-level behaviour are given in "Interface of the forward-progress arbiter", which is the reference for verification. This note gives the structure, the sizes and margins, the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - State
     - Macros
   * - request pipeline
     - `fpa_req_pipe`
     - port flops, address replicas, verdict flops
     - none
   * - reservation token table
     - `fpa_token_table`
     - `TOKENS` entries in flops (line, core, transaction ID, valid)
     - none
   * - retry tracker
     - `fpa_retry_tracker`
     - 4,096 8-bit NAK counters, read-modify-write pipeline
     - 4 x `fakeregfile_128x64`
   * - age tracker
     - `fpa_age_tracker`
     - 1,024 outstanding bits, 64 head registers, find-oldest tree
     - 4 x `fakeregfile_64x64`
   * - persistent-request engine
     - `fpa_persist_engine`
     - 16 slots with 64 acknowledgment bits each, wait-queue positions, priority escalation
     - 1 x `fakeregfile_64x64` (wait queue)
   * - drain sequencer
     - `fpa_drain_seq`
     - table walk state machine, seen mask
     - 1 x `fakeregfile_32x46` (log)
   * - register port
     - `fpa_regs`
     - handshake crossing, thresholds, enables, event counters
     - none

SRAMs, clock gates and synchronizers sit behind wrappers (`fpa_sram_128x64`, `fpa_sram_64x64`, `fpa_sram_32x46`, `fpa_clock_gate`, `fpa_sync`). The kit's Verilog for the regfile macros has other ports than their LEF, so we keep our own simulation models with the LEF's pins. A read returns data in the cycle after its address. Our models return an unknown word when a read and a write hit one address in the same cycle, and the RTL never uses such a read. The macros have a typical Liberty view only, so every figure that involves an SRAM is an estimate.

The sizing parameter is `TOKENS`, the number of reservation token entries. The design uses 16, and 16 to 48 are accepted. At 32 the placed block held 65,952 instances against the planned 50,000, so we took the accepted value that comes nearest the plan (see Size). Concurrent reservations follow that number, and the rate stays at one request per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Contents
     - Size
     - Organization
   * - NAK counters
     - 4,096 x 8 bits
     - 32 Kbit
     - 4 banks of 128 words of 64 bits, byte masked
   * - age stamps
     - 1,024 x 16 bits
     - 16 Kbit
     - 4 banks of 64 words of 64 bits, 16-bit lanes
   * - wait queue
     - 64 entries of 64 bits
     - 4 Kbit
     - 1 bank of 64 x 64
   * - drain log
     - 32 entries of 46 bits
     - 1.5 Kbit
     - 1 bank of 32 x 46

The counter of a line is found by its 12-bit hash: bank from hash [1:0], word from [8:2] and byte from [11:9]. An age stamp is found by core (word), transaction ID [3:2] (bank) and transaction ID [1:0] (16-bit lane), so one read of all four banks returns a core's sixteen stamps.

Counter read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

One read-modify-write is accepted every cycle. An event reads its word in C1, merges and increments in C2, and writes back in C3 with the mask of its byte. Two younger events can still be in flight when an event's read data arrives: the one in write-back, and the one written in the cycle of the read, whose read therefore collided. The merge stage takes the whole merged word of the youngest of these that hit the same word, and the SRAM word only when neither does. Because the whole word is forwarded, no byte is ever taken from a word that was written in the cycle of its read. The forward select comes from registered address compares, so only a word mux, a byte select, an 8-bit saturating increment and a threshold compare follow the SRAM output.

Age stamps and the head recompute
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A stamp is written on a transaction's first request only. Every completion of core c starts a recompute of c's head from a fresh read of its sixteen stamps, masked by c's outstanding bits as they stand after that completion. The recompute takes two stages after the read (a 4:1 minimum in each bank, then the minimum of the four), since one stage would need about 1,110 ps against 1,078 ps available. Recomputes land in order, so the last one wins, and a first request of the same core in those cycles is merged into the result. A stamp read and a stamp write of one word in one cycle would leave the read undefined, so the read always goes ahead and the write waits. Each bank has a hold register (core, lane mask and four stamps) for a write whose word is being read. The held write goes to the bank in the next cycle in which its word is not read, together with a new write to the same word, or ahead of a new write to another word, which then takes the hold register. A recompute's lane minimum takes the held stamps of its core in place of the bank's data. Every completion is therefore read in its own cycle or the next, so the result follows a completion within about seven cycles, however many first requests the core sends. An earlier version repeated a colliding read instead, and a core that sent first requests in every cycle after a completion could postpone its recompute without limit. The find-oldest over the 64 head ages is a three-stage pipelined tree, because its result is advisory and a few cycles of lag are harmless.

Wait queue
~~~~~~~~~~

The wait queue holds persistent requests waiting for a free slot, in order. Each of its 64 positions has a valid bit, core and transaction ID in flops. A completion clears every position that names its transaction, and the head drops an entry whose position is no longer valid or whose line already has a slot. A transaction that a valid position names is not queued again. We keep these in flops rather than a queued bit and a generation count for each of the 1,024 transactions, because a 64-entry queue can take over 2,500 cycles to drain (64 table reads per walk, one drain at a time), and a short generation count wraps in that time, so that a stale entry could take a slot for a finished transaction.

Priority escalation
~~~~~~~~~~~~~~~~~~~

The arbiter's own hold and NAK verdicts never reach the directory as NAKs. A transaction that is always held or NAKed by the arbiter would then never be counted and never escalate by count. For that reason the age test (the slice's oldest transaction, above the age threshold) also runs on every hold or NAK verdict, and an escalation by age goes into a single priority register. That register takes the next free slot ahead of the wait queue once its line has no slot, and while it names a line no token is granted on that line to another transaction.

Behaviour
---------

The verdict rules, the token and escalation conditions, the slot steps, the phases and the outcome of every case where requests meet are given in "Interface of the forward-progress arbiter". The main rules are these:

- The owner of a line's persistent request proceeds whoever holds the line's token, and no token is granted on a line that has a slot. A token and a persistent request of different transactions can therefore never lock each other out.
- A counter is cleared only by the completion of its line's token holder or persistent owner, or by the reset sweep. Completions of other requesters say nothing about the one that keeps losing.
- The owner's completion ends its persistent request at whatever step it has reached.
- The drain walks the transaction table until one whole walk finds no other transaction on the line, and never waits for a completion, since one can pass between a table read and its response.

Pipeline and timing
-------------------

The request pipeline is fixed at four stages. R0 registers the request at the port. R1 copies the line address into ceil((`TOKENS` + 17) / 8) replica registers, five at 16 tokens, one for each group of eight comparators (`TOKENS` token comparators, 16 slot comparators and the same-cycle bypass). R2 runs the comparators against the token table, the slots and the grant or allocation made in the same cycle, and registers the hit flags. R3 applies the verdict priority and loads the output flops, so the verdict shows four cycles after the request.

The completion pipeline has four stages too: C0 port flops, C1 hash and counter read, C2 merge, increment, threshold compare and the lookups of the line in the token table and slots, and C3 write-back and the token or escalation decision. The C3 decision bypasses the grant and the allocation made in the C2 cycle, so two NAKs can never grant two tokens or two slots for one line. The grant is written in C3, and the request pipeline's R2 sees it there through its bypass.

Budgets at the slow corner (SS, 0.63 V, 100 C) with a 5% derate and 33 ps setup uncertainty leave 1,078 ps for a path inside the core clock:

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - `dir_` input to first flop
     - 1,111 - 390 - 33 = 688 ps
     - every `dir_` input is registered at the edge
   * - flop to `dir_` output
     - 688 ps
     - every output comes straight from a flop
   * - `net_tx_ready` to the transmitter
     - 1,111 - 610 - 33 = 468 ps
     - reaches only the valid flop and a taken flag, since it would otherwise fan out to 130 flops (see below)
   * - token match with bypass
     - 1,078 ps
     - about 450 ps (a 50-bit equality is about five gate levels)
   * - counter read-modify-write
     - 1,078 ps
     - about 650 ps (240 ps SRAM clock to output with the 10% derate of a typical-only view, word mux, increment, 50 ps write setup)
   * - head recompute
     - 1,078 ps
     - two stages, since one would take about 1,110 ps
   * - find-oldest stage (4:1 minimum)
     - 1,078 ps
     - about 400 ps, three stages for 64 heads

The plan put a two-entry skid buffer behind `net_tx_ready`. We drive `net_tx_valid` from a flop that falls on the transfer and load the flit register only while valid is low, so the ready input reaches two flops and the 128-bit flit register needs no ready-dependent load. The price is one idle cycle after each flit, so the link carries at most one flit in two cycles. A persistent request needs two flits (activation and deactivation), and a slot is freed no faster than one drain walk of 64 table reads, so the link is never the limit.

Hold: every SRAM input has a 50 ps hold check at both corners from the typical-only view, and a flop's clock to output at FF is about 26 ps. With 8 ps of hold uncertainty, we expect about 1,000 LVT hold buffers in the macro channels and count them in the instance total.

Clocking and reset
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - `func`
     - `shift`
   * - `core_clk`
     - `clk`
     - 1.111 ns
     - 10 ns
   * - `reg_clk`
     - `reg_clk`
     - 10 ns, asynchronous to `core_clk`
     - 10 ns

The only crossings are those of the register handshake. Every `reg_` input is registered in `reg_clk` flops at the west pins, and `reg_ack` and `reg_rdata` come from `reg_clk` flops, so every crossing runs flop to flop. The request and acknowledge levels pass through `fpa_sync`. Address, write data and read data are held while the handshake is up and are qualified by those levels. Each crossing and each asynchronous reset input is bounded by `set_max_delay` of 1.111 ns with `set_false_path -hold`.

Both resets are asynchronous at the pin and pass through two-flop synchronizers. Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset. Full scan: flops become `SDFH` cells after synthesis, stitched into eight chains in `core_clk` and one in `reg_clk`, one clock per chain, with no chain ending on a synchronizer's first stage. Each chain keeps the flops behind one clock gate together and is otherwise ordered by placement, so that few links cross from one gated clock tree to another. Every `SDFH` stage inverts, so a chain of odd length ends in an inverter at its `scan_out` pin, and `scan_out[i]` shows the bit applied at `scan_in[i]` exactly N shift cycles later for a chain of N flops. The flop at position k from `scan_in` (counting from 0) holds the applied bit inverted when k is odd. `fpa_clock_gate` wraps an integrated clock gate whose test enable is `scan_en`. In `shift`, `scan_en` is 1 by case analysis and both clocks run at 10 ns. In `func` it is 0.

Floorplan
---------

The outline is a 4:3 rectangle. It is sized for a starting utilization of 52%, counted as standard cells (with scan) plus macros over the core area less the monitor keep-out and its halo. Sign-off counts utilization over the whole core, which reads lower, and we report both.

The RTL was frozen at commit a4afbcb, and the outline was fixed from its synthesized area (10,894 um2 of cells and macros). The RTL has changed once since, for a failing bench run: a first request now replaces its core's head when the modulo comparison finds it older, which happens only past 2^15 ticks ("Verification plan", the stamp wrap run). The floorplan script still derives it from that area, and the floorplan check holds the result to these figures, so any change of the outline fails CI.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width
     - Height
     - Area
   * - die
     - 177.822 um
     - 133.380 um
     - 23,718 um2
   * - core
     - 173.502 um
     - 129.060 um
     - 22,392 um2

The core is 2.16 um inside the die on every side.

The slice's process and voltage monitor sits off centre. Its keep-out is placed by the block outline, which the top sees as the die: 20% of the die width by 25% of its height, centred 35% in from the west edge and 40% up from the south edge. In die coordinates it spans x 44.456 to 80.020 um and y 36.680 to 70.025 um (35.564 x 33.345 um, centred at 62.238, 53.352 um), and cells stay a further 2 um away. The flow snaps the box and its halo outward to the site and row grid, so the M1 to M3 obstruction spans x 44.442 to 80.028 um and y 36.450 to 70.200 um, and the rows and the placement blockage end at x 42.444 and 82.026 um and y 34.560 and 72.090 um. The keep-out is a hard placement blockage and a routing blockage on M1 to M3, and the power rails stop at the edge of its halo.

The starting utilization with this keep-out was 52.20% of the core less the keep-out and its halo, and 49.17% of the whole core (floorplan of commit c6b5695). The RTL change for the stamp wrap run then added 157 um2 of cells, so release 1.0 starts at 52.95% and 49.87%, a miss of the 52% target that it lists as open. From release 1.1 on, synthesis keeps the fractional-drive `XOR2`, `XNOR2`, `AOI21` and `OAI21` cells, and the same outline starts at 50.12% and 47.23% with the RTL of release 1.1 (record "Release 1.1 rebuild"). The floorplan check fails a start over 52.00%. An earlier floorplan took the keep-out's fractions of the core rather than the die, which left strips 1.07 um wide on its west side and 0.85 um on its south side open to M1 to M3 and put rows in about 1 um of the halo. The outline stayed as frozen.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south band and south-east
     - `dir_` pins, request pipeline, replicas, token table, completion front end
   * - north-east
     - retry tracker banks in a row, flush with the core edge, with their read-modify-write logic in the channels
   * - north-west
     - age tracker banks, head registers and the find-oldest tree
   * - north centre
     - `drn_` pins, drain sequencer, log macro
   * - east
     - `net_` pins, persistent-request engine, wait-queue macro
   * - west
     - `reg_` and `scan_` pins, clock and reset pins, register port and its synchronizers

Macros stand upright with their M4 pin edge facing the logic, in pairs that share a channel of about 12 um, and are never rotated by 90 degrees. The keep-out lies between the SRAM banks and the south ports, so the completion and request streams to the banks get a register stage on each side of it and route round it, or over it on M4 to M7.

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps to reach M8, and M8 and M9 straps that are the block's power pins. A macro grid of M5 straps reaches the SRAMs' M4 supply pins. Static IR drop is at most 2.5% of the supply on each rail, with each SRAM taken at 3 mW.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each net
     - Order
   * - M5, M6
     - 0.12 um, 0.288 um
     - 5.4 um
     - pairs
   * - M7
     - 0.544 um
     - 5.4 um
     - VSS and VDD alternate every 2.7 um
   * - M8, M9 (pins)
     - 1.6 um
     - 10.8 um
     - pairs, VSS 3.2 um west or south of VDD

The regfiles stand flush with the north and east edges, where the last strap of each pair is VDD. With M7 also in pairs at 10.8 um, those macros were nearer VDD straps than VSS ones on M7 to M9, and VSS dropped 36% more than VDD on the placed block. Turning the order of the M7 to M9 pairs round turned the difference round too. With M7 straps alternating every 2.7 um, both rails drop less and differ by 5% at their worst points (record "Closure build").

The cell plan is LVT for flops and the clock tree, RVT and LVT for logic, and SLVT only where repair needs it, held to 35% of cells by our own count.

Size
----

Sizes are counted by our own script over the placed database, leaving out taps, fill and the ten macros and counting tie cells. The 32-token column comes from the run recorded as placement at 32 tokens, on the RTL before the stamp hold register. The 16-token column is the frozen RTL, from `make count` on its placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 32 tokens
     - 16 tokens, frozen
   * - cells at synthesis
     - 62,916
     - 60,758
   * - flops
     - 10,136
     - 9,438
   * - placed instances
     - 65,952
     - 61,631
   * - core
     - 177.5 x 132.0 um
     - 173.5 x 129.1 um
   * - utilization, core less keep-out and halo
     - 53.5%
     - 52.7%
   * - utilization, whole core
     - 50.6%
     - 49.8%

The plan's estimate of 35,000 cells in about 6,400 um2 was low. At 32 tokens the block stood 32% over the planned 50,000 placed instances. Sixteen tokens is the accepted value that comes nearest. There the block stood 16% over with the RTL of the trial netlist, and the stamp hold register (four banks of core, mask and four stamps, and the muxes at the bank ports) added 3,000 cells, so the frozen block is 23% over at placement. The clock trees, hold cells and repair add about 8% more. The function is unchanged, and nothing was added to or taken from the design to move this figure. Cells take 8,656 um2 and macros 2,396 um2 of a 22,392 um2 core.

The requirement's figure is about 50,000 placed instances. We correct the plan to what the frozen RTL at 16 tokens gives, and hold the block to it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Requirement
     - Corrected plan
     - Tolerance
   * - instances at placement
     - about 50,000
     - 61,500
     - 5%
   * - instances routed (both levels)
     - about 50,000
     - 67,500
     - 5%

The corrected plan rests on the frozen RTL's 9,438 scan flops and their logic (60,758 cells at synthesis), the port buffers and placement repair (about 600), and the clock trees, hold cells and repair after placement (about 6,000). The floorplan check fails a placed or routed count that leaves the tolerance, so a change that grows the block is seen.

Verification
------------

The protocol is model-checked in Murphi before the RTL of the protocol units, as described in "Protocol models". A Python reference model gives the expected verdicts and events, and the self-checking testbench is written from "Interface of the forward-progress arbiter" by an author other than the RTL's. Its runs are listed in "Verification plan". The workload run sends one request on every cycle of a window of at least 10,000 cycles and prints `FIGURE verdicts_per_kcycle N`, which is 1,000 times the verdicts returned for the window's requests divided by the window's cycles. The goal is 1,000.
