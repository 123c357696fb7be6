Tag engine
==========

``tag_engine`` queues the program, read and erase operations of four owners for the sixteen dies, hands them to the eight ONFI channels one descriptor per die at a time, and reconciles the channels' events into completions. It holds 512 contexts (16 dies × 32 tags) in block RAM, the busy, completion and abort sets as one 32-bit word per die, and the state of each die as one word per die. It also carries the decoder output to the core and routes every codeword to the owner named in its header.

The RTL is ``rtl/tag/tag_engine.v``, with its RAMs in ``rtl/tag/tag_ram.v``. The protocol was checked in two Murphi models before the RTL was written (see Protocol models).

How an operation runs
---------------------

You submit an operation on your owner port with a tag from your own range (Unit interfaces, section Owner ports). The engine writes the submission into the tag's context, marks the tag busy and appends it to one of two queues of the die: PROGRAMs go to the program queue, and every other op goes to the other queue. Each queue is kept in acceptance order.

A single job pipeline does all the work. Each job takes one request, reads the die's word and the context it needs, decides, and writes everything back. A job takes seven core cycles (pick, start, lookup, fetch, decide, commit, settle) and only one job is in flight, so every table write, the settle-cycle write of the die word and of the bitmap and busy sets included, is visible to the next job without a bypass. The requests are served in this order:

1. a read whose data has all arrived after its OP_DONE,
2. an event from a channel (round robin over the channels),
3. a submission (round robin over the owners),
4. a descriptor for an idle die (round robin over the dies).

When a die is idle, the engine chooses its next transfer like this:

1. RESET if the die must be reset.
2. TRAIN if the die has completed that RESET and has not been trained since.
3. The head of the program queue, if every ERASE accepted before it has ended.
4. The head of the other queue, if every PROGRAM accepted before it has been resolved, no program result is still pending and, for a READ, fewer than READ_LIMIT dies are reading.
5. FLUSH, if a program result is pending and a read or erase waits, or the pending result is an index program's and no PROGRAM is queued behind it, or the die has been idle for two idle ticks, or ``pf_quiesce`` is high.

The readiness of each die is registered, so an issue request can be one job out of date, and the decide stage drops the job when nothing is ready. A descriptor carries the tag, the die's next epoch and the context fields.

The descriptor is written into the channel's FIFO in the commit cycle itself. The descriptor FIFOs of the eight channels share one ``fifo_bank`` of two entries per channel, which is enough because a channel holds one descriptor per die. Each channel's head is loaded into its own register from the bank's one read port, so ``desc_valid`` rises one flash cycle after the descriptor's pointer has crossed, or a few cycles later when other channels wait for the read port too, and it falls for at least one cycle after each accepted descriptor. A third descriptor for one channel can only follow a stale OP_DONE that ended a RESET early after a core reset (section Epochs and stale events), and that issue job waits until the channel has room.

Ordering rules
--------------

These rules hold for every die.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is kept
   * - PROGRAMs run in acceptance order
     - the program queue is FIFO
   * - a READ runs after every PROGRAM accepted before it
     - the other queue entry stamps the die's program count, the READ waits until that many programs are resolved, and no program result may be pending
   * - an ERASE runs after every READ accepted before it
     - the other queue is FIFO, and a READ leaves its head only at its OP_DONE
   * - a PROGRAM runs after every ERASE accepted before it
     - the program queue entry stamps the die's erase count
   * - a PROGRAM can overtake a READ accepted before it
     - program priority, with preemption

Each stamp is a 6-bit copy of a per-die counter. Since at most 32 operations of a die are outstanding, the difference between the submit count and the resolved count never wraps.

Note that a READ freed by the FAILC of the next program still waits. That next program holds the array, so the engine issues a FLUSH before the READ.

Program results and FAILC
-------------------------

Every PROGRAM ends in a cache program (15h), and the channel returns OP_DONE at RDY, before the array has finished. The program's own result is known only from the next PROGRAM on the die, whose OP_DONE carries it in SR[1] (FAILC), or from a FLUSH, whose OP_DONE carries it in SR[0]. The engine therefore keeps one program of each die in a chain:

- At a PROGRAM's OP_DONE, the program already in the chain completes with FAIL if FAILC is set and OK otherwise, and the new program takes its place.
- At a FLUSH's OP_DONE, the program in the chain completes with FAIL if SR[0] is set.
- A FLUSH that the channel ends with ABORTED, after ``preempt``, leaves the chain as it was.
- FAILC at the OP_DONE of a program with an empty chain belongs to a program that was already resolved, and the engine ignores it.

The slot of a PROGRAM is released on ``slot_free_valid`` at its DATA_DONE, long before its result is known. A PROGRAM that the channel answers with ABORTED (write protect) never read its slot, so the slot is released then.

Idle flush
~~~~~~~~~~

A die whose only work is a pending program result gets a FLUSH after it has been idle for two ticks of the idle timer (2\ :sup:`19` core cycles, 5.8 ms, by default). The striper's next unit for a die arrives within 2.6 ms of the previous program's RDY, so the flush never breaks a cache chain while recording runs, and the last unit of a recording completes at most 11.7 ms plus tPROG after its RDY.

That is more than the power-fail budget, so an index PROGRAM (owner 2) is flushed as soon as no PROGRAM is queued behind it.

Epochs and stale events
-----------------------

Each die has a 4-bit epoch that advances with every descriptor. An event is stale, and is dropped and counted in STALE_EVENTS, when the die has no descriptor outstanding, when its tag or epoch differ from the outstanding one, or when its kind is one the op does not expect (a second DATA_DONE, an OP_DONE before DATA_DONE).

A RESET accepts only OP_DONE. After a core reset the epochs restart at 0, so the channel's last event from before the reset can carry the same tag and epoch as the engine's first RESET (the message model showed this). A DATA_DONE of that kind is dropped. An OP_DONE completes the RESET early, which is harmless because the channel takes one descriptor per die at a time, so the RESET still runs first and its own OP_DONE is dropped as stale. No owner operation can be completed by an event from before a reset, because each is issued after the RESET with a later epoch.

Preemption
----------

When a PROGRAM is ready for a die that is running a READ, the engine raises ``preempt`` for the die by the rules of Recorder specification, sections Read admission and Read preemption, at once or at the end of the read slack of a late unit (see Read windows). On READ_PREEMPTED the engine moves the context's first codeword to the one the channel reports, shortens the count to match and leaves the READ at the head of the other queue, so the READ is reissued from there in a later window. The delivered-codeword count survives every preemption. A READ that reaches its last codeword first ends with OP_DONE, and the PROGRAM follows. The channel side is described in ONFI channel, section Reads.

A FLUSH for a waiting READ is preempted too, because it can be issued at the typical program time and run on at a longer one. When the channel ends it with ABORTED, the engine only clears the die's busy flag (section Program results and FAILC). A FLUSH for an idle die without a waiting READ is never preempted, and ``pf_quiesce`` holds ``preempt`` low for a FLUSH that is already running.

Read data
---------

The decoder stream reaches the core through the engine's own FIFO. Each codeword (one header word and 128 data words) is forwarded to the owner named in its header when the header's die has a READ open with the header's tag. Every other codeword is dropped, and so is every codeword while the engine drains after a core reset.

A flash reset empties the decoder FIFO, so it can cut a codeword that an owner has begun to take. The router then pads that codeword with zero words up to its 128th data word and sets ``rd_last`` and ``rd_header`` on the final one, so the owner sees a codeword of full length and knows to discard it (Unit interfaces, section Owner ports). A padded codeword is not counted as delivered, and its READ ends ABORTED. A codeword whose header the owner has not yet taken is dropped instead.

The channel sends OP_DONE when the last codeword has left its read buffer, which can be before the decoder has delivered it. The engine counts the codewords delivered for each open read and completes the READ only when the owner port has passed all of them on, so read data leaves the engine before the completion of its READ. A register slice behind the port can still deliver the completion first (Unit interfaces, section Register slices).

Storage
-------

Every table is addressed by die, because a job touches one die. The 32 tags of a die form one word of each set, and each set is kept as four 8-bit lanes, one per owner, each with its own write port. An owner's retire therefore needs no port of another owner, and the four owners can retire on four dies in one cycle.

.. list-table::
   :header-rows: 1

   * - Table
     - Memory
     - Words
     - Read by
     - Written by
   * - contexts
     - block RAM
     - 512 × 40
     - the job
     - the job at commit
   * - queues
     - block RAM
     - 1,024 × 14
     - the job
     - the job at commit
   * - status
     - block RAM
     - 512 × 11
     - the owner ports
     - the job at commit
   * - die word (epoch, op and tag on the bus, chain tag, queue pointers, counts and heads, order counters)
     - LUT RAM
     - 16 × 103
     - the job, DIE_STATE
     - the job in the settle cycle, the sweep
   * - open read (tag, codeword count)
     - LUT RAM
     - 16 × 12
     - the job, the read router
     - the job at commit
   * - busy, completion and abort sets
     - LUT RAM, a lane per owner
     - 16 × 8 for each owner and set
     - the job (busy), the owner ports (completion, abort)
     - the retire, the settle-cycle set, the sweep

The flags that the request logic reads for all 16 dies in every cycle stay in flip-flops, among them the queue-empty and ordering-stamp results, which the job writes from the word it writes back, so the request logic compares no counters. The router's delivered-codeword counts also stay in flip-flops, because the job clears them and the router increments them.

Completion bitmap
-----------------

A completion sets the tag's bit in the bitmap and writes its status to a status RAM. Each owner port keeps one flip-flop per die that says whether the die's lane holds a completion. It takes the lowest such die, reads the lane, takes its lowest set bit, reads the status and presents the completion record. When you accept it, the tag's bitmap and busy bits clear in the same cycle, and you can submit the tag again from the next cycle. The search drops what it read from the lane before the retire was written, so it finds the owner's next completion three cycles after a retire at the earliest.

A retire and a completion on one lane word in one cycle are merged into one write, clear first and set second, because the cycle model found that a separate write from the completion side loses one of them. A retire on another die of the same lane is written first and the set one cycle later, still before the next job's lookup. During a flash-reset sweep, a retire on the die being swept is merged into the sweep's lane write, and a retire on another die holds the sweep for that cycle. The abort set is taken from the busy tags whose completion bits are clear, so a retired tag is not aborted again. The outcomes that you see are given in Interface, section When requests meet.

A rejection does not touch the bitmap, because the rejected tag can still be busy with an earlier operation. It is held in a register of the owner port and presented ahead of any completion, and the port accepts no further submission from you until you have taken it. A submission is rejected when its tag is busy, when the tag belongs to another owner, when its op is 0 or FLUSH, or under ``pf_quiesce`` when it is an ERASE or a PROGRAM of an owner other than the index.

Resets
------

Flash reset
~~~~~~~~~~~

The engine sees ``rst_flash`` through a synchronizer and four registered copies of its output, for the job hold, the window unit, the read router and the die flags, so the flash reset reaches the engine one core cycle after the synchronizer. On its rising edge every operation that is busy and not yet complete ends with status ABORTED, whether it was queued or on the bus. The program in a die's cache chain is the exception, because its data is already in the die and the channel lets the array finish before it resets the die (ONFI channel, section Resets). The program is kept in the chain and the FLUSH after the RESET completes it. Note that this FLUSH gives the program's real result only on a die that keeps FAIL across a reset. The die model clears FAIL and FAILC on FFh, so in simulation a kept program always passes.

The chain is kept only if no later PROGRAM of the die was outstanding at the reset, because that PROGRAM's OP_DONE carries the chained program's FAILC and can be lost in the event FIFO. The engine takes, in the reset's first cycle, every die whose outstanding descriptor is a PROGRAM, clears its chain in the next cycle, and the sweep ends the chained program with ABORTED. Its owner sees ABORTED even when the page was written, so a striper unit goes into the gap list. The message model found this case (its case M4).

Both queues of every die are emptied, every die's epoch advances and every die is marked for RESET. The die words and the abort set are rewritten in a sweep of two core cycles per die, 32 cycles in all. The sweep starts once the settle-cycle set of the last job is written and the router has padded the codeword it was passing (section Read data), so read data still leaves the engine before the ABORTED completion of its READ.

The reset stops every job that has not handed over a submission. A submission job whose ``sub_ready`` came before the reset reached the engine runs on to its settle cycle, and the sweep waits for it. The submission is then busy and queued when the abort set is taken, so it ends ABORTED like every other outstanding operation, whichever owner made it. This needs the synchronized reset to last at least as long as the rest of the job (five core cycles), which a reset through RESET_HOLD always does. While the synchronized reset is high and until the sweep ends, the job pipeline stops, the owner ports take no submission and the completion search presents nothing new. The descriptor, event and decoder FIFOs are held empty by their two-sided reset.

The engine frees no slot on a flash reset. A PROGRAM aborted before its DATA_DONE completes with ABORTED, and its owner releases the slot on that completion. A PROGRAM whose DATA_DONE was seen has had its slot freed already.

An owner must not build on an ERASE that a flash reset aborted. The engine knows no dependencies between submissions, so a PROGRAM submitted after the reset to that block pair would run on a block of unknown state. The message model found this case, and the rule is the owner's.

Core reset
~~~~~~~~~~

A core reset clears the whole engine and every owner with it (Recorder specification, section Resets). ``peer_reset`` carries the reset to the channels (ONFI channel, section Resets). Every die is then marked for RESET, and the sweep clears every die word and set in the 32 core cycles after the reset ends. The engine takes submissions as soon as the sweep ends, but issues only RESETs and TRAINs until every die has completed its RESET and then 2\ :sup:`13` core cycles in which no die is busy (91 µs) have passed. The router drops every codeword during the drain. The decoder pool holds at most six codewords once every channel has sent its RESET's OP_DONE, and each needs at most three stages of 1,102 flash cycles (41 µs), so the drain is about twice the worst case. This is the engine's only timing assumption on another unit.

The engine takes six copies of the core reset from the top-level tree (``rst_core_copies``). One is kept for the job hold and the commit strobe, which gate the request picks combinationally, and each of the others resets one group of registers (see Ports). Every copy leaves reset on the same edge, so the engine behaves as with one reset, while each copy is placed near its own group instead of far from most of the engine.

A retire is not gated by the reset, so an owner can take a completion in the first cycle of a core reset. That retire clears the tag's bits in one lane word, and the sweep then writes the word to zero, so the handover has no effect. The owners take their completions through register slices whose ready comes straight from a flip-flop (Unit interfaces, section Register slices), and the retire that picks the lane RAM address and write therefore depends only on flip-flops next to the engine. The unit test ``first_cycle_retire`` hands over a completion in the first reset cycle with a second one waiting behind it. It checks that no completion follows the reset, that every lane and read-table word is zero after the sweep and that both tags can be submitted again.

Read windows
------------

The engine keeps the rules of Recorder specification, section Read admission, with the times derived in Throughput and buffering, section Read windows. It has its own microsecond time base (``CYCLES_PER_US`` core cycles a tick) and a window unit (``read_window``) that checks one die per core cycle. A die's times pass two registered stages before its flags are written, so each die's flags are at most 18 cycles old.

.. list-table::
   :header-rows: 1

   * - Time
     - Taken at
   * - due time of die ``d``
     - the striper's last PROGRAM acceptance plus one unit time for each die from that PROGRAM's die to ``d`` in stripe order (1 to 16)
   * - end of the die's array program
     - its last PROGRAM OP_DONE plus ASSUMED_TPROG
   * - typical end of the die's array program
     - its last PROGRAM OP_DONE plus ASSUMED_TPROG_TYPICAL
   * - time a read needs to start
     - ASSUMED_TR plus four codeword times
   * - late deadline
     - the acceptance of the unit's PROGRAM plus READ_SLACK

The window unit's ``hold_ok`` flag says that the array's predicted end and the read's start come within READ_SLACK of the unit's acceptance. A due unit is made late for a running FLUSH only with this flag. Without it, a FLUSH issued at the typical time at maximum tPROG ran into the due time in every round, was stopped at the deadline before ARDY, and the READ never started.

A die's window flags are held low from its program's OP_DONE or acceptance until a scan that started after that event has written them, to avoid a FLUSH taken on a flag that still holds the previous program's time. An issue job also takes its choice in the cycle in which it chooses the context to read, because the flags can move before its lookup. A recording counts as active for 17 unit times after the striper's last PROGRAM, and no window closes without one. READS_DEFERRED counts a READ held back by its window.

A read gives every codeword slot of its channel to the other die's program transfer while that has data, so READ_LIMIT is 4 by default, enough that a die whose channel is taken leaves the decoders to the other readers. The traced run that set it is kept in the run record Playback rate during recording at typical tPROG.

Late units are counted in ``read_window``. A die becomes late under the rules of Recorder specification, section Read admission. It stops being late when its PROGRAM's DATA_DONE (or ABORTED) arrives, because until then the unit's codewords are still in the pool, when an index or host PROGRAM arrives for it while it still reads, or on either reset. ``lend_ready`` is high while LATE_UNITS plus ``lent_units`` is below LATE_LIMIT, or while no unit is late and fewer than two slots are lent, and no job is between its lookup and commit stages, where a late decision could still be taken on the old counts. The second condition matters only at LATE_LIMIT 0 and 1, where it lets a journal page take its two slots. While ``lend_wanted`` is up, no new unit becomes late unless the budget also has room for the lend. The message model found both races.

Training
--------

After each RESET that the engine issues itself (after either reset), the die gets a TRAIN before any other descriptor, so the channel sets the die's read delay and sample edge before data is read. The TRAIN uses tag 0 and owner 0 and produces no completion. An OP_DONE with status bit 7 set is a training failure, which is counted in TRAIN_FAILED, and the die is used anyway.

Power fail
----------

While ``pf_quiesce`` is high, the engine issues no ERASE and no READ, flushes every die with a pending program result, and rejects every new ERASE, the index's included, and every new PROGRAM that the index did not submit. PROGRAMs accepted before ``pf_quiesce`` rose still run, because their data is already in the slots and an index PROGRAM queued behind one of them would otherwise wait for ever.

It also raises ``preempt`` for every die that is reading or erasing. A read ends at its next codeword boundary, and an erase is aborted by the channel (ONFI channel, section Aborting an erase) and completes with ABORTED, so a journal die is free again within its reset time instead of tBERS. An ERASE still queued completes ABORTED without being issued, because the programs behind it, the journal page among them, would otherwise wait for it for ever (the message model found this). An owner must not program a block pair whose ERASE ended ABORTED.

Ports
-----

The owner, channel and decoder ports are those of the unit interfaces, with four owners and eight channels packed into vectors. The ports below are the engine's own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rst_core_copies``
     - in
     - 6
     - copies of ``rst_core`` for the job hold and commit strobe (bit 0), the owner lanes and completion ports (1), the window unit (2), the FIFOs and read router (3), the registers (4) and the die flags, sweep and drain (5)
   * - ``preempt``
     - out
     - 16
     - bit ``2c + e`` for chip enable ``e`` of channel ``c``, flash clock
   * - ``peer_reset``
     - out
     - 8
     - core reset synchronized to the flash clock, one bit per channel
   * - ``slot_free_valid``, ``slot_free_id``
     - out
     - 1, 4
     - a PROGRAM's slot has been read (DATA_DONE) or will never be read (ABORTED event)
   * - ``lent_units``
     - in
     - 2
     - unit slots lent to the index now, each counted as a late unit, core clock
   * - ``lend_wanted``, ``lend_ready``
     - in, out
     - 1, 1
     - the striper wants to lend a slot, and may lend it now, core clock
   * - ``read_room``
     - in
     - 16
     - bit ``d`` high when the playback can take die ``d``'s next codeword (Recorder specification, section Read admission, rule 6), core clock
   * - ``pf_quiesce``
     - in
     - 1
     - power-fail quiesce, core clock

Parameters
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``IDLE_TICK_LOG2``
     - 19
     - log2 of the idle tick in core cycles, two ticks before an idle flush
   * - ``DRAIN_LOG2``
     - 13
     - log2 of the drain time after a core reset, in core cycles
   * - ``CYCLES_PER_US``
     - 90
     - core cycles in one tick of the microsecond time base

Registers
---------

The engine answers the core register bus at 0300h to 03FFh and nowhere else. Its registers are given in Interface, section Tag engine.

Protocol models
---------------

The message model has two owners, one channel with two dies, and three tags on each die. One owner programs two pages of a block, erases it and programs them again, and the other reads pages whose programs it has seen submitted. The flash side models the cache register and array, program failures, READ_PREEMPTED, a FLUSH ended by ``preempt``, a flash reset and a core reset. It checks that each tag has one owner, that every read returns its program's data or a reported gap, that the die receives RESET first after every reset, that no event from before a reset completes an owner operation, and that every state can still reach the idle state.

The cycle model follows the job pipeline stage by stage, with the context and status RAMs, the queues, the busy mask, the completion bitmap, the owner ports, the read router and the flash-reset abort, at one die with one program tag and one read tag, and again with two program tags, so that a PROGRAM can arrive while a FLUSH for a read runs. It has no separate fetch stage and sets the bitmap in the commit cycle. ``make model`` runs both, and the run record Tag engine Murphi models gives their sizes and what each leaves out. Each counterexample is a directed test in ``tests/unit/tag``.

The models were not run again after eight later changes: the chained program that survives a flash reset, the early flush of an index program, READ_LIMIT, the TRAIN after a RESET, the per-die RAM words with their owner lanes and reset sweep, a submission handed over before a flash reset that runs on to its settle cycle and ends ABORTED (the job pipeline and flash-reset abort of the cycle model), the read router's padding of a codeword cut by a flash reset, marked with ``rd_header`` and ``rd_last`` (the read router of the cycle model), and the journal lend granted below a LATE_LIMIT of 2 while no unit is late (the lend rule of the message model, Recorder specification, section Read admission, rule 5). The storage change is covered by the whole unit suite, ``bitmap_word`` and ``flash_reset`` in particular, and each of the others only by directed tests: ``flash_reset_chain``, ``index_flush``, ``read_limit``, ``train``, ``flash_reset_submit`` and ``flash_reset_codeword`` of ``tests/unit/tag``, and ``lend_low_limit`` of ``tests/unit/tag_windows``. The message model itself aborts a PROGRAM behind an ERASE that ended ABORTED (its case M1), and it has not been run with the owner's rule that the RTL keeps instead (section Flash reset).

