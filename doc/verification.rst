Verification plan
=================

The arbiter is verified at its ports by one self-checking testbench, `fpa_tb` in `tb/fpa_tb.sv`, written from "Interface of the forward-progress arbiter" and nothing else. A Python reference model, `model/fpa_model.py`, states the same rules a second time and checks the testbench's own judgement from a trace of any run.

Testbench
---------

The testbench drives `clk` at the period given by `+period_ns` and `reg_clk` at 10 ns with a phase offset that follows `+seed`. It holds both resets at the start of every run and judges no output until the core reset has been asserted for four cycles. After the reset it reads CONFIG and takes the number of token entries from it, so it follows `TOKENS` without knowing the parameter. A value outside 16 to 48 is an error.

Around the design it keeps four models:

- A directory. It issues requests, parks the ones that get hold or NAK and replays them, completes or NAKs the ones that proceed, and replays every request left without a verdict by a core reset. It keeps presenting a request while `dir_ready` is low, so a request is taken in the first cycle after `dir_ready` rises.
- The directory's 64-entry transaction table behind the drain interface. A request given a proceed verdict in cycle v enters the table in a random cycle from v+1 to v+4 and leaves it when its completion or NAK is sent. A read returns the entry as it stood in the cycle the read was taken, in order, one to four cycles later, and `drn_rd_ready` is random.
- A network of 64 cores. Each core acknowledges every broadcast once, in order, after a random delay. `net_tx_ready` is random.
- A register master with the four-phase handshake, which checks that `reg_ack` answers within 10 `reg_clk` cycles, that `reg_rdata` holds while `reg_ack` is high, and that `reg_ack` falls within 10 cycles of `reg_req` falling.

A scoreboard in the testbench follows the interface's rules cycle by cycle. It keeps the retry counters, the tokens, every persistent request with its slot, phase and acknowledgments, the wait queue and the priority escalation, the outstanding transactions with their first-request cycles, and the configuration written by the runs.

Where the interface fixes a cycle, the check is exact:

- every request taken gets exactly one verdict four cycles later, with its core and transaction ID, and no verdict is given for anything else,
- the verdict is the one that the tokens and slots standing in the decision cycle give,
- a completion's token grant, release, direct slot allocation and counter change happen in its decision cycle, with the counter events applied in order,
- a slot freed by its owner's completion before its activation is offered is freed in the completion's decision cycle,
- an escalation by age from a hold or NAK verdict happens in the cycle after the decision cycle.

Where the interface leaves the timing free, the scoreboard keeps the earliest and latest cycle in which a slot can have been taken or freed, accepts either verdict inside that window and narrows the window with each verdict that it sees. The testbench assumes these bounds:

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - slot freed after the last deactivation acknowledgment
     - 8 cycles
   * - priority escalation takes a slot once one is free and its line has none
     - 8 cycles
   * - wait-queue head takes a free slot, or is dropped
     - 16 cycles
   * - deactivation offered once owed, counting only cycles with the link idle
     - 8 cycles
   * - `dir_ready` rises after the last reset acknowledgment
     - 8 cycles
   * - find-oldest lag (from the interface)
     - 12 cycles

The age model counts a transaction as the slice's oldest only when every other outstanding transaction was first requested at least 256 cycles later, or no earlier on a higher core. Once a run has measured the tick phase (see `test=oldest`), two first requests that both lie at least 40 cycles from a tick boundary are compared by tick, core and transaction ID, so that ties inside a core are judged too. The directed runs space their first requests so that this always decides. The directory model never sends a NAK whose outcome depends on a window that is still open, and the directed runs are timed so that their events never do. The scoreboard reports any such case as a testbench error, so an ambiguous check can never pass silently.

Besides the verdicts, the scoreboard checks:

- at most one token and one persistent request stand on a line, and a NAK verdict is given only for a line with a slot,
- the first table read for a slot comes at least 8 cycles after its allocation, reads run 0 to 63 in order, and no read is issued while no slot waits for its drain,
- an activation follows a whole walk that started after the allocation and found no other transaction on the line, and the table then holds no such transaction,
- an activation names the line, owner and class of a slot in drain, a deactivation those of a slot whose owner completed and whose activation was fully acknowledged, and no flit is offered for a withdrawn activation,
- the phase of every broadcast is the inverse of the slot's previous one, the reset deactivations go out in slot order with phase 0 and zero fields, and reserved flit bits are low,
- `net_tx_data` holds while `net_tx_valid` is high and `net_tx_ready` low, and the flit is never withdrawn once offered,
- every deactivation owed is offered, and no core has a slot in effect when `dir_ready` rises after a reset,
- the event counters and `STATUS` read back what the scoreboard counted, at the end of every run and at the points named below.

The priority escalation is emptied when it takes its slot, so STATUS [19] is 1 only while it waits, and the scoreboard counts it that way.

Runs
----

Each run is selected by `+test=NAME`, and `+seed=N` (default 1) changes the random traffic. All of them start from both resets, so each also checks the reset deactivations and the sweep. Every run has a watchdog of 40,000 cycles and ends with `BENCH PASS` or `BENCH FAIL`. The twelve runs are built and run by:

.. code-block:: sh

   signoff run signoff/fpa.toml --only lock,design,bench

The command line of each run stands beside its log under `build/signoff/fpa/bench/`. On the last run every run passed, and the design and bench checks passed with 12 runs of at most 12.

.. list-table::
   :header-rows: 1
   :widths: 14 58 14 14

   * - Run
     - Covers
     - Design review or rule
     - Result
   * - `test=workload`
     - One request in every cycle of a 10,000-cycle window, from 64 cores on eight hot lines and random lines, with directory NAKs, tokens, escalations, drains and broadcasts. Prints `FIGURE verdicts_per_kcycle`. Its activity is the one used for power.
     - throughput goal, all verdict rules
     - pass, 1,000 verdicts per kcycle
   * - `test=review1`
     - A token holder meets a persistent request of another transaction on its line, in both orders, with the grant and the allocation checked to the cycle.
     - finding 1
     - pass
   * - `test=review2`
     - All 16 slots held, a queued transaction completing, its ID used again, two escalations on one line, the queue filled to 64 and a queue-full retry. A completed entry deep in the queue is dropped at the head, while its ID is queued five more times on other lines, each entry cancelled before the next. Every entry that takes a slot is probed by a request on its line, which must be NAKed.
     - finding 2, R2 case 1
     - pass
   * - `test=review3`
     - The owner completing in the queue, before the drain, during the drain, with its activation behind another flit on a stalled link, while activation acknowledgments are collected, and in effect. A new use of the owner's ID escalating while its old slot waits for one core's deactivation acknowledgment.
     - finding 3, message model
     - pass
   * - `test=review4`
     - A completion between a table read and its response, for three transactions, then a drain of 34 transactions that wraps the drain log, with the log read back.
     - finding 4, drain log
     - pass
   * - `test=review5`
     - A's NAKs interleaved with completions of other transactions on its line and on a line with the same counter, until A takes the token at the threshold, then the release, checked to the cycle.
     - finding 5
     - pass
   * - `test=core_reset`
     - A core reset in mid-traffic with a slot in effect and a register read pending, a request in the first cycle after `dir_ready` rises, a register access after the reset, then ten more resets across register reads. Last, one core's activation acknowledgment held by the network across a reset and counted for the slot's first activation after it.
     - finding 6, R2 case 5, message model
     - pass
   * - `test=reg_reset`
     - A register reset during a write, a request raised while it is held, a reset with `reg_ack` high, and an access in the first `reg_clk` cycle after each.
     - finding 7
     - pass
   * - `test=review9`
     - NAKs and holder completions back to back on different bytes and on one byte of one counter word, with gaps of one to four cycles, probed by a request every cycle. Two NAKs at the reserve threshold on one line, one or two cycles apart, on eight lines. 300 NAKs on one line with the arbiter disabled, and an escalation at 255 that shows the counter saturated. Stamp reads colliding with stamp writes.
     - finding 9, R2 case 3, counter saturation
     - pass
   * - `test=oldest`
     - Each core in turn as the slice's oldest while the other three cores of its group of four make first requests a tick later, in the first ticks after reset. The oldest transaction always held by a token, and always NAKed by a slot, until it escalates by age, with STATUS read while the priority escalation waits and after it takes its slot. Completions during the head recompute, and a completion with a first request of the same ID in one cycle. A directory NAK of the oldest transaction past its age while another slot holds its line, and a directory NAK and a hold verdict of the oldest transaction in one cycle. Then each of the 64 cores in turn as the slice's oldest, with every transaction ID used. Last, the tick phase is measured from the first escalation at an age threshold of 0, and every core gets two first requests in one tick, the higher ID 63 or 65 cycles before the lower, which must be the head. Then two burst cases: the slice's oldest transaction completes while its core sends first requests in every cycle (for 6 and for 28 cycles after the completion), and the next oldest, a tick younger and past its age, must escalate at a directory NAK decided 22 cycles after the completion. Last, two cases for the stamp hold registers: a held first request and one merged with it in the next cycle must leave the stamp of the core's oldest transaction (ID 3 of the same bank) alone, and a stamp written straight to the bank after its held write went out must not be overwritten by that held write later. The very last case first-requests IDs 3, 7, 11 and 15 of core 52 (lane 3 of every stamp bank) just before a tick boundary, while core 52 completes a transaction in every cycle, so their stamps stay in the hold registers past the boundary as first requests of the other lanes join them. Each of the four is a tick older than transaction 49.0 and must escalate by age in turn.
     - R2 cases 2 and 4, age tracking, pipeline model
     - pass
   * - `test=registers`
     - Every register's reset value, field widths, writes to read-only and unlisted addresses, every counter read and cleared, `STATUS` with tokens and a slot held, the enable cleared with tokens and a slot held, and every token entry held, so that one more NAK at the threshold grants nothing until a token is released.
     - register map, decision on disabling, token entries
     - pass
   * - `test=errors`
     - Completion kinds 2 and 3 for a token holder and a slot owner, acknowledgments for a free slot, in the transfer cycle, with the wrong phase, duplicated while collecting, and after the collection.
     - completion kinds, phases
     - pass

Besides seed 1, which sign-off uses, we ran all twelve runs with seeds 2 to 10, and with Verilator's initial values set to all ones and to random values, from a local build of the same sources. Every run passed.

Second review
-------------

Each case of the second review has a directed scenario inside the run named in "Design review". The scenarios were also run against copies of the RTL with the fix taken out (the stamp read not repeated on a collision, the recompute mask taken before the completion, queue positions never cancelled, the core read-data register reset, and the collided counter word taken from the SRAM). Each copy fails its run, so the scenarios would show the faults. The hold register that later replaced the repeated stamp read was checked the same way: with the age tracker as it was before that change, the burst case of `test=oldest` fails (no escalation by age, four errors), and with the change it passes. Two copies with faults planted in the hold registers (lane 3 marked on every load of a hold register, and bank 1's hold register kept valid after its write) each fail their own case of `test=oldest`, which the mutation check had left as survivors. A third copy, in which bank 1's hold register gives lane 3 the current tick on every load, fails the lane-3 case, because 49.0 then wins the tie as the lower core.

.. list-table::
   :header-rows: 1
   :widths: 12 14 60 14

   * - Case
     - Run
     - Scenario
     - Result
   * - R2 case 1
     - `test=review2`
     - With the queue full, transaction 8 of core 26 (entry 40) completes and is queued again on five other lines while the queue drains, each entry cancelled by a completion before the next, which would wrap a 2-bit generation. Each of the five stale entries is probed with a request on its line when it leaves the head, and must proceed. The live entry takes a slot.
     - pass
   * - R2 case 2
     - `test=oldest`
     - The oldest transaction is held by another's token, and in a second part NAKed by another's slot, until its age passes the threshold. The next hold or NAK verdict escalates it by age, the priority escalation takes the line's slot, and other requesters are NAKed.
     - pass
   * - R2 case 3
     - `test=review9`
     - Counter events on different bytes and on one byte of one word, one to four cycles apart. For the stamps, the completion of one transaction of a core and the first request of another of the same core come at offsets of -4 to +4 cycles, one core for each offset. A transaction of core 9, a tick older than every stamp of the colliding core, must still escalate by age.
     - pass
   * - R2 case 4
     - `test=oldest`
     - A core's two oldest transactions complete one, two or three cycles apart, both a tick older than the core's third transaction, which must then escalate by age.
     - pass
   * - R2 case 5
     - `test=core_reset`
     - Ten reads of AGE_THRESHOLD, each with the core reset asserted 1 to 37 core cycles after `reg_req` rises (steps of 4). A read acknowledged before the reset must return the value written before it, and any other read the reset value.
     - pass (the resets at 1 and 5 cycles gave the reset value, the later ones the written value)

Protocol model scenarios
------------------------

Each scenario that the Murphi models report is a directed scenario of a run:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Model scenario
     - Run
     - Checked at the ports
   * - Directory NAK and hold verdict of the oldest transaction in one cycle (pipeline model)
     - `test=oldest`
     - the hold, one escalation into the priority escalation (STATUS shows no queue entry), the owner proceeds, the other requester is NAKed, AGE_ESCALATIONS at the end of the run
   * - New use of an ID while the slot of its earlier use waits for deactivation acknowledgments (message model)
     - `test=review3`
     - the new use's escalation takes a second slot at once, both lines NAK other requesters, STATUS shows two slots, and the old line proceeds once core 3 acknowledges
   * - Acknowledgment from before a core reset counted for the next activation (message model)
     - `test=core_reset`
     - core 5's acknowledgment of an activation is kept aside across the reset and sent just after the first activation after the reset, which goes to the same slot with the same phase. The activation completes without core 5's own acknowledgment, which is absorbed, and STALE_ACKS is unchanged.

Build and simulation time
-------------------------

Verilator unrolls every loop of up to 64 iterations and inlines every function at each of its calls. The per-cycle scoring block calls the model functions from many places, so it became one C++ function of about 31,500 lines, and the check of 64 cores by 16 slots alone gave 1,024 copies of an error report. The loops of the testbench now carry `/* verilator unroll_disable */`, which brought that function to about 12,000 lines. Each run stays a separate initial process, so that no single coroutine holds all twelve.

We measured with Verilator 5.046, `make -j 4` and `-O1`, as sign-off builds:

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Verilator (C++ generation)
     - 8 s
     - 7 s
   * - C++ compile
     - 80 s
     - 32 to 46 s
   * - largest generated file
     - 3.2 MB
     - 1.8 MB
   * - sign-off `bench` check (build and runs)
     - 77 s (workload only)
     - 43 to 72 s (twelve runs, `-j 4`)
   * - simulation of the runs
     - 0.6 s (workload only)
     - 3.0 to 4.6 s (twelve runs)

The "before" figures are for the testbench as we found it, with its runs already split into separate processes. The spread of the "after" figures is the load of the shared build host (load average up to 10 on 15 cores).

The longest run is `test=oldest` with about 35,000 cycles, against the watchdog of 40,000.

Mutants and coverage
--------------------

The figures below come from `make ci` on a clean checkout of commit 916276f (record "CI on a clean checkout of commit 916276f"), which carries the frozen RTL and this testbench. Both checks pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - lines
     - 99.3%
     - 90%
   * - branches
     - 98.3%
     - 90%
   * - mutants over all modules
     - 27 of 30 caught
     - 85%
   * - mutants in control logic
     - 19 of 20 caught
     - 70%

The configuration lists no coverage exclusion. The survivors are these:

- `enqueue_possible` stuck at 1 in the owner load of a wait-queue position. It loads an owner behind a position that is not valid, which nothing reads.
- The sign bit of the modulo-2^16 stamp compare. It shows only between stamps 2^15 ticks apart, about 8.4 million cycles into a run.
- `lookup_age_own` in the persistent-request engine. It is read only by an escalation by age that meets a taken priority escalation, and we have found no port sequence that makes another transaction the slice's oldest while the priority escalation's owner is outstanding.
- In control logic, the `current` flag loaded when a first request merges into a recompute. It needs a first request in the cycle that a recompute of its core lands, then one with a lower ID in the same tick, and no run makes that pair.

Each change of the RTL draws some mutants afresh. Earlier draws left survivors in the first-level minimum of the find-oldest tree, in the `current` flag of one core's head, and in the hold registers of the stamp banks (lane 3's mask and stamp, and a register kept valid after its write). The runs now cover each of them, and copies of the RTL with those faults fail `test=oldest`. One more earlier survivor, `pending[61]` stuck in the pick of the next core to recompute, is not in this draw and has no run of its own. It delays one recompute by a cycle, which stays inside the find-oldest lag that the interface allows.

Reference model
---------------

`model/fpa_model.py` runs with plain `python3` and needs nothing beyond the standard library. `python3 model/fpa_model.py check LOG` reads the log of a run made with `+trace`, steps the interface's rules over every cycle of it, and reports each verdict, flit, acknowledgment or register read that they do not allow. We use it to check the scoreboard of the testbench: both judge the same run, and a disagreement is a fault of one of them. It uses the testbench's bounds for the free timing.

The model measures the tick phase from the ports alone. When a hold or NAK verdict of the slice's oldest transaction may or may not escalate by age, only because the tick boundary is unknown, it opens a priority escalation whose slot is not yet known. The first later verdict that shows the slot (a proceed over another core's token, or a NAK to another requester) closes the measurement, and the verdicts before it bound the boundary to a window of a few cycles. From then on, two first requests that both lie at least 12 cycles (the interface's find-oldest lag) clear of that window are compared by tick, core and transaction ID. The 12 cycles are our choice and are not derived from the RTL, whose stamp is taken a stage or two after the first request. While a measurement is open, any other escalation, a directory NAK on the line, a write of CONTROL or AGE_THRESHOLD, a read of AGE_ESCALATIONS or the end of the trace is reported as a model error, so an undecided case never passes.

On traces of the twelve runs with seeds 1, 2 and 3 (the testbench of commit 9454d9c built with Verilator), the model agrees with the testbench on every run, with no difference. Before the tick phase was measured, it reported 256, 216 and 237 differences in `test=oldest` after the measurement. With the order of a tie inside a core flipped in the model, it reports 77 differences on the seed-1 trace of `test=oldest`. The model compares by tick over a slightly wider span of first requests than the testbench (26 to 234 cycles after the testbench's estimate of the boundary, against 40 to 216), and found no difference there. Neither side judges the drain's table reads after a measured slot is freed.

`python3 model/fpa_model.py cases` writes `tests/cases/lines.hex`, the lines used by the directed runs: 96 lines on distinct counter words, then a group of lines on one word (two on one byte, two on other bytes) and one more line. The testbench checks its own line hash against the file when it loads it.

Not checked
-----------

- Event counters saturate at 0xFFFFFFFF only after 2^32 events, which no run reaches.
- The rule that no token is granted on a line named by the priority escalation is not checked, because the escalation takes the line's slot within a few cycles and the scoreboard cannot tell the two apart in that window.
- The round-robin order of waiting flits and of waiting drains is not checked.
- The drain-log time field is checked only for its spacing between entries, within two cycles.
- The stamp collision scenario shows an undefined read only when it is taken as an older stamp. Verilator gives an undefined word as 0 by default, or as all ones, and both read as older than every stamp in the run. A read taken as a younger stamp would not be seen.
- We have not run the testbench on a netlist.
