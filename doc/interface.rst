Interface of the forward-progress arbiter
=========================================

The arbiter `fpa` watches the request and completion streams of one directory slice and answers every request with a verdict four cycles later. This note gives everything that can be seen at its ports and registers, cycle by cycle where the directory depends on it. The testbench is written from this note alone.

Cycles are counted in `core_clk`. "Cycle n" is the clock period that ends with rising edge n, and an input is sampled at that edge. A flop loaded at edge n shows its new value in cycle n+1.

Ports
-----

Every input is driven by `BUFx2_ASAP7_75t_R` and every output is loaded with 4 fF. All `dir_`, `net_` and `drn_` ports are timed to `core_clk`, the `reg_` ports to `reg_clk`.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - `clk`
     - in
     - 1
     - core clock, 900 MHz (1.111 ns)
   * - `rst_n`
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - `reg_clk`
     - in
     - 1
     - register port clock, 100 MHz, asynchronous to `clk`
   * - `reg_rst_n`
     - in
     - 1
     - register port reset, active low, asynchronous at the pin
   * - `dir_req_valid`
     - in
     - 1
     - a request is presented this cycle
   * - `dir_req_data`
     - in
     - 64
     - request word
   * - `dir_cpl_valid`
     - in
     - 1
     - a completion or NAK is presented this cycle
   * - `dir_cpl_data`
     - in
     - 64
     - completion word
   * - `dir_vrd_valid`
     - out
     - 1
     - a verdict is presented this cycle
   * - `dir_vrd_code`
     - out
     - 2
     - 0 proceed, 1 hold, 2 NAK (3 is never sent)
   * - `dir_vrd_core`
     - out
     - 6
     - core of the request that the verdict answers
   * - `dir_vrd_txn`
     - out
     - 4
     - transaction ID of that request
   * - `dir_ready`
     - out
     - 1
     - the arbiter takes requests and completions
   * - `net_tx_valid`
     - out
     - 1
     - a broadcast flit is offered
   * - `net_tx_data`
     - out
     - 128
     - broadcast flit
   * - `net_tx_ready`
     - in
     - 1
     - the network takes the flit
   * - `net_ack_valid`
     - in
     - 1
     - an acknowledgment is presented this cycle
   * - `net_ack_core`
     - in
     - 6
     - acknowledging core
   * - `net_ack_slot`
     - in
     - 4
     - slot acknowledged
   * - `net_ack_phase`
     - in
     - 1
     - phase of the broadcast acknowledged
   * - `drn_rd_valid`
     - out
     - 1
     - a transaction-table read is offered
   * - `drn_rd_index`
     - out
     - 6
     - table entry to read
   * - `drn_rd_ready`
     - in
     - 1
     - the directory takes the read
   * - `drn_rsp_valid`
     - in
     - 1
     - a read response is presented this cycle
   * - `drn_rsp_data`
     - in
     - 61
     - table entry
   * - `reg_req`
     - in
     - 1
     - register access request (four-phase)
   * - `reg_we`
     - in
     - 1
     - write when 1, read when 0
   * - `reg_addr`
     - in
     - 12
     - register word address
   * - `reg_wdata`
     - in
     - 32
     - write data
   * - `reg_ack`
     - out
     - 1
     - register access acknowledge (four-phase)
   * - `reg_rdata`
     - out
     - 32
     - read data, valid while `reg_ack` is high
   * - `scan_en`
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - `scan_in`
     - in
     - 9
     - scan chain inputs (chains 0 to 7 in `core_clk`, chain 8 in `reg_clk`)
   * - `scan_out`
     - out
     - 9
     - scan chain outputs, driven low until the chains are stitched

Words
-----

Request word (`dir_req_data`):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [49:0]
     - line address (physical address [55:6])
   * - [55:50]
     - core
   * - [59:56]
     - transaction ID
   * - [63:60]
     - opcode

Completion word (`dir_cpl_data`):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [49:0]
     - line address
   * - [55:50]
     - core
   * - [59:56]
     - transaction ID
   * - [61:60]
     - kind: 0 completion, 1 NAK, 2 and 3 protocol errors
   * - [63:62]
     - access class (as in the opcode table)

A completion of kind 2 or 3 increments the protocol-error counter and has no other effect.

Opcodes and classes. The class is 0 read, 1 write, 2 maintenance, 3 writeback. Requests of the writeback class always proceed, because a held writeback can block the token holder's own transaction.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Class
   * - 0
     - ReadShared
     - read
   * - 1
     - ReadClean
     - read
   * - 2
     - ReadOnce
     - read
   * - 3
     - ReadNotSharedDirty
     - read
   * - 4
     - ReadUnique
     - write
   * - 5
     - CleanUnique
     - write
   * - 6
     - MakeUnique
     - write
   * - 7
     - WriteUniquePartial
     - write
   * - 8
     - WriteUniqueFull
     - write
   * - 9
     - CleanShared
     - maintenance
   * - 10
     - CleanInvalid
     - maintenance
   * - 11
     - MakeInvalid
     - maintenance
   * - 12
     - WriteBackFull
     - writeback
   * - 13
     - WriteBackPartial
     - writeback
   * - 14
     - WriteCleanFull
     - writeback
   * - 15
     - Evict
     - writeback

Broadcast flit (`net_tx_data`):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [1:0]
     - kind: 1 activate, 2 deactivate (0 and 3 are never sent)
   * - [5:2]
     - slot
   * - [6]
     - phase
   * - [7]
     - reset deactivation: the slot is cleared at every core whatever its line
   * - [57:8]
     - line address (0 in a reset deactivation)
   * - [63:58]
     - owner core (0 in a reset deactivation)
   * - [67:64]
     - owner transaction ID (0 in a reset deactivation)
   * - [69:68]
     - owner's access class (0 in a reset deactivation)
   * - [127:70]
     - reserved, driven 0

The link is 128 bits wide for the network's other users, and a flit needs 70 of them, so bits [127:70] are reserved and driven low.

Transaction-table entry (`drn_rsp_data`):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [60]
     - entry valid
   * - [59:10]
     - line address
   * - [9:4]
     - core
   * - [3:0]
     - transaction ID

Wait-queue entry (internal, 64 bits): line [49:0], core [55:50], transaction ID [59:56], class [61:60], and [63:62] written 0.

Drain-log entry (46 bits): time [25:0] (the low 26 bits of a free-running cycle count), slot [29:26], table index [35:30], transaction ID [39:36], core [45:40].

Directory pipeline
------------------

A request is taken in cycle n when `dir_req_valid` and `dir_ready` are both high. Its verdict is presented in cycle n+4, with `dir_vrd_valid` high and the request's core and transaction ID. Exactly one verdict is given for every request taken, and the rate is one request per cycle with no stall. `dir_vrd_valid` is low in every cycle that answers no request.

The verdict is decided in cycle n+2 (the decision cycle) from the tokens and slots that stand in that cycle. A token or slot stands in cycle k if it was granted or allocated in cycle k or earlier and was not released or freed before cycle k. So a grant or allocation made in cycle k is seen by a request whose decision cycle is k, and a release in cycle k is seen only from decision cycle k+1. For a request on line L from transaction (core, txn), in order:

#. Proceed if the arbiter is disabled or the opcode is of the writeback class.
#. Proceed if L's slot was allocated for (core, txn), whoever holds L's token. This holds from the slot's allocation until it is freed, also after its owner has completed, so a new use of the ID proceeds on L while the old slot deactivates.
#. NAK if a persistent request of another transaction holds L, from the cycle of its slot's allocation to the cycle in which the slot is freed.
#. Hold if L's reservation token belongs to another transaction. The directory parks the request and replays it later.
#. Proceed otherwise.

A hold or NAK verdict ordered by the arbiter is never reported back on the completion port, so it does not count as a NAK.

A completion is taken in cycle m when `dir_cpl_valid` and `dir_ready` are both high. Its effects on tokens and slots are made in cycle m+3 (the completion's decision cycle):

- A directory NAK (kind 1) increments the line's counter, saturating at 255. It then may grant a token or escalate, as below.
- A completion (kind 0) releases L's token if (core, txn) holds it, and ends L's persistent request if (core, txn) owns it. A slot is owned by the transaction it was allocated for from its allocation until that transaction completes. In either case L's counter is cleared to 0. A completion of (core, txn) also cancels its wait-queue entry and priority escalation, if any, and ends the transaction for the age tracker.
- A completion of kind 2 or 3 is counted as a protocol error and dropped.

Nothing else changes a counter: other requesters' completions never clear it.

Counters are hashed. The hash of a line is the XOR of its address bits [11:0], [23:12], [35:24], [47:36] and [49:48] (zero-extended), 12 bits. Lines with the same hash share one counter. Events are applied to counters strictly in the order of their completion cycles, back to back, so a NAK and a completion on one counter word in consecutive cycles both take effect, each on its own byte.

Tokens
------

A directory NAK of (core, txn) on line L taken in cycle m grants a token in cycle m+3 when all of these hold:

- the arbiter is enabled,
- L's counter after the increment is at or above the reserve threshold,
- no token stands on L, counting grants made in cycles m+1 and m+2,
- no slot stands on L in cycle m+2 or earlier,
- the priority escalation does not name L for another transaction,
- neither escalation condition below holds for the NAK, whether or not the escalation is then accepted, and
- a token entry is free.

At most one token exists for a line. There are `TOKENS` token entries (16 in this design). A token is released only by its holder's completion.

Escalation
----------

A directory NAK of (core, txn) on L taken in cycle m escalates in cycle m+3 when the arbiter is enabled and either:

- L's counter after the increment is at or above the persistent threshold (escalation by count), or
- age escalation is enabled, (core, txn) is the slice's oldest outstanding transaction, and its age is above the age threshold (escalation by age).

A NAK that meets both conditions escalates by count.

A hold or NAK verdict to the slice's oldest transaction while it is above the age threshold also escalates it by age, in the cycle after the verdict's decision cycle. It makes no escalation when a directory NAK or a completion of the same transaction is decided in that cycle, and only the NAK's escalation is then made. An escalation from a verdict never allocates a slot directly. It goes into the priority escalation if that is empty and not loaded by a directory NAK in the same cycle. Otherwise it joins the wait queue, unless an escalation of a directory NAK joins the queue in the same cycle. It is then dropped without being counted, and it is made again at the transaction's next hold or NAK verdict.

An escalation is not made when the transaction already owns a slot, has an entry in the wait queue, or is in the priority escalation. A slot stops counting as owned when its owner completes, so a new use of the ID can escalate while that slot still sends its deactivation. Otherwise:

- An escalation by age goes into the priority escalation if it is empty. The priority escalation takes a free slot ahead of the wait queue as soon as its line has no slot, and while it names L no token is granted on L to another transaction. It is emptied when it takes its slot, as an entry leaves the wait queue, and cancelled by its transaction's completion before that. STATUS [19] is therefore 1 only while it waits.
- An escalation of a directory NAK by count, or by age while the priority escalation is taken, allocates a slot in its decision cycle when L has no slot, a slot is free, the wait queue is empty and the priority escalation allocates nothing in that cycle. Otherwise it joins the wait queue.
- A count escalation on a line that already has a slot is dropped, because that slot already holds the line off for every other requester.
- When the wait queue is full, the escalation is dropped and counted as a queue-full retry. It is tried again at that transaction's next directory NAK.

The wait queue holds 64 entries in order. At its head, an entry is dropped if its transaction completed after it was queued, or if its line already has a slot. Otherwise it takes the next free slot. One slot at most is allocated in any cycle: the priority escalation first, then a direct allocation, then the queue head. It is the lowest-numbered free slot.

At most one persistent request exists for a line.

Persistent requests and the drain
---------------------------------

The arbiter has 16 slots. A slot is allocated with its line and owner and, from that cycle, every request to the line from another transaction is NAKed. The slot then goes through these steps:

#. Drain. The drain sequencer serves one slot at a time, in round-robin order among waiting slots. It drains one slot until its clean walk or its stop before it takes another. Only slots whose first read may already be issued are waiting, and after a core reset the round robin starts at slot 0. Its first table read for a slot is issued no earlier than 8 cycles after the slot's allocation cycle. The directory guarantees that a request given a proceed verdict in cycle v is visible to table reads issued in cycle v+4 or later, so every proceed that the slot could not stop is in the table by then. A walk reads entries 0 to 63 in order. A read is transferred in a cycle with `drn_rd_valid` and `drn_rd_ready` both high. Once `drn_rd_valid` is high, it and `drn_rd_index` hold until the read is taken, also when the drain stops, and the responses of a stopped drain are dropped. Responses come back in read order, one for each read, any number of cycles later (one at least). Each valid entry on the slot's line whose (core, txn) is not the owner's is an in-flight transaction. It is written to the drain log the first time its table index is seen in this drain. The sequencer walks again until one whole walk finds no in-flight transaction. It never waits for a completion, because a completion can pass between a table read and its response.
#. Activation. The slot sends an activate flit and collects one acknowledgment from each of the 64 cores. After the last one, the persistent request is in effect.
#. Deactivation. When the owner completes, the slot sends a deactivate flit and collects 64 acknowledgments again. After the last one the slot is freed.

A flit is transferred in a cycle with `net_tx_valid` and `net_tx_ready` both high. Waiting flits are sent in slot order starting after the last slot served. `net_tx_data` holds still while `net_tx_valid` is high and `net_tx_ready` is low. After a transfer `net_tx_valid` is low for at least one cycle, so at most one flit is sent in two cycles.

The owner's completion ends its persistent request at whatever step it has reached:

.. list-table::
   :header-rows: 1

   * - Step when the owner completes
     - Outcome
   * - in the wait queue or the priority escalation
     - cancelled, no slot is taken
   * - allocated, waiting for the drain, or draining
     - the drain stops and the slot is freed in the completion's decision cycle with no broadcast
   * - activation waiting for the link
     - the flit is withdrawn and the slot is freed with no broadcast
   * - collecting activation acknowledgments
     - the deactivation is sent after the last activation acknowledgment
   * - in effect
     - the deactivation is sent at once

A withdrawn activation never appears on `net_tx_data` once `net_tx_valid` has been high for it. The withdrawal is possible only before that.

The interface leaves the timing of these steps free. The design takes them at these cycles, with a the cycle of a slot's last deactivation acknowledgment, k an allocation or decision cycle, and r the cycle of a drain's last response:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
   * - slot freed after its last deactivation acknowledgment
     - a+2 (free from a+3)
   * - priority escalation takes a free slot
     - the first cycle after its load in which its line has no slot and a slot is free
   * - wait-queue head allocates or drops its entry
     - k+4 for a count escalation decided in k that enters an empty queue, 3 or 4 cycles after the entry ahead of it leaves, or the cycle after a slot is freed when it waits for one
   * - waiting flit offered
     - 2 cycles after the flit is owed or after the previous transfer
   * - drain's first table read
     - k+8 for a slot allocated in k when no drain is busy, otherwise r+5 after the drain before it, or 3 cycles after the decision cycle of a completion that frees the slot next in order before its first read, if that is later
   * - next read of a walk
     - the cycle after the previous read is transferred, and read 0 of the next walk in r+3

A drain response presented in cycle r is taken in cycle r+1, and is not logged if the owner's completion is decided in r+1 or earlier. The last response of a clean walk ends the drain in r+3, and DRAINS counts it if the completion is decided in r+3 or later.

Phases. Every slot has a phase bit. The reset deactivation of every slot carries phase 0. Each later broadcast of a slot carries the inverse of that slot's previous phase, so an activation after reset carries 1 and its deactivation 0. An acknowledgment counts when its slot is collecting and its phase equals the broadcast's phase, and it arrives in a cycle after the flit's transfer. Any other acknowledgment is stale: it is counted and dropped. A second acknowledgment from one core for one broadcast is absorbed. A collection stays open in the cycle after its last acknowledgment, so an acknowledgment of the broadcast in that cycle is absorbed.

The network must deliver a slot's broadcasts to each core in order, and each core acknowledges each broadcast once. An acknowledgment still in flight from before a core reset can be taken for the reset deactivation's (phase 0) or for the slot's first activation after the reset (phase 1). The core then still holds the flit of that broadcast and takes it before any later flit of the slot, so no request stays in effect and no core misses an activation. Its own acknowledgment of that broadcast is absorbed if the collection is still open, and is stale otherwise.

Age tracking
------------

A transaction is outstanding from its first request until its completion (kind 0). Its first request is one whose (core, txn) is not outstanding. The age stamp is the value of a 16-bit tick count taken at the first request. The tick count is 0 from the end of the synchronized core reset and advances every 256 cycles. A first request is stamped with the count of its decision cycle. Retries keep the stamp. Ages are compared modulo 2^16, so a transaction is taken as older than another only while their stamps are less than 2^15 ticks apart.

The slice's oldest transaction is the head (oldest outstanding transaction) of the core whose head is oldest, the lowest core winning a tie. Within a core, the outstanding transaction with the oldest stamp is the head, the lowest transaction ID winning a tie. The result may lag requests and completions by up to 12 cycles, because it is advisory.

A request and a completion of the same transaction in one cycle are taken as the completion of the earlier use of the ID followed by a first request: the transaction is outstanding afterwards, with a new stamp.

Register port
-------------

The register port is a four-phase handshake in `reg_clk`. The master sets `reg_we`, `reg_addr` and `reg_wdata` and raises `reg_req`. The arbiter performs the access and raises `reg_ack`, with `reg_rdata` valid for a read. The master then drops `reg_req`, and the arbiter drops `reg_ack`. `reg_we`, `reg_addr` and `reg_wdata` must be held from the rise of `reg_req` until `reg_ack` rises. An access takes up to 10 `reg_clk` cycles with both clocks running, and `reg_ack` falls at most 10 `reg_clk` cycles after `reg_req` falls. Either clock may stop. An access then completes once both run again. Registers live in the core domain, so a write takes effect in the core some cycles before `reg_ack` rises.

Addresses are word addresses. A read of an address not listed returns 0 and a write to it is ignored, with the handshake completed as usual. Write data outside a register's fields is ignored, and such bits read as 0. No writable field reaches above bit 15, so `reg_wdata` [31:16] is never used.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - rw
     - 0x3
     - [0] arbiter enable, [1] age escalation enable
   * - 0x001
     - RESERVE_THRESHOLD
     - rw
     - 4
     - [7:0] count at which a token is granted
   * - 0x002
     - PERSIST_THRESHOLD
     - rw
     - 12
     - [7:0] count at which a persistent request is made
   * - 0x003
     - AGE_THRESHOLD
     - rw
     - 64
     - [15:0] age in ticks above which the oldest transaction escalates
   * - 0x004
     - STATUS
     - ro
     - 
     - [0] `dir_ready`, [6:1] tokens held, [11:7] slots busy, [18:12] wait-queue entries, [19] priority escalation taken
   * - 0x005
     - CONFIG
     - ro
     - 
     - [7:0] `TOKENS`
   * - 0x006
     - LOG_POINTER
     - ro
     - 0
     - [4:0] next drain-log position, [5] the log has wrapped
   * - 0x010
     - NAK_EVENTS
     - wc
     - 0
     - directory NAKs taken
   * - 0x011
     - TOKEN_GRANTS
     - wc
     - 0
     - tokens granted
   * - 0x012
     - HOLD_VERDICTS
     - wc
     - 0
     - hold verdicts sent
   * - 0x013
     - NAK_VERDICTS
     - wc
     - 0
     - NAK verdicts sent
   * - 0x014
     - COUNT_ESCALATIONS
     - wc
     - 0
     - escalations by count accepted (slot, queue or priority)
   * - 0x015
     - AGE_ESCALATIONS
     - wc
     - 0
     - escalations by age accepted
   * - 0x016
     - QUEUE_FULL_RETRIES
     - wc
     - 0
     - escalations dropped because the wait queue was full
   * - 0x017
     - DRAINS
     - wc
     - 0
     - drains finished with a clean walk
   * - 0x018
     - STALE_ACKS
     - wc
     - 0
     - stale acknowledgments dropped
   * - 0x019
     - PROTOCOL_ERRORS
     - wc
     - 0
     - completions of kind 2 or 3
   * - 0x100 + 2i
     - LOG_LOW[i]
     - ro
     - 0
     - drain-log entry i, bits [31:0] (i from 0 to 31)
   * - 0x101 + 2i
     - LOG_HIGH[i]
     - ro
     - 0
     - drain-log entry i, bits [45:32] in [13:0]

Event counters are 32 bits and saturate at 0xFFFFFFFF. A write of any value clears a counter, and a read leaves it unchanged (access wc). A threshold or enable written during traffic takes effect for decisions made after the write reaches the core, with no guarantee about decisions in flight in the same cycles.

Reset
-----

`rst_n` clears all core state. It passes a two-flop synchronizer, so `dir_ready` falls up to three cycles after the pin falls. The synchronized reset clears the pipelines, so a request whose verdict has not been presented by then gets none. That covers the requests taken in those cycles and in the four cycles before `dir_ready` falls. Completions in that window are lost with the rest of the core state. The directory replays every request that has no verdict once `dir_ready` rises. While `dir_ready` is low, requests, completions and drain responses are ignored, and `dir_vrd_valid`, `net_tx_valid` (except for the reset deactivations) and `drn_rd_valid` are low. The directory must therefore answer every table read taken before a core reset before `dir_ready` rises.

After the synchronized reset is released, the arbiter:

- clears every retry counter and the drain log over 128 cycles (the reset sweep), and
- sends a reset deactivation (flit bit 7 set, phase 0) for each of the 16 slots, in slot order, and collects 64 acknowledgments for each.

`dir_ready` rises 5 cycles after the cycle of the last acknowledgment of the reset deactivations. The sweep has always ended by then, since the 1,024 acknowledgments take a cycle each. The first request taken then is handled normally. The configuration registers return to their reset values and the event counters to 0. Note that `dir_ready` cannot rise while the network withholds acknowledgments. Counting the cycle that ends with the first `clk` edge to sample `rst_n` high as cycle 0, an acknowledgment is taken from cycle 2 on, and earlier ones are ignored. One taken with no collection open is counted as stale. The first reset deactivation is transferred in cycle 3 at the earliest, so an acknowledgment counts for it from cycle 4.

A register access pending during a core reset is performed once after it, because the core starts no register access until the reset sweep has ended. An access that the core had already acknowledged before the reset is not performed again. `reg_ack` stays high until `reg_req` falls, with the data captured before the reset, since the core's read-data register has no reset. A write performed before the reset is lost with the rest of the configuration.

`reg_rst_n` clears only the register port's own flops in `reg_clk`. It passes a two-flop synchronizer and the port reset is synchronous, so `reg_rst_n` must be held low for at least 4 `reg_clk` cycles with `clk` running. `reg_ack` is low from the third `reg_clk` edge after the pin falls until an access after the release, and nothing is captured from the pins while the port reset is applied. The core side finishes any handshake in progress and returns to idle when it sees the request drop. An access whose request rises in the first `reg_clk` cycle after `reg_rst_n` is released is handled normally.

Scan
----

`scan_en` selects shift in every scan flop and forces every clock gate open. The chains are stitched after placement, eight in `core_clk` and one in `reg_clk`. Until then `scan_out` is driven low. In functional mode `scan_en` must be 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A token is granted on L in cycle k, and a request to L from another transaction has its decision cycle k
     - hold
   * - A slot is allocated on L in cycle k, and a request to L from another transaction has its decision cycle k
     - NAK
   * - A token on L is released in cycle k, and a request to L from another transaction has its decision cycle k
     - hold, and the replay proceeds
   * - A slot on L is freed in cycle k, and a request to L from another transaction has its decision cycle k
     - NAK, and the replay proceeds
   * - Two directory NAKs on lines with the same counter word in consecutive cycles
     - both counted, each on its own byte, in order
   * - A directory NAK and a completion of the token holder on the same counter in consecutive cycles
     - applied in order: the count after both is 0 if the completion is later, 1 if it is earlier
   * - Two directory NAKs on one line that both reach the reserve threshold in consecutive cycles
     - the first grants the token, the second finds it and grants nothing
   * - A request and a completion of one transaction in one cycle
     - the completion ends the earlier use of the ID, and the request starts a new one
   * - A completion between a table read and its response that shows the entry
     - the walk counts the entry and walks again; the later walk finds it gone
   * - An acknowledgment in the cycle of its flit's transfer, or with the previous phase
     - stale, counted and dropped
   * - An escalation by count and the priority escalation want a slot in the same cycle
     - the priority escalation takes the slot, and the other joins the wait queue
   * - A directory NAK of the slice's oldest transaction and a hold or NAK verdict to its replay both escalate it by age in one cycle
     - one escalation, made by the NAK (AGE_ESCALATIONS counts 1)
   * - An escalation by age from a verdict and an escalation of a directory NAK both join the wait queue in one cycle
     - the NAK's entry is queued, and the verdict's escalation is dropped and made again at the next hold or NAK verdict
   * - A completion of a transaction whose wait-queue entry is not yet at the head
     - the entry is dropped when it reaches the head
   * - A register write to a threshold and a directory NAK in the same cycle
     - the order is free
   * - A register read of a drain-log entry being written
     - returns the old or the new entry (the order is free)
