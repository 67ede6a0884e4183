Protocol models
===============

The forward-progress protocol of "Interface of the forward-progress arbiter" (the interface note below) was model-checked in Murphi with two small models, checked by rumur. The message model, `model/fpa_messages.m`, follows requests, directory NAKs, completions, tokens, slots, the drain, broadcasts, acknowledgments and phases as atomic steps. The pipeline model, `model/fpa_pipeline.m`, steps the request and completion pipelines one cycle per rule with the token table, the slots, the wait queue, the priority escalation, the counter read-modify-write and the head recompute. Both are sized at the point where two transactions meet on a line. Every field that carries no state is undefined, so that equivalent states merge.

Message model
-------------

Each agent is a core with one transaction ID, so the two agents are two transactions that can meet on one line. An agent starts a transaction on either line and sends its first request. The arbiter answers by the verdict rules of the interface note, and the directory replays a held or NAKed request. A proceeded request either enters the transaction table or is NAKed by the directory. A request in the table later completes. Directory NAKs and completions pass through a channel of one message, which the arbiter takes in order.

The arbiter keeps one counter per line, the token table, the slots with their steps, the wait queue, the priority escalation and the drain sequencer. A slot is allocated, waits until every request that it could not stop has entered the table, drains, sends its activation, collects the acknowledgments, stands in effect, sends its deactivation and collects again. The drain reads the entries of a walk in any order, with one read outstanding, and walks again after a walk that found a transaction of another owner on the line. Every core has its own in-order flit queue. Acknowledgments are either taken as the core takes the flit, or placed in a per-core pool in which they may overtake each other. The age tracker is reduced to the order of the outstanding transactions and one step in which the oldest passes the age threshold.

A core reset clears the arbiter, turns every slot into a reset deactivation with phase 0, and drops the response of a table read still in flight. `dir_ready` rises when every slot is free again.

A message that the state does not expect is an error. This covers an activation of a slot already in effect at a core, a deactivation of a slot not in effect (other than a reset deactivation), an owner completion in a slot step that has no outcome for it, a completion that leaves its transaction with a token, an open slot or an escalation, and a slot allocated for a finished transaction.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Note
   * - `AGENT_COUNT`
     - 2
     - cores, each with one transaction ID (scalarset)
   * - `LINE_COUNT`
     - 2
     - scalarset, 1 in the reset run
   * - `TOKEN_COUNT`, `SLOT_COUNT`, `QUEUE_DEPTH`
     - 1, 1, 1
     -
   * - `RESERVE_THRESHOLD`, `PERSIST_THRESHOLD`
     - 1, 2
     - counters saturate at 2
   * - `CHANNEL_DEPTH`, `FLIT_DEPTH`
     - 1, 1
     - completion port, flits queued for each core
   * - `ACK_DELAY`, `ACK_DEPTH`
     - false, 1
     - true and 2 in the reset run
   * - `RESET_LIMIT`
     - 0
     - 1 in the reset run

Pipeline model
--------------

One rule firing is one clock cycle. The inputs of a cycle are a directory NAK or completion entering C1, a request in R2, and which transaction find-oldest names as over the age threshold. R0, R1 and C0 only register and copy, so they are not modelled. A new use of a transaction ID at the directory is a rule of its own, because it changes no arbiter state.

The model has three parts, selected by constants, and each part runs alone:

- Tables. C3 decides each directory NAK with its C2 lookups and the bypass of the grant and the allocation made in the C2 cycle. It grants tokens, releases them at the holder's completion, and escalates by count or by age. Slots are allocated one per cycle, the priority escalation first, then a direct allocation, then the queue head. R2 compares every transaction and line against the registered tables with the same-cycle bypass of the grant and the allocation, and R3 registers the verdict. A hold or NAK verdict of the transaction named by find-oldest escalates in R3.
- Counters. Both lines share one counter word (bytes 0 and 1). C1 reads the word, C2 merges it, and C3 increments or clears one byte and writes it back. A read in the cycle of a write to its word returns an undefined word. The merge takes the whole word in write-back, else the whole word written in the read cycle, else the read data.
- Ages. Two transaction IDs of one core, with stamps from a tick count. A completion clears its outstanding bit and starts a recompute from a fresh stamp read masked by the outstanding bits, which lands two cycles later. A first request writes its stamp and is merged into the head and into every recompute in flight. A stamp write that meets a stamp read waits in the hold register, and the read takes the held stamps.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Note
   * - `TXN_COUNT`
     - 2
     - scalarset in the tables and counters parts
   * - `LINE_COUNT`
     - 2
     - one counter word
   * - `TOKEN_COUNT`, `SLOT_COUNT`
     - 2, 2
     - scalarsets
   * - wait queue
     - 1 entry
     -
   * - `RESERVE_THRESHOLD`, `PERSIST_THRESHOLD`, `COUNT_MAX`
     - 1, 2, 2
     -
   * - `TICK_MAX`
     - 2
     - the tick count stops there

What the models leave out
-------------------------

Every run must finish in five minutes on two threads, and the full models did not. We made these cuts:

- The message model has one token and one slot. A run with two of each had explored 10.8 million states after 168 s with its queue still growing, so we stopped it. Two tokens or two slots on one line therefore cannot arise there, and that property is checked by the pipeline model.
- The message model's reset run has one line. A version with two lines (and checking fields since removed) had explored 18.7 million states after 242 s and was stopped at the limit. With two lines and no age escalation it finished (13.2 million states in 162 s) but could not reach the covers of the age escalation. With one line every transaction meets on it, and the reset deactivations, phases and late acknowledgments are unchanged.
- The pipeline model frees a slot only in its owner's completion cycle, as for a slot whose activation has not been offered. A version that also let the slot wait for its deactivation, with a free in any later cycle, was stopped at the 300 s limit after more than 400,000 states. The later free, and the reuse of an ID during it, are in the message model.
- The tables part carries no counter values. Each directory NAK reaches neither threshold, the reserve threshold or the persistent threshold, freely, which covers every counter history. The counters part has no tables, and each completion may or may not clear its line's counter. A first version with both in one part, and with the later free described above, was stopped at the limit after 2.4 million states.
- Two transactions cannot build the cases that need a third: an escalation by age from a verdict while the priority escalation holds another transaction, and such an escalation meeting a directory NAK's escalation of a third transaction at the queue in the same cycle.
- The wait queue holds one entry in both models, with no head fetch.
- Neither model has the writeback class, the arbiter enable, completion kinds 2 and 3, register writes or the find-oldest tree across cores. In the tables part any transaction may be named as the oldest in any cycle, which covers the lag of the tree.
- The drain waits for every proceeded request to enter the table instead of counting 8 cycles, which is the directory's side of the interface.
- Rumur checks a liveness property as "a state with the property can always be reached". This finds deadlock, but not starvation under an unfair schedule.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Kind
   * - one token per line
     - pipeline (tables)
     - ownership
   * - one slot per line
     - pipeline (tables)
     - ownership
   * - slots and tokens belong to live transactions
     - pipeline (tables)
     - ownership
   * - one escalation per transaction (queue, slot and priority escalation)
     - pipeline (tables)
     - ownership
   * - slot allocated only for a live transaction, never a second slot on a line, never on the priority escalation's line for another transaction
     - messages
     - ownership
   * - a completion leaves its transaction with no token, open slot, queue entry or priority escalation
     - messages
     - ownership
   * - verdict equals the tables standing in its decision cycle
     - pipeline (tables)
     - order
   * - counters hold the NAKs since their last clear, and every word written back equals them
     - pipeline (counters)
     - data
   * - a directory NAK stays counted until its line's owner completes
     - messages
     - data
   * - head is the oldest outstanding transaction once no recompute is in flight
     - pipeline (ages)
     - data
   * - the priority escalation holds the oldest transaction
     - messages
     - order
   * - no other transaction on the line once activated
     - messages
     - order
   * - no request in effect at a core after a slot is freed or `dir_ready` rises
     - messages
     - order
   * - the slice can always return to idle
     - messages
     - deadlock
   * - no state without a rule that changes it
     - both
     - deadlock

Each model also has covers for the cases that the review named (for example a completion between a table read and its response, a token and a slot of different transactions on one line, the forwarding of each kind, and a request held in the cycle of its token's grant). A cover that is never reached is an error in rumur, so every run below reached all of its covers.

Running
-------

`make model` at the top calls `make -C model`, which builds every configuration under `build/model` and runs the Python self-test. `make -C model broken` runs the broken variants. Each configuration is the model with some constants set by `sed`, and every setting is looked up in the result, so a misspelt constant stops the build. rumur (the Debian package of that name) generates C with `--threads 2 --deadlock-detection stuttering`, which is compiled with `cc -std=c11 -O2 -mcx16` and `-lpthread` and run under a 300 s limit. A run fails on any error, deadlock, unreached cover, or on the limit.

Results
-------

The last runs were made with rumur 2025.02.02 on two threads, by `make -C model all broken` with two jobs at commit 9812d67 of release 1.1. The models and the reference model have not changed since release 1.0.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Rules fired
     - Time
   * - `messages`
     - as listed above
     - 5,330,822
     - 24,999,306
     - 102 s
   * - `messages_reset`
     - `RESET_LIMIT=1 ACK_DELAY=true ACK_DEPTH=2 LINE_COUNT=1`
     - 4,530,258
     - 25,985,217
     - 97 s
   * - `pipeline`
     - tables part
     - 99,868
     - 3,261,112
     - 31 s
   * - `pipeline_counters`
     - `TABLES=false COUNTERS=true`
     - 14,089
     - 104,915
     - 0 s
   * - `pipeline_ages`
     - `TABLES=false AGES=true`
     - 2,420
     - 17,538
     - 0 s

Each reported "No error found" with every cover reached. The whole target, the broken variants and the self-test included, took 2 min 47 s with compilation. The states and rules fired are those of the runs made for release 1.0.

`make -C model` also runs `python3 model/fpa_model.py --selftest`, which writes seven port traces by hand and checks each with the reference model, once as written and once with one output changed. Each must pass as written and fail when changed. The scenarios are a hold in the cycle of the token's grant, a holder's completion between two NAKs on one counter word, a stale wait-queue entry after all 16 slots were busy, the oldest transaction held until it escalates by age, two completions of one core in consecutive cycles before another core's transaction escalates, a directory NAK and a hold verdict of the oldest transaction in one cycle, and a tie inside one core (two first requests 75 cycles apart in one tick, after the tick phase was measured at an age threshold of 0) that goes to the lower ID. All seven passed, and the changed traces gave one error each.

After these changes we also ran `python3 model/fpa_model.py check` on the 13 bench traces then in `build/tb` (one for each run of "Verification plan" and one more), and it reported no error.

Broken variants
---------------

Each variant clears one guard constant and must fail with the expected message, which `make -C model broken` checks.

.. list-table::
   :header-rows: 1

   * - Variant
     - Guard cleared
     - Reported
     - States before the error
   * - `no_request_bypass`
     - R2 sees the grant and allocation of its own cycle
     - verdict differs from the tables standing in its decision cycle
     - 56
   * - `no_decision_bypass`
     - C3 sees the grant and allocation of its C2 cycle
     - invariant "one token per line"
     - 1,780
   * - `no_head_line_check`
     - queue head dropped when its line has a slot
     - invariant "one slot per line"
     - 11,853
   * - `no_same_cycle_cancel`
     - a completion in C3 stops allocations for its transaction in that cycle
     - invariant "slots and tokens belong to live transactions"
     - 2,135
   * - `no_escalation_merge`
     - a verdict's escalation yields to a NAK's escalation of the same transaction
     - invariant "one escalation per transaction"
     - 1,651
   * - `byte_forward`
     - whole-word forwarding (the merge takes only the written byte)
     - read of undefined value (a byte of a collided read)
     - 3,058
   * - `no_collision_forward`
     - forwarding of the write made in the read cycle
     - read of undefined value
     - 159
   * - `head_only_recompute`
     - every completion starts a recompute (only the head's does)
     - invariant "head is the oldest outstanding transaction once quiet"
     - 124
   * - `no_write_hold`
     - a stamp write that meets a stamp read waits in the hold register
     - read of undefined value
     - 357
   * - `no_owner_proceed`
     - the owner of a line's persistent request proceeds past its token
     - deadlock
     - 14,419
   * - `no_queue_cancel`
     - a completion cancels its wait-queue entry
     - completion leaves its transaction holding a token, slot or escalation
     - 4,165
   * - `no_stop_on_completion`
     - the owner's completion ends its request before the activation
     - completion leaves its transaction holding a token, slot or escalation
     - 294
   * - `no_rewalk`
     - the drain walks again after a walk that found a transaction
     - invariant "no other transaction on the line once activated"
     - 9,538
   * - `clearing_completions`
     - only the owner's completion clears a counter
     - invariant "a directory NAK stays counted until its line's owner completes"
     - 253
   * - `no_reset_deactivation`
     - reset deactivations before `dir_ready` rises (with one reset)
     - request left in effect after a core reset
     - 29,822

All 15 failed as expected, each within a second, in the run made after the hold register replaced the repeated stamp read, which the table gives, and again at commit 9812d67 of release 1.1. The number of states before the error varies from run to run, because two threads search at once. To check the target itself, we ran it once on a variant with no guard cleared (the ages part), and it failed as it should. In `no_owner_proceed` the two transactions stop for good, one held by the other's token and the other NAKed by the first one's slot, which is the first finding of "Design review". In `no_escalation_merge` a transaction is held by the other's token, and its directory NAK and the hold verdict of its replay both escalate it by age in one cycle, so it ends in the priority escalation and the wait queue at once.

Findings and decisions
----------------------

The models were written from "Interface of the forward-progress arbiter". Writing and running them forced these decisions:

- **Escalations by age of one transaction in one cycle.** A directory NAK of the oldest transaction and a hold or NAK verdict to its replay, taken in the same port cycle, decide in the same cycle (the NAK's C3 and the verdict's R3). The rule that a transaction in the priority escalation or the queue is not escalated again looks at the state before that cycle, so both were made (variant `no_escalation_merge`). We decided that only the NAK's escalation is made. An escalation from a verdict also had no stated place in the one allocation and the one queue write of a cycle. We decided that it never allocates a slot directly. It takes the priority escalation when that is empty, else it joins the queue, and it is dropped and made again at the next hold or NAK verdict when a NAK's escalation joins the queue in the same cycle. The RTL already behaves this way, and it also drops a verdict's escalation in the cycle of a completion of the same transaction. The interface note needs these rules in its section Escalation. The model reaches only the NAK case, because the others need a third transaction or a new use of an ID in the port cycle of its completion.
- **A slot whose owner has completed.** After the activation, the owner's completion leaves the slot sending its deactivation, and the ID can be used again meanwhile. We take the slot as no longer owned, so the new use can escalate, as the RTL does. The message model finds no deadlock with that reading. Neither model can show two persistent requests on a line under it (one slot in the message model, slots freed at once in the pipeline model), so that part rests on the stated rules: a count escalation on a line with a slot is dropped, and the priority escalation and the queue head wait until the line has no slot.
- **Acknowledgments from before a core reset.** The reset run reaches an acknowledgment of an activation sent before the reset that is counted for the slot's first activation after it, which also carries phase 1, before the core has taken that flit. The interface note names only the phase-0 case. Nothing stays in effect, because the core still holds the flit and takes it before any later flit of the slot. With one place in each acknowledgment pool the reset run first stopped on "acknowledgment pool overflow", because a core then has two acknowledgments of one slot in flight, so the reset run uses two.
- **The priority escalation after it takes its slot.** Both models empty it when it takes its slot, as the interface note now says, so STATUS [19] is 1 only while it waits.

The models also confirm the fixes of "Design review": the owner of a persistent request proceeds past a token (finding 1), completions cancel queue entries and the head drops entries whose line has a slot (finding 2 and the second reading's case 1), the owner's completion ends its request at every step (finding 3), the drain walks again instead of waiting (finding 4), other completions never clear a counter (finding 5), the reset deactivations (finding 6), whole-word forwarding (finding 9 and case 3), the age test on verdicts (case 2) and the recompute restarted by every completion (case 4). Each of these scenarios is also a testbench run listed in "Verification plan".
