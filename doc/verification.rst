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

A run can also idle for a long stretch with nothing in flight. The scoreboard and the port models then stop, and the testbench checks only that `dir_vrd_valid`, `net_tx_valid` and `drn_rd_valid` stay low and `dir_ready` high. Only `test=stamp_wrap` does this, for 8.4 million cycles. The scoring takes about 7% of the simulation time there (3.75 s against 4.02 s for 500,000 idle cycles), and the design takes the rest.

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

The age model counts a transaction as the slice's oldest only when every other outstanding transaction was first requested at least 256 cycles later, or no earlier on a higher core. Tick differences are taken modulo 2^16, as the interface states. A transaction first requested more than 2^15 ticks after another therefore counts as the older of the two, and a pair whose distance may be exactly 2^15 ticks leaves the order open. Once a run has measured the tick phase (see `test=oldest`), two first requests that both lie at least 40 cycles from a tick boundary are compared by tick, core and transaction ID, so that ties inside a core are judged too. The directed runs space their first requests so that this always decides. The directory model never sends a NAK whose outcome depends on a window that is still open, and the directed runs are timed so that their events never do. The scoreboard reports any such case as a testbench error, so an ambiguous check can never pass silently.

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

Each run is selected by `+test=NAME`, and `+seed=N` (default 1) changes the random traffic. All of them start from both resets, so each also checks the reset deactivations and the sweep. Every run ends with `BENCH PASS` or `BENCH FAIL`. Its watchdog is 40,000 cycles, except in `test=oldest`, where it is 50,000, and in `test=stamp_wrap`, where it is 40,000 cycles past tick 32,800. Sign-off takes twelve runs at most, so the error inputs now run inside `test=registers`, after its own cases and a second reset, and `test=stamp_wrap` takes their place. They still run alone as `test=errors`. The twelve runs are built and run by:

.. code-block:: sh

   signoff run signoff/fpa.toml --only lock,design,bench

The command line of each run stands beside its log under `build/signoff/fpa/bench/`. On our last run the design check passed with 12 runs of at most 12, and every run passed. `test=stamp_wrap` first failed on the RTL, and the RTL was changed for it (see "A fault found by the stamp wrap run").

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
     - All 16 slots held, a queued transaction completing, its ID used again, two escalations on one line, the queue filled to 64 and a queue-full retry. A completed entry deep in the queue is dropped at the head, while its ID is queued five more times on other lines, each entry cancelled before the next. Every entry that takes a slot is probed by a request on its line, which must be NAKed. Last, with all 16 slots held and the queue full again, each of the 64 queue positions in turn is the head. Its transaction completes eight cycles after another transaction's request, and the next escalation must be queued (the write position of a full queue is the head's).
     - finding 2, R2 case 1, wait-queue owners
     - pass
   * - `test=review3`
     - The owner completing in the queue, before the drain, during the drain, with its activation behind another flit on a stalled link, while activation acknowledgments are collected, and in effect. A new use of the owner's ID escalating while its old slot waits for one core's deactivation acknowledgment. Last, the owner's completion is taken one cycle after its retry, so it is decided in the cycle after the retry's hold verdict has loaded an escalation by age into the priority escalation. The completion must cancel it: no slot is taken and the token holder proceeds. AGE_ESCALATIONS may count that escalation or not, since the find-oldest result may lag the completion.
     - finding 3, message model, priority escalation
     - pass
   * - `test=review4`
     - A completion between a table read and its response, for three transactions, then a drain of 34 transactions that wraps the drain log, with the log read back.
     - finding 4, drain log
     - pass
   * - `test=review5`
     - A's NAKs interleaved with completions of other transactions on its line and on a line with the same counter, until A takes the token at the threshold, then the release, checked to the cycle. Then a new use of a slot owner's ID (6.3) proceeds and completes while the old slot's deactivation acknowledgments are held, between two NAKs and a third of 7.1, first on a line with the same counter and then on the owner's line. The third NAK must escalate by count, the next request of 8.2 on the line must be NAKed, and COUNT_ESCALATIONS must count both escalations.
     - finding 5
     - pass
   * - `test=core_reset`
     - A core reset in mid-traffic with a slot in effect and a register read pending, a request in the first cycle after `dir_ready` rises, a register access after the reset, then ten more resets across register reads. Last, one core's activation acknowledgment held by the network across a reset and counted for the slot's first activation after it. Then seven reads of AGE_THRESHOLD (0x1010) whose master holds `reg_req` 60 `reg_clk` cycles past `reg_ack` and puts a write of 0x55 to PERSIST_THRESHOLD on the pins once `reg_ack` rises, with the core reset asserted for 3 to 5 cycles 4 to 50 core cycles into the access. `reg_ack` must rise once and stay high until `reg_req` falls, a read acknowledged before the sweep must return 0x1010 and one raised after the reset the reset value, and PERSIST_THRESHOLD must still read 12.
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
     - Each core in turn as the slice's oldest while the other three cores of its group of four make first requests a tick later, in the first ticks after reset. The oldest transaction always held by a token, and always NAKed by a slot, until it escalates by age, with STATUS read while the priority escalation waits and after it takes its slot. Completions during the head recompute, and a completion with a first request of the same ID in one cycle. A directory NAK of the oldest transaction past its age while another slot holds its line, and a directory NAK and a hold verdict of the oldest transaction in one cycle. Then each of the 64 cores in turn as the slice's oldest, with every transaction ID used. Last, the tick phase is measured from the first escalation at an age threshold of 0, and every core gets two first requests in one tick, the higher ID 63 or 65 cycles before the lower, which must be the head. Then two burst cases: the slice's oldest transaction completes while its core sends first requests in every cycle (for 6 and for 28 cycles after the completion), and the next oldest, a tick younger and past its age, must escalate at a directory NAK decided 22 cycles after the completion. Last, two cases for the stamp hold registers: a held first request and one merged with it in the next cycle must leave the stamp of the core's oldest transaction (ID 3 of the same bank) alone, and a stamp written straight to the bank after its held write went out must not be overwritten by that held write later. The very last case first-requests IDs 3, 7, 11 and 15 of core 52 (lane 3 of every stamp bank) just before a tick boundary, while core 52 completes a transaction in every cycle, so their stamps stay in the hold registers past the boundary as first requests of the other lanes join them. Each of the four is a tick older than transaction 49.0 and must escalate by age in turn. After it, 57.2, the only transaction of core 57, completes in cycle m, and 57.9 is first requested in cycle m + 1, so that it is merged into the recompute that the completion started. 57.4 follows seven cycles later in the same tick and is then the core's head by its lower ID. It must escalate by age at a hold verdict, and the token holder's probe is NAKed. Last, two cases in each stamp bank b, in which a completion of core 59 starts a recompute that finds 59.(4b + 3) alone, with no first request to merge, and 59.(4b) is first requested once the recompute has landed. When 59.(4b + 3) was first requested in the tick then running, 59.(4b) joins it in that tick and must become the head by its lower ID. When 59.(4b + 3) is a tick older, 59.(4b) must not replace it. Either way the slice's oldest must escalate by age at a hold verdict, and the token holder's probe is NAKed.
     - R2 cases 2 and 4, age tracking, pipeline model
     - pass
   * - `test=registers`
     - Every register's reset value, field widths, writes to read-only and unlisted addresses, every counter read and cleared, `STATUS` with tokens and a slot held, the enable cleared with tokens and a slot held, and every token entry held, so that one more NAK at the threshold grants nothing until a token is released. Then, after a second reset, the error inputs of `test=errors`: completion kinds 2 and 3 for a token holder and a slot owner, acknowledgments for a free slot, in the transfer cycle, with the wrong phase, duplicated while collecting, and after the collection.
     - register map, decision on disabling, token entries, completion kinds, phases
     - pass
   * - `test=stamp_wrap`
     - 21.8 is first requested in tick 16 and stays outstanding for more than 32,770 ticks, 8.4 million cycles that are idle but for the cases here. First side, just after tick 2^15: core 21 makes first requests in every stamp bank (three of them in 21.8's bank) and one core at each level of the find-oldest tree makes one, so every compare on the path of 21.8 meets a stamp with bit 15 set while its own is clear. A completion of core 21 starts a recompute, and 21.8 must escalate by age at a hold verdict. Second side: 21.10 is first requested on 21.8's line 32,772 ticks after 21.8 and is the older of the two. It must escalate by age at a NAK verdict from 21.8's slot, before any completion of core 21 and again after one, and take the line's slot once 21.8 completes.
     - age tracking (ages compared modulo 2^16)
     - pass, since the RTL change for this run

Besides seed 1, which sign-off uses, we ran the eleven short runs with seeds 2 to 10, and with Verilator's initial values set to all ones and to random values, from a local build of the same sources built as sign-off builds them. All 121 runs passed. `test=stamp_wrap` ran with seed 1 only, from zeros and, in the mutation check's first runs, from all ones.

A fault found by the stamp wrap run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`test=stamp_wrap` failed on the RTL as it was frozen. On the second side, 21.10 is first requested 32,772 ticks after 21.8. By "Interface of the forward-progress arbiter" (section "Age tracking") it is then the older of the two and the head of core 21 within 12 cycles. The RTL writes a first request into a core's head register only when the core has nothing else outstanding, or when the head carries the same tick and a higher transaction ID, because a new stamp can otherwise never be the older one. Past 2^15 ticks it can, and the head of core 21 stays 21.8 until the core's next completion starts a recompute. The NAK verdict of 21.10, 546 cycles after its first request, makes no escalation by age:

.. code-block:: text

   ERROR cycle 8394467: stamp_wrap: 21.10, first requested in cycle 8393828, 32772 ticks after 21.8, has no escalation by age at its NAK verdict in cycle 8394374, with no completion of core 21 since its first request (STATUS 00000081)
   ERROR cycle 8394548: STATUS reads 00000081, expected 00080081
   BENCH FAIL 2 errors

Both lines report the same fault. After a completion of core 21 the recompute takes 21.10 as the head, it escalates at its next NAK verdict, and the rest of the run passes.

The interface is right and the RTL was changed. A first request now also replaces its core's head when the modulo comparison finds it older than the head, and the recompute's merge lets it beat a bank minimum that it finds older in the same way. With the change, all twelve runs pass (`signoff run signoff/fpa.toml --only design,bench -j 4`, 83 s).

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

`test=stamp_wrap` runs 8,395,989 cycles. The others are short, and the longest of them, `test=oldest`, runs about 44,570 cycles against its watchdog of 50,000. The design costs about 8.7 us of simulation per cycle, idle or not, and the run needs 2^15 ticks of 256 cycles, so it cannot be made much shorter. Sign-off gives no way to keep a run out of the mutation check: every run of the bench, and of any extra bench, counts for coverage and mutants. The mutation check times each run twice with no mutant on, and then tries the runs shortest first, so the long run is reached only by a mutant that every other run misses.

We measured the function checks on our host with `-j 4`, beside place-and-route jobs of other blocks, with the testbench as it now stands and the changed RTL (`signoff run signoff/fpa.toml --only design,bench`, then `--only coverage,mutants`):

.. list-table::
   :header-rows: 1

   * - Check
     - Before `test=stamp_wrap`
     - Now
   * - bench (build and twelve runs)
     - 37 s
     - 83 s
   * - coverage
     - 38 s
     - 94 s
   * - mutants
     - 189 s
     - 500 s

`test=stamp_wrap` took 65 to 73 s of processor time in the bench check, 74 s with coverage, and 82 s on the RTL as Yosys reads it for the mutation check, where the other eleven runs take 1.3 s together. Sign-off notes that the runs take over the 40 s it aims at. The function step of CI grows by about 5 minutes.

Gate simulation repeats every run from four starts on the synthesized and on the final netlist. For its time alone, we ran sign-off's gatesim check on a synthesized netlist of the frozen RTL from a working build of the flow, before the RTL change. `test=stamp_wrap` took 256 to 265 s from each start, at about 35 us per cycle, under the check's limit of 20 minutes for a run. The eight executions add about 35 minutes of processor time to a whole sign-off run.

Mutants and coverage
--------------------

With the RTL changed for `test=stamp_wrap`, `signoff run signoff/fpa.toml --only coverage,mutants -j 4` passed both checks. The last column gives the figures of `make ci` on a clean checkout of commit 916276f (record "CI on a clean checkout of commit 916276f"), before the runs of this change.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
     - Before
   * - lines
     - 99.3% (803 of 809)
     - 90%
     - 99.3%
   * - branches
     - 98.3% (347 of 353)
     - 90%
     - 98.3%
   * - mutants over all modules
     - 30 of 30 caught, 3 more proved equivalent
     - 85%
     - 27 of 30
   * - mutants in control logic
     - 20 of 20 caught, 2 more proved equivalent
     - 70%
     - 19 of 20

The configuration lists no coverage exclusion. No mutant of this draw survives. The four survivors of the earlier runs are caught as follows. For each we also applied the mutant by hand to a copy of the RTL, built the testbench on it as sign-off does, and ran the run that should catch it:

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - Mutant
     - Run
     - Copy of the RTL with the mutant
     - Real RTL
   * - The sign term of the stamp compare stuck at 0, in bank 2's lane minimum (lane 0 against lane 2)
     - `test=stamp_wrap`
     - fails at the first side: no escalation by age of 21.8, and the token holder's probe proceeds (cycle 8,388,965). A second copy with the term stuck at 0 in every compare fails the same way.
     - passes, since the RTL change
   * - `~tick_moved` stuck at 0 in the `current` flag that a merged first request loads
     - `test=oldest`
     - fails with 4 errors: no escalation by age of 57.4, probe 58.1 proceeds, AGE_ESCALATIONS 273 against 274
     - passes
   * - `lookup_age_own` stuck at 0 in the bypass of a priority escalation loaded in the same cycle
     - `test=review3`
     - fails with 71 errors: the priority escalation of 50.0 outlives its completion and takes a slot, so table reads start with no drain owed and the token holder 51.1 is NAKed
     - passes
   * - `enqueue_possible` stuck at 1 in the owner load of queue position 36
     - `test=review2`
     - fails: COUNT_ESCALATIONS reads 197 against 234. A second copy with the fault at every position reads 170.
     - passes

Two of the earlier reasons for these survivors were wrong. The owner flops of the write position load whenever an escalation may come and the queue is not full. With the fault they load in every cycle, and the write position of a full queue is the head's. The head's owner is then overwritten by the owner of the last request, so the head's completion does not cancel the entry, and the next escalation of that last requester is taken as already queued. For `lookup_age_own`, the drawn mutant sits in the bypass of the priority escalation, not in that of the wait queue. It is read when the escalating transaction's completion is decided in the cycle after its escalation by age, which the directory causes by completing a transaction one cycle after a retry. Each of the four shows at the ports, so none is listed as logic that no port sequence can observe.

Each change of the RTL draws some mutants afresh. Earlier draws left survivors in the first-level minimum of the find-oldest tree, in the `current` flag of one core's head, and in the hold registers of the stamp banks (lane 3's mask and stamp, and a register kept valid after its write). The runs now cover each of them, and copies of the RTL with those faults fail `test=oldest`. One more earlier survivor, `pending[61]` stuck in the pick of the next core to recompute, is not in this draw and has no run of its own. It delays one recompute by a cycle, which stays inside the find-oldest lag that the interface allows.

A fault that the draw left out: the current flag of a recomputed head
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw leaves most lines of the RTL out, so a run that catches every drawn mutant can still miss a fault in another line. One such line compares each bank's recomputed stamp with the tick (`stamp_current` in the age tracker's bank minimum), which marks a head that a recompute lands, with no first request to merge, as current. Without it, Verilator leaves the flag at 0. A first request of the same core in the same tick with a lower transaction ID then leaves the head as it was, although the interface makes it the core's head ("Interface of the forward-progress arbiter", section "Age tracking"), so it does not escalate by age while the other transaction is outstanding. The merged case of `test=oldest` (57.9) takes the flag from the merge instead, and its case of two first requests in one tick for every core lands the higher ID with no first request after it, so neither reaches this line.

The last eight cases of `test=oldest` (see "Runs") cover the flag in each stamp bank, with both values. Copies of the RTL, each built with the testbench as sign-off builds it and run with `+test=oldest`:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy of the RTL
     - `test=oldest`
   * - the line taken out
     - fails with 13 errors: in the current case of every bank, no escalation by age of 59.(4b), and the token holder's probe 60.1 proceeds; AGE_ESCALATIONS reads 278 against 282
   * - the flag stuck at 1 in every bank
     - fails with 13 errors: in the older case of every bank, no escalation by age of 59.(4b + 3), and the probe proceeds
   * - the flag stuck at 0 in bank 2 only
     - fails with 4 errors, in bank 2's current case
   * - the RTL as it stands
     - passes with seeds 1, 2, 3 and 7, and all eight cases escalate by age

With these cases, `signoff run signoff/fpa.toml --only lock,design,bench,coverage,mutants` passed on the testbench of commit b5d543c: all twelve runs (100 s of simulation), 99.26% of lines (804 of 810), 98.3% of branches (347 of 353), 30 of 30 mutants caught with 2 more proved equivalent, and 20 of 20 in control logic with 2 more proved equivalent. The gate simulation of the new cases on the synthesized and final netlists has not been run: release 1.1's sign-off ran the testbench of commit b94f85d.

Reference model
---------------

`model/fpa_model.py` runs with plain `python3` and needs nothing beyond the standard library. `python3 model/fpa_model.py check LOG` reads the log of a run made with `+trace`, steps the interface's rules over every cycle of it, and reports each verdict, flit, acknowledgment or register read that they do not allow. We use it to check the scoreboard of the testbench: both judge the same run, and a disagreement is a fault of one of them. It uses the testbench's bounds for the free timing.

The model measures the tick phase from the ports alone. When a hold or NAK verdict of the slice's oldest transaction may or may not escalate by age, only because the tick boundary is unknown, it opens a priority escalation whose slot is not yet known. The first later verdict that shows the slot (a proceed over another core's token, or a NAK to another requester) closes the measurement, and the verdicts before it bound the boundary to a window of a few cycles. From then on, two first requests that both lie at least 12 cycles (the interface's find-oldest lag) clear of that window are compared by tick, core and transaction ID. The 12 cycles are our choice and are not derived from the RTL, whose stamp is taken a stage or two after the first request. While a measurement is open, any other escalation, a directory NAK on the line, a write of CONTROL or AGE_THRESHOLD, a read of AGE_ESCALATIONS or the end of the trace is reported as a model error, so an undecided case never passes.

On traces of the twelve runs with seeds 1, 2 and 3 (the testbench of commit 9454d9c built with Verilator), the model agrees with the testbench on every run, with no difference. Before the tick phase was measured, it reported 256, 216 and 237 differences in `test=oldest` after the measurement. With the order of a tie inside a core flipped in the model, it reports 77 differences on the seed-1 trace of `test=oldest`. The model compares by tick over a slightly wider span of first requests than the testbench (26 to 234 cycles after the testbench's estimate of the boundary, against 40 to 216), and found no difference there. Neither side judges the drain's table reads after a measured slot is freed.

For the testbench of commit 8403545 we checked only the seed-1 traces of the four runs that changed (`test=review2`, `test=review3`, `test=oldest` and `test=registers` with the error inputs). The model agrees on three of them. In `test=review3` it expects AGE_ESCALATIONS 0 where the design reads 1, in the case where the owner completes one cycle after its retry. The model makes no allowance there for the find-oldest lag, which permits either count. It also compares ages without the modulo 2^16, so we did not run it on `test=stamp_wrap`.

For the testbench of commit b5d543c we checked the seed-1 trace of `test=oldest` only, the one run that changed: the model reports no error. On the trace of the same run on the copy of the RTL without the `stamp_current` line, it reports the four probes that proceed and AGE_ESCALATIONS reading 278 against 282, as the testbench does. The other runs' traces were not checked again.

`python3 model/fpa_model.py cases` writes `tests/cases/lines.hex`, the lines used by the directed runs: 96 lines on distinct counter words, then a group of lines on one word (two on one byte, two on other bytes), and 28 more lines on distinct words. The testbench checks its own line hash against the file when it loads it.

Not checked
-----------

- Event counters saturate at 0xFFFFFFFF only after 2^32 events, which no run reaches.
- The rule that no token is granted on a line named by the priority escalation is not checked, because the escalation takes the line's slot within a few cycles and the scoreboard cannot tell the two apart in that window.
- The round-robin order of waiting flits and of waiting drains is not checked.
- The drain-log time field is checked only for its spacing between entries, within two cycles.
- The stamp collision scenario shows an undefined read only when it is taken as an older stamp. Verilator gives an undefined word as 0 by default, or as all ones, and both read as older than every stamp in the run. A read taken as a younger stamp would not be seen.
- We have not judged the testbench on a netlist beyond the gate-level timing run described under "Build and simulation time".
- The modulo compare of ages is judged only on the compares that the head of core 21 passes through: its bank's lane minimum, the bank minimum and the three levels of the tree. Ages of 2^16 ticks or more, which would wrap, are never reached.
- During the idle stretch of `test=stamp_wrap` only the quiet outputs and `dir_ready` are checked.
- The testbench's reset tracking expects `dir_ready` low once `rst_n` has risen, so every core reset it applies is at least 3 cycles long. The interface gives no minimum width for `rst_n`, and shorter pulses are not run.
- The register master drives `reg_req` with a nonblocking assignment at a `reg_clk` edge, and the pin flop takes it at that same edge, so every access starts one `reg_clk` cycle earlier than with a master whose outputs change after the edge.
- The four-state reset check applies both resets with both clocks running. The core reset alone keeps the register access state while an acknowledged request is up, so a power-up with `rst_n` alone, or with `reg_clk` stopped, would leave that state unknown in a four-state simulation until the port reset clears the request. This is by reasoning and was not simulated.
