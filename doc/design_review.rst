Design review
=============

The plan and every later change of the architecture were worked through with concrete cases at their rates, buffer depths, clock crossings, resources and pins. Each row is a fault shown in this way, with its severity, the fix or the reason for none, and the test or run that covers it. The chapter that a row cites states the rule of the fix.

Rows X-1 to X-5 come from the review of the second release's plan, and X-6 to X-20 from a review of the AES-256-XTS engine chapter against the requirements and the documents it cites. A test marked *planned, not yet run* does not exist yet or has not been run.

A unit test is named by its folder and the case or check that its suite prints, and a scenario is one of Verification, section Scenarios. The figures of a full-rate run (``make rate``) are in the run record named. A test or run marked *planned, not yet run* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Whole units in 16 KiB channel rings drained at 37.2 MB/s (441 µs per half unit), so the striper reached 74 MB/s and its 96 KiB FIFO overflowed in about 1.3 ms.
     - high
     - One codeword pool, read cut-through by the unit's channel (Ingest, framer and striper, section Slot pool), and program data goes first on every bus.
     - ``tests/unit/stripe``, case "slow channels run the pool dry". Scenarios ``record_playback``, ``rate_typical`` and ``rate_maximum``.
   * - DR-2
     - An in-order window of 16 codewords read one die's channel (37.2 MB/s at most, about 19 MB/s while recording), so playback reached about 24 MB/s. Three units in order would need 48 more EBR.
     - high
     - Reads on different dies at once, frames sent out of order within the lead bound (Ethernet playback, section Frame order).
     - ``tests/unit/eth``, the largest lead of every request. Scenario ``rate_typical``, in the run records Full-rate runs of the merged design and Full-rate runs of the release candidate.
   * - DR-3
     - At maximum tPROG the cache chain leaves a die no idle time, and a read cut into it made the round 4.44 ms against 3.44 ms and stalled the stream.
     - high
     - Reads only in predicted windows, and a due unit waits only within READ_SLACK and the late budget (Throughput and buffering, section Read windows).
     - ``tests/unit/tag_windows``, cases ``window_arithmetic``, ``read_first`` and ``late_preempt``. Scenarios ``rate_short``, ``rate_maximum`` and ``rate_random``.
   * - DR-4
     - A program failure comes 1.3 to 2.6 ms after its unit left the buffer, too late to retry, and marking its pair bad moved up to 511 earlier units to wrong addresses.
     - high
     - Grown-defect and gap lists in the journal, applied by playback (Data formats, section Unit and stripe map). A bulk erase marks a pair whose erase fails.
     - ``tests/unit/index``, cases "recording with failures", "unit map" and "bulk erase", against the model. Scenarios ``program_fail`` and ``erase_fail``, which fails without the erase marking.
   * - DR-5
     - Both index copies sat on channel 0 (dies 0 and 8), so one channel fault lost both, and the shared bus made the power-fail path 9.6 ms of 10.
     - medium
     - Copies on dies 0 and 13 (channels 0 and 5, banks 1 and 3), written in parallel, each with a spare erased pair.
     - ``tests/unit/host``, power-fail testbench (sequencer only). Scenarios ``power_fail`` and ``rate_power_fail``, in the run record Power fail at maximum die timings.
   * - DR-6
     - ``ecppack --bootaddr`` only sets the next reconfiguration address, so with the golden image at 0 every power-up ran it, or a failed recorder image looped through the golden image's jump.
     - high
     - Recorder at 0, golden image at a fixed upper address, jump written by the flow, not checked against the sysCONFIG usage guide (Configuration flash and boot, sections Layout and Sources and open points).
     - ``tests/unit/boot``, the image against its layout and jump, and the boot fields of two small bitstreams. A boot on a device (planned, not yet run).
   * - DR-7
     - With both pointers of a 16-entry dual-clock FIFO at 13, a write-side reset made the core read 19 stale entries, or the write side see 19 and drop the new recording.
     - high
     - Two-sided resets (Recorder specification, section Resets).
     - ``tests/unit/common``, async_fifo cases "each side reset alone in mid traffic", "short write reset against a slow read clock" and "write clock stopped during its reset", and handshake_bridge case "each side reset alone, accesses in flight". Scenarios ``reset_word``, ``reset_core``, ``reset_flash``, ``reset_eth_rx`` and ``reset_eth_tx``.
   * - DR-8
     - QSPI has no wait state, so a write clocked in during a core reset (a bulk erase, for example) ran in the first cycle after it, and a read in that window returned stale data.
     - high
     - An access to a domain in reset is dropped and flagged in the status byte, and a reset of either side clears both ends of a bridge (Host port and register bus, section Dropped accesses).
     - ``tests/unit/host``, cases "domains held in reset", "first access after reset release" and "flash reset during a write in flight".
   * - DR-9
     - An 80 MHz IDDRX1F samples every 6.25 ns against a read window of about 5 ns, so some board delays miss it, and a start-up training does not follow temperature.
     - medium
     - DELAYF tap and phase trained per die (ONFI channel, section Read capture and training). Retraining over temperature is not built (DR-27).
     - ONFI bus timing budget. ``tests/unit/onfi``, corners ``nominal``, ``early``, ``late`` and ``narrow``. ``tests/unit/tag``, case ``train``.
   * - DR-10
     - A PAUSE of 65,535 quanta (33.6 ms) stops playback from taking read data, so a read could hold a die with a unit due for up to ten stripe rounds.
     - high
     - A due program preempts the read at a codeword boundary, and the rest is reissued later (Recorder specification, section Read preemption).
     - ``tests/unit/onfi``, case "preempt". ``tests/unit/tag``, case "a due program preempts a read, which resumes at its codeword". ``tests/unit/tag_windows``, cases ``late_preempt``, ``preempt_at_once`` and ``resume``. ``tests/unit/eth``, case "control datagram starts playback, PAUSE mid-stream" (owner side only). Scenarios ``pause`` and ``rate_pause``.
   * - DR-11
     - At maximum tPROG reads on six neighbouring dies each made a unit 1.0 ms late, so all seven slots were held for 0.37 ms more while 57 KB of frames met a 4 KiB FIFO and a two-frame framer buffer.
     - high
     - Codeword pool and read windows, with the bound of Throughput and buffering, section Buffer pool. READ_LIMIT bounds the dies reading at once.
     - ``tests/unit/stripe`` (early return, pool run dry, exact lowest free-buffer count). ``tests/unit/tag_windows``, cases ``read_first_late_limit``, ``read_first_lent_units`` and ``preempt_no_budget``. Scenarios ``rate_typical``, ``rate_maximum``, ``rate_random`` and ``rate_journal``, which check LOWEST_FREE_BUFFERS against the margin.
   * - DR-12
     - A bulk erase before every recording destroyed every earlier recording, played back or not.
     - high
     - Bulk erase is a host command (COMMAND 2) only, and a recording starts at the next erased unit (Recording index, section Starting up).
     - ``tests/unit/index``, case "bulk erase". Scenario ``second_recording``.
   * - DR-13
     - A forwarded-clock dropout of 0.99 µs moves the word boundary by two bits, and a monitor that waits 2 µs for a stopped clock misses it.
     - high
     - Word cycles counted in windows (Recorder specification, section Clock loss), and the lock ends at two missed sync words.
     - ``tests/unit/host``, case "forwarded clock interrupted for 149 cycles". ``tests/unit/ingest``, cases "40 ns clock dropout that loses 5 bits" and "30 ns clock dropout that loses a whole byte". Scenario ``clock_dropout``.
   * - DR-14
     - A core-only reset left flash-side operations without an owner, a flash-only reset left the engine waiting for events, and a status report from before the reset could complete a new operation.
     - high
     - Either reset ends every outstanding operation and moves every epoch on (Tag engine, sections Flash reset and Core reset). A codeword in passage and a submission taken just before a flash reset are ended too (DR-66, DR-67).
     - ``tests/unit/onfi``, cases "peer reset" and "flash reset". ``tests/unit/tag``, cases "flash reset alone in mid-traffic", "core reset alone in mid-traffic", "stale events are dropped and counted" and ``flash_reset_chain``. ``tests/unit/stripe``, cases "flash reset alone in mid unit" and "core reset alone in mid unit". Scenarios ``reset_core`` and ``reset_flash``.
   * - DR-15
     - An eth_rx register access with RXC stopped hangs the register bus.
     - medium
     - The eth_rx reset follows 1 µs without RXC, so the access is dropped (Recorder specification, section RXC monitor).
     - ``tests/unit/host``, case "RXC stopped during an eth_rx read". Scenario ``rxc_stop``.
   * - DR-16
     - The channel checked ``preempt`` only after a codeword and ended a read only once its codewords had left the read buffer, which the PAUSE of DR-10 keeps full, so its die missed its units for 33.6 ms.
     - high
     - A read waiting for buffer space stops as soon as ``preempt`` rises (ONFI channel, section Reads, and Recorder specification, section Read preemption).
     - ``tests/unit/onfi``, case "preempt full". ``tests/unit/tag_windows``, case ``resume``. Scenario ``rate_pause``.
   * - DR-17
     - After page 511 both journal pairs were erased with the page just written, so a reset found no journal, and the full pair's erase after a power-fail journal failed under ``pf_quiesce``.
     - high
     - The full pair is erased only after the spare holds a page, and never by the power-fail journal (Recording index, section Journal).
     - ``tests/unit/index``, cases "journal pair switch" and "power-fail journal as the first page of a pair", which fails before the fix with two ERASEs submitted.
   * - DR-18
     - The index's slot ports were unconnected, so the first journal write waited for ever. Then the shared fill-count port lost a copy's count set beside a striper count, and that PROGRAM waited for data for ever.
     - high
     - Lent slots with their own fill-count port (Ingest, framer and striper, section Writing) and a shared write port (Interface, section When requests meet).
     - ``tests/unit/stripe``, checks ``lent_slots``, ``slot_claims`` and ``lend_while_filling``, the last failing before the fix. Scenarios ``power_fail`` and ``record_while_playing``.
   * - DR-19
     - After a core-only reset the index starts empty at unit 0, so a recording started before a load programs pages that hold data.
     - medium
     - No open, journal or power-fail page before a format, bulk erase or load (Recording index, section Starting up).
     - ``tests/unit/index``, cases "opening a recording straight after reset" (fails before the fix) and "load index". Every scenario, since each loads the index.
   * - DR-20
     - A dropout too short for the window count, such as 40 ns, let up to 1,023 words (4 KiB) reach the recording misaligned and unflagged before the next sync word.
     - medium
     - Each block is held until the next sync word checks, and dropped on a miss (Ingest, framer and striper, section Block hold and ingest FIFO).
     - ``tests/unit/ingest``, case ``dropout_aligned`` (fails before the fix), case ``missed_sync_start`` and check ``stream_pace``. Scenario ``clock_dropout``.
   * - DR-21
     - INTERRUPT_STATUS bits 0 and 1 were both set by a command end, so a close could not be told from it.
     - low
     - One source per bit (Interface, section Global).
     - ``tests/unit/host``, cases "interrupt raised once enabled" and "command end sets no interrupt bit beside its source" (fails before the fix). Scenario ``interrupts``.
   * - DR-22
     - Playback datagrams carry the frame index and two flags in byte 10, which Data formats showed as zero and the model's parser rejected when set.
     - low
     - Byte 10 as the RTL writes it (Data formats, section Decisions), parsed by the model and the top-level checker.
     - ``model/run_tests.sh``, cases ``test_byte_10_flags``, ``test_parse_rtl_header``, ``test_parse_rejects_reserved_bits`` and ``test_monitor_ignores_flags`` (fail before the fix). Scenario ``record_playback``.
   * - DR-23
     - TRAIN_MIN reset to 3 against the documented 16, so a three-tap window (75 ps) passed training, and Interface gave WAIT_CCS 24 against the RTL's 16.
     - low
     - TRAIN_MIN resets to 16, and WAIT_CCS is given as 16 (Interface, section Flash bus timing).
     - ``tests/unit/onfi``, corner ``narrow`` (TRAIN_MIN driven at 16, the register not read). Scenario ``flash_timing_reset``, which fails with a reset of 3.
   * - DR-24
     - PLAYBACK_FIRST_FRAME, PLAYBACK_FRAME_COUNT and PLAYBACK_REQUEST had no reset, so an early start played an undefined range and a four-state run read unknowns.
     - low
     - They reset to 0 with the core (Interface, section Playback and monitor).
     - Scenario ``icarus_reset``, which fails without the resets.
   * - DR-25
     - A bulk erase was refused only while recording, so a running playback sent frames of FFh.
     - low
     - COMMAND 2 fails while CONTROL bit 2 is set, and lookups answer not found during a format, bulk erase or load (Interface, section When requests meet).
     - ``tests/unit/index``, case "bulk erase with playback enabled" and the lookup in case "bulk erase". Scenario ``bulk_erase_playing``. Each fails without its rule. A playback started in a bulk erase runs in the unit case only, and a COMMAND 2 just after bit 2 falls, with a playback READ not yet accepted, is not run.
   * - DR-26
     - Both journal copies were programmed from one slot at once, and the pool merged the word addresses of channels 0 and 5 by OR, so both got wrong words.
     - high
     - One lent slot per copy, because programming the copies in turn would break the power-fail budget (DR-5).
     - ``tests/unit/index``, case "journal copies programmed from two slots". Scenario ``power_fail``.
   * - DR-27
     - No unit submitted TRAIN, so every die read at phase 4 and tap 0 and the retraining once a second assumed for drift never ran, so on a board where that misses the window every read fails.
     - high
     - The engine trains every die after each RESET and counts failures in TRAIN_FAILED (Tag engine, section Training). Retraining once a second is not built (ONFI bus timing budget, section Why training is needed).
     - ``tests/unit/tag``, case ``train``. Scenario ``read_late``, which fails without the TRAIN, in the run record Late read capture, power fail during an erase and a flash reset at maximum tPROG.
   * - DR-28
     - A flash reset cleared the pool's fill counts, which rise only as codewords complete, so a reset held past a unit's fill left its PROGRAM waiting for ever.
     - high
     - Fill counts survive a flash reset (Ingest, framer and striper, section Slot pool).
     - ``tests/unit/stripe``, check ``flash_reset_fill``, which fails under the fault ``fill_cleared_in_flash_reset`` of ``tests/unit/stripe/faults.py``. Scenario ``reset_flash``.
   * - DR-29
     - A power fail during an ERASE on die 0 or 13 sends it no RESET, so the journal waits up to tBERS (10 ms) against the 0.5 ms of the power-fail timeline.
     - high
     - ``preempt`` aborts an ERASE (ONFI channel, section Aborting an erase) and rises for every erasing die under ``pf_quiesce`` (Tag engine, section Power fail).
     - ``tests/unit/onfi``, case "erase abort". ``tests/unit/tag_windows``, case ``quiesce``. Scenario ``power_fail_erase``, which fails without that ``preempt``, in the run record Late read capture, power fail during an erase and a flash reset at maximum tPROG.
   * - DR-30
     - A flash reset in a format or bulk erase ends up to eight CHECK_MARKER or ERASE operations per die ABORTED, and marking each pair bad retired up to 128 good pairs (2 GiB).
     - low
     - An aborted operation is repeated with every pair issued after it (Recording index, section Commands).
     - ``tests/unit/index``, case "bulk erase" with a flash reset in mid-erase (fails without the fix). An abort in a format or a journal pair erase, and a flash reset in a bulk erase at the top level, are not run.
   * - DR-31
     - At 150 MB/s with 40 MB/s of playback at real die timings (2,048 frames), the whole-unit slots lost stream words at typical and maximum tPROG and playback fell short. Recording alone left one free slot at both corners.
     - high
     - Traces showed holds from journal lends, bus sharing and FLUSHes at long tPROG (DR-33 to DR-36), so the design moved to the pool and read windows (Throughput and buffering, sections Read windows and Buffer pool).
     - The full-rate scenarios and ``rate_short``. The run records Full-rate recording with playback at real die timings and Slot holds and reads traced at full rate, and later Full-rate runs of the merged design.
   * - DR-32
     - In ``reset_word``, eight word resets during playback and recording broke the second recording at frame 100 and skipped 1,583 words, and the RTL with READ_LIMIT failed alike with the older testbench, checker and die model.
     - medium
     - The loss was the slot pool's (DR-31) and ended with the buffer pool.
     - Scenario ``reset_word``.
   * - DR-33
     - A unit transfer of 0.91 ms left out the two 960-byte page tails, so every derived hold was 48 µs short.
     - low
     - A unit's transfer takes 0.94 ms (Throughput and buffering, section Stripe round).
     - The run record Slot holds and reads traced at full rate.
   * - DR-34
     - A close's journal page held two 32 KiB slots for 1.5 to 3.0 ms with the wait for a FLUSH on die 0, so with four units transferring and one filling the next recording lost words.
     - high
     - A lent slot holds only written codewords and counts against the late budget (Recorder specification, section Read admission, rule 5). The message model found a lend racing a late decision (case M2).
     - ``tests/unit/stripe``, check ``lent_slots``. ``tests/unit/tag_windows``, cases ``read_first_lent_units``, ``late_then_lend``, ``lend_holds_late`` and ``lend_race``. Scenario ``rate_journal``.
   * - DR-35
     - Codeword segments alternated between a read and the other die's program, which stretched the program transfer by up to about 400 µs.
     - high
     - Program segments go ahead of the other die's reads (ONFI channel, section Sharing the bus).
     - ``tests/unit/onfi``, case "program priority".
   * - DR-36
     - At maximum tPROG a waiting READ made the engine FLUSH after every program, and the next unit waited up to 1.96 ms and then went first, so no READ ran.
     - high
     - FLUSHes and early READs only within the window (Recorder specification, section Read admission).
     - ``tests/unit/tag_windows``, cases ``window_arithmetic`` and ``read_first``. Scenario ``rate_maximum``.
   * - DR-37
     - With a four-bit slot field the channel still took a READ's plane from bit 24, now the slot's low bit, so a read from the odd block read the even one and playback sent wrong frames.
     - high
     - The plane is taken through the first-codeword field's macro, and no record field is read at a fixed bit.
     - ``tests/unit/onfi``, case "odd block start". Scenario ``rate_short``.
   * - DR-38
     - A flash reset aborts every unread PROGRAM without a ``slot_free``, so those slots and buffers were never returned.
     - high
     - Such an ABORTED completion releases the slot (Unit interfaces, section Striper).
     - ``tests/unit/stripe``, check ``flash_reset``. ``tests/unit/tag_windows``, case ``flash_reset``.
   * - DR-39
     - Under ``pf_quiesce`` a queued ERASE was never issued, so the journal page behind it waited for ever (message model, case M5).
     - high
     - A queued ERASE ends ABORTED without being issued (Tag engine, section Power fail). A PROGRAM behind one (case M1) is left to the owner, unlike in the model, because the index never journals to a pair being erased (Tag engine, section Protocol models).
     - ``tests/unit/tag_windows``, cases ``quiesce``, ``pf_queued_erase`` and ``pf_erase_abort_program``.
   * - DR-40
     - A flash reset with the next PROGRAM's OP_DONE still in the event FIFO loses the FAILC of the chained program kept across it (message model, case M4).
     - medium
     - As the model decides, the chained program ends ABORTED, so ``reset_flash`` loses a written unit, and a kept chain reads its status after FFh (Tag engine, section Flash reset). Reporting the status read at ARDY before FFh would give the real FAILC.
     - ``tests/unit/tag_windows``, case M4 (``flash_reset_chain_busy``), which fails before the fix. Scenario ``reset_flash`` (expected miss).
   * - DR-41
     - At maximum tPROG a journal page holds the striper's unit on its die for up to 0.9 ms and shares a channel with the other die's unit, outside the late budget, so with both copies and the budget full the pool can reach about 434 of 448 buffers.
     - medium
     - None yet. A journal PROGRAM only in a gap of its die and channel, or a larger pool, is proposed.
     - Scenario ``rate_journal``, in the run record Full-rate runs of the merged design.
   * - DR-42
     - The late budget was freed at a late unit's PROGRAM while it still held up to 64 buffers for 0.94 ms, so a journal page borrowed at once took the pool to 316 buffers against the 242 stated then.
     - high
     - A late unit counts until its DATA_DONE or ABORTED, with LATE_LIMIT 4 (Throughput and buffering, section Buffer pool).
     - ``tests/unit/tag_windows``, cases ``read_first`` and ``late_preempt``. The full-rate scenarios.
   * - DR-43
     - An ERASE of the spare journal pair during a recording holds dies 0 and 13 for up to tBERS (10 ms), about 490 buffers against 448, and the stream loses words.
     - high
     - Spare erased only between recordings, last page kept for the power-fail journal, an open held for the erase, and INDEX_FLAGS bit 9 on a failed erase (Recording index, section Journal). A stop or power fail during a held open is DR-54 and DR-55.
     - ``tests/unit/index``, cases "spare erase held while a recording is open", "journal pair filled with a recording open" (fails without the kept page), "recording opened during the spare erase" (fails before the hold, with no striper or PROGRAM) and "failed erase of the spare pair" (fails before the fix). ``tests/unit/ingest``, ``tb_framer`` case of an open held for 30 µs, which fails with the stalling framer.
   * - DR-44
     - At maximum tPROG a flash-only reset waits for both arrays of a channel, 0.9 to 2.6 ms or about 5.2 ms with a journal page cached, so the pool reaches about 385 buffers, over 448 in the journal case.
     - medium
     - None yet, since a flash-only reset is a fault that loses units anyway. Resetting each die once its own array is idle is proposed.
     - Scenarios ``reset_flash`` and ``rate_reset_flash``, in the run record Late read capture, power fail during an erase and a flash reset at maximum tPROG, without the journal case. ``tests/unit/onfi``, case "reset per die", a listed miss.
   * - DR-45
     - Smaller cases. A padded unit comes faster than the link rate, a READ stalled for buffer space makes its unit late for nothing, a READ admitted just before its due with the budget spent is preempted in its page read, and a power fail in or after a core-only reset finds the sequencer reset, WP_N not held and the index perhaps not loaded.
     - low
     - Playback READs wait for ``read_room`` (DR-48), no power-fail journal from an unloaded index (DR-19), and the late deadline for a padded unit (Throughput and buffering, section Read windows). The rest stand.
     - ``tests/unit/tag_windows``, case ``read_room``. ``tests/unit/index``, case "opening a recording straight after reset". Scenario ``rate_pause``.
   * - DR-46
     - With ASSUMED_TPROG at the maximum a die reads only in the window after its unit is due, at sustained maximum tPROG in every other round, so ``rate_maximum`` plays 27.11 MB/s against 38 MB/s, and at typical tPROG the margin is one window a round.
     - high
     - An early FLUSH ASSUMED_TPROG_TYPICAL after the program OP_DONE, which ``preempt`` can end (Recorder specification, section Read admission, rule 1, and section Read preemption), READ_LIMIT 4, DR-49 and DR-51. The maximum case stays open (Throughput and buffering, section Playback rate).
     - ``tests/unit/tag_windows``, cases ``early_flush_typical``, ``early_flush_late``, ``early_flush_preempt``, ``early_flush_quiesce``, ``early_flush_reset``, ``early_flush_hold`` and ``flush_at_due``. ``tests/unit/read_window``. ``tests/unit/onfi``, case "flush preempt". The message model and the cycle model's ``tag_cycles_flush`` size (``make model``). Scenarios ``rate_short``, ``rate_typical``, ``rate_maximum`` (failing on its rate) and ``rate_random``, in the run records Playback at maximum tPROG and the loss under a PAUSE, Full-rate runs of the merged design, Full-rate runs of the release candidate, Rate limiter credit of two units, Release runs of e1d0c1f and Full-rate runs with encryption.
   * - DR-47
     - At full rate and maximum tPROG a power-fail journal after a fixed 20 µs showed the recording open, because the close waits 91 µs or more for the striper's padding.
     - high
     - The journal follows the close (Power fail, section Sequence).
     - ``tests/unit/host``, power-fail cases with the close after 150 µs and never. Scenario ``rate_power_fail``, in the run record Power fail at maximum die timings.
   * - DR-48
     - A READ resumed from codeword ``k`` > 0 and preempted before its first capture named codeword 0, which was dropped as stale, so its die kept the descriptor and units for ever. In ``rate_pause`` two dies stopped, the pool ran empty and the framer counted gaps.
     - high
     - A READ's next codeword is set to its first when the channel takes it (ONFI channel, section Reads), and playback READs wait for ``read_room`` (Recorder specification, section Read admission, rule 6).
     - ``tests/unit/onfi``, case "preempt resumed". ``tests/unit/tag_windows``, case ``read_room``. Scenario ``rate_pause``, failing in the run record Full-rate runs on the codeword buffer pool and the read windows.
   * - DR-49
     - With the early FLUSH and READ_LIMIT 4, the traced ``rate_short`` still played short of 40 MB/s at typical tPROG, because with one frame per slot a next frame's codeword waited at the router with every read behind it, and slots in turn left six reads in flight for a quarter of the run.
     - high
     - Sixteen slots, one read per die, and ``read_room`` (Ethernet playback, section Playback). Taking any free slot is not built (Throughput and buffering, section Playback rate).
     - ``tests/unit/eth``, cases with sixteen reads in flight and the ``read_room`` checks. Scenarios ``rate_short`` and ``rate_typical``, in the run records Playback rate during recording at typical tPROG and Full-rate runs of the merged design.
   * - DR-50
     - A FLUSH stopped in the cycle of its die's poll request sent FFh, because the request was granted a cycle later from the FLUSH's final step, the reset. The FFh aborted the array program, and ``rate_maximum`` lost two units.
     - high
     - A FLUSH is stopped only in a cycle without a poll request from its die (ONFI channel, section Stopping a FLUSH).
     - ``tests/unit/onfi``, case "flush preempt sweep", which sends one FFh on the old channel. Scenario ``rate_maximum``.
   * - DR-51
     - Once the block hold (DR-20) moved the stream's phase, ``rate_typical`` played 39.43 MB/s, under the checker's 1 %, because two frames of credit never made up the time lost behind a late read (waits of 190 and 487 µs cost six frames).
     - medium
     - A credit of 32 frames, which covers a read behind one program at typical tPROG (Ethernet playback, section Link budget).
     - ``tests/unit/eth``, case "rate limiter makes up a late unit", which fails on credits of two and of 64 frames. Scenarios ``rate_short``, ``rate_typical`` and ``rate_random``, in the run records Full-rate runs of the release candidate and Rate limiter credit of two units.
   * - DR-52
     - A clock loss dropped the held block, up to 1,023 words, and the ingest FIFO, so a stop at word 600 of a block ended the recording 1,017 words short, and a 1 µs dropout with a word reset 963 words short.
     - medium
     - The hold and the FIFO share one ``dual_clock_ram``, drained up to the first clock stall (Ingest, framer and striper, section Clock loss), the only accepted crossing of the hold (Recorder specification, section Clock crossings). A dropout under about 30 ns before a stop goes unchecked.
     - ``tests/unit/ingest``, ``tb_ingest_loss`` cases ``stop_words`` and ``dropout_words`` (fail before the fix), and case ``clock_stop`` of ``tb_lvds_ingest``. Scenario ``clock_dropout``. ``tests/unit/ingest/ooc.sh`` on seeds 1 and 2, in the run record Ingest clock loss, drain and crossing, with the crossing check failing on a hold without its synchronizer.
   * - DR-53
     - On seed 4 of the run record Eleventh place and route, on the rate limiter of two units, the core reached 89.4 MHz on the index's state decode into the enable of ``bad_wdata`` (8 LUT levels, 2.19 ns of logic, 8.99 ns of routing), which held the index to 118.4 and 116.0 MHz out of context on seeds 1 and 2.
     - medium
     - Write enables from flags set a cycle ahead and data loaded in every cycle, with every write unchanged (Recording index, section Resources and timing), so ``bad_wdata``, ``bad_write`` and ``list_write`` take 4, 3 and 2 LUT levels against 9, 8 and 6.
     - ``tests/unit/index``. ``tests/unit/index/ooc.sh``, in the run record Index write decode and journal word build out of context, with other decodes still under 120 MHz. The run record Thirteenth place and route, on the release candidate e1d0c1f, with the decode on no seed's worst core path.
   * - DR-54
     - A host stop while an open was held behind the spare journal erase left the open waiting, and its late answer opened a recording that the framer padded to one unit of 16 fill frames (``held_open_stop`` on e1d0c1f: the entry stored, unit 2 programmed, 16 fill frames sent).
     - medium
     - The framer closes an open answered after its stop with no frame, and the index drops a recording closed with no frame and no unit and gives its number to the next open (Ingest, framer and striper, section Framer, and Recording index, section Recording).
     - Scenario ``held_open_stop`` (fails on e1d0c1f with 5 failures). ``tests/unit/ingest``, ``tb_framer`` case ``empty_close``. ``tests/unit/index``, ``tb_index_stop`` cases "host close with zero frames" and "recording after the empty ones".
   * - DR-55
     - A power fail while an open was held let the index answer the open after the stop, and the power-fail journal listed an empty recording closed by power fail (``held_open_power_fail`` on e1d0c1f: two recordings after the reload where one was made).
     - medium
     - The index answers no open while ``stop_request`` is high, and the framer withdraws a waiting open at the stop (Recording index, section Recording).
     - Scenario ``held_open_power_fail`` (fails on e1d0c1f with 4 failures). ``tests/unit/ingest``, ``tb_framer`` case ``withdrawn_open``. ``tests/unit/index``, ``tb_index_stop`` cases "open request during a power fail" and "power-fail close with zero frames".
   * - DR-56
     - An ABORTED end of one erase of a journal pair moved the loop back to the start, so the die whose erase had completed was erased again, and a held open waited for two erase times (on e1d0c1f both dies, or all four erases of a format, were submitted twice, the repeat before the other erase had completed).
     - low
     - A journal loop notes each completed erase and repeats only the aborted ones, in a pass after every erase of the pass has completed (Recording index, section Commands).
     - ``tests/unit/index``, ``tb_index`` cases of an aborted spare erase on die 13, on die 0 with die 13 still erasing, and of one of a format's four erases (8 checks fail on e1d0c1f).
   * - DR-57
     - A core reset left the bad-block table of the page loaded before it, and a load that then failed on blank media did not clear it, so the next journal page carried bad pairs (2, 10) and (5, 700) of the old media (``tb_index_crypt``, words 1160 and 1161 of the close journal). The first release behaves the same.
     - low
     - The index clears the bad-block table after every core reset, and a load that fails before it takes a page clears the tables and restarts the recording numbers and the journal as a format does (Recording index, sections Starting up and Failed load).
     - ``tests/unit/index``, ``tb_index_crypt`` case "failed load after a load", which reads BAD_PAIRS and NEXT_UNIT 0 after the failed load. Its close-journal checks failed on 464adfa, and with DR-97 the failed load writes no page.
   * - DR-58
     - After a core reset cut a recording, the load took NEXT_UNIT from the last journal page, which lay below the units that the cut recording had programmed, so the next recording would program pages that are not erased (``encrypted_reset``: NEXT_UNIT after the load below the cut recording's units on flash). The first release behaves the same.
     - high
     - The load probes the units past its page's next unit, reading codeword 0 of each, until 128 erased units in a row, and places the next unit one past the last programmed unit (Recording index, section Load after a cut recording).
     - Scenario ``encrypted_reset``, which failed on 464adfa with NEXT_UNIT on the cut recording's units and passes on f9807a7 with the framer change of DR-59. ``tests/unit/index``, ``tb_index_crypt`` case "units past the journal after a core reset", which fails on 464adfa with 4 failed checks.
   * - DR-59
     - While a refused open waited for the record enable to fall, the framer read no stream word, so the ingest FIFO overflowed, and a recording opened a few microseconds after the fall took the stale backlog and then skipped the words that the overflow lost (``encrypted_refused``). The first release behaves the same after a refusal for full media.
     - medium
     - The framer discards stream words in every state but filling, a refused open's wait included (Ingest, framer and striper, section Framer).
     - Scenario ``encrypted_refused``. ``tests/unit/ingest``, ``tb_framer`` case ``refused_stream``, which fails on the framer of 464adfa with 2,639 words lost and a first word 37.2 µs older than its open.
   * - DR-60
     - A close held the framer while its last frames left, up to 18 frames (103 µs in clear mode, 185 µs encrypted), and the framer read no stream word meanwhile. The ingest FIFO overflowed after 27.2 µs, so a recording opened when the record enable was set again during the close, or when the link relocked during it, began with stale words and a gap (``tb_framer`` on the framer of 464adfa: 5,591 and 5,818 words lost, first words 117 and 108 µs older than their opens). The first release behaves the same.
     - medium
     - The stream is discarded during the close too, and a start word dropped there ends the wait for a start word after a link close (Ingest, framer and striper, section Close).
     - ``tests/unit/ingest``, ``tb_framer`` case ``closing_stream``, with a host close and a lock loss, each padded at a slow sink.
   * - DR-61
     - With every recording encrypted, ``rate_maximum`` played 22.44 MB/s from the end of the first stripe round (264 frames in 24.098 ms), below the 27.11 MB/s (319 frames) of release 1.0, with no stream word lost and 166 codeword buffers free at the lowest. The rate is below the first release's as well as below the 38 MB/s of DR-46.
     - medium
     - None yet. The cause is not established, and the same RTL was not run at maximum tPROG with encryption off.
     - Scenario ``rate_maximum``, whose line for the floor of release 1.0 is a listed miss of its own row in ``tests/known_misses.tsv``, held at 22.30 MB/s, in the run record Full-rate runs with encryption.
   * - DR-62
     - With the engine in the path, ``rate_hold_3600`` kept every fourth allocation from the index until 3,601 core cycles (40.0 µs) after the last word of the unit before it, at the full stream rate and maximum tPROG. Each of the 27 held allocations lost 197 to 202 stream words, and ``rate_hold_3950`` lost 343 to 350 words at each of its 27 holds of 3,951 cycles (run record Release run of 2.0). Both losses fit a stream that tolerates about 3,125 cycles (34.7 µs), against the 43.8 µs of AES-256-XTS engine, section Rate and buffering, so an allocation that waits for one map (Recording index, section Unit map) loses words.
     - high
     - The striper asked for a unit only when the unit's first word reached it and took no word until the grant, so the engine stood in mid-frame with the framer's emitting half full. The striper now writes the unit's words into its claimed slot from the request on and submits the PROGRAM at the grant (AES-256-XTS engine, section Rate and buffering).
     - Scenarios ``rate_hold_3600`` and ``rate_hold_3950``, which lose no word at any of their 27 holds (run record Allocation wait with the striper taking the stream). ``tests/unit/stream`` cases ``encrypted_hold_3600``, ``encrypted_hold_3950`` and ``clear_hold_3950``. ``tests/unit/stripe`` case ``held_allocation``.
   * - DR-63
     - With every recording encrypted, ``rate_random`` played 37.05 MB/s from the end of the first stripe round (436 frames in 24.098 ms) on 44c196b, below its 38 MB/s, where the same scenario played 40.96 MB/s on 464adfa. No stream word was lost. Without a seed and with seeds 1 to 7 of the simulator's random stream, from which the die models draw their times, each RTL played below the bar in five of eight runs, from 30.26 MB/s (mean 36.65 MB/s) on 464adfa and from 30.94 MB/s (mean 36.76 MB/s) on 44c196b. In every such run but one, the read of the played recording's first unit, on die 0, left its last frames for the die's next read window 5.4 to 6.2 ms later, and because the slots are taken in turn the link idled for 1.5 to 5.6 ms.
     - medium
     - None. The fall is not caused by one change. On the RTL of each merge between the two commits the whole fall came at 5c98345 (36.20 MB/s), whose later ``desc_valid`` moves every die operation and with it every later draw of the die times. The three merges after it left every datagram unchanged, and e67619f moved the figure to the 37.05 MB/s that 4cf3cf4 kept. Seed for seed, 44c196b plays 0.11 MB/s more than 464adfa on average. The cause is that of DR-46 at random tPROG, and taking any free slot would break the bound of Ethernet playback, section Frame order.
     - Scenario ``rate_random``, a listed miss in ``tests/known_misses.tsv``, in the run records Playback at random tPROG by commit and seed and Release runs of the second release.
   * - DR-64
     - On seed 4 of 44c196b, 122 arcs from ``eth_mac.command_bridge.request_data``, the handshake bridge that carries control datagrams from eth_rx to core, reach the enables of ``xts_engine.key1_copy`` and ``key2_copy`` through playback's start logic in 8.04 to 8.31 ns, over the bound of one eth_rx period (8 ns). The same cone is the worst core path, 11.76 ns from the register bus address.
     - medium
     - ``playback`` now acts on a start or stop datagram a cycle after the bridge passes it on, from two flags and the request registers, so the bridge's hold register reaches only those. The engine judges each register write a cycle late from its own registers, against the recording and playback state that it registered in the write's cycle, counts a waiting key command or mode write in ``key_busy`` and KEY_STATUS bit 1, and copies the stages from a registered enable one cycle after a load is taken.
     - ``tests/unit/crypt``: the sweep of a load from 5 cycles before to 20 after a playback start in ``refuse_playback`` failed with the judgement moved a cycle and no registered busy (a load one cycle before the start was refused), and passes with it. ``make seeds`` for the routed arcs.
   * - DR-65
     - On seed 4 of 44c196b the crossing check failed 8 arcs from the LUT RAM of the tag engine's shared descriptor store (``tag_engine.desc_bank``) into the ONFI channels, because it does not count that store as a crossing structure, so their delay is not bounded by the check.
     - low
     - The check took a module's name from the last backslash field of its RTLIL name, which for a parameterized module such as ``$paramod\fifo_bank\WIDTH=...`` is the parameter, so no ``fifo_bank`` instance was listed. It now takes the field after the first backslash and keeps each variant under its full name. The check run again on the crossing list of seed 4 of 44c196b gives 122 failures, all of them the arcs of DR-64.
     - ``tests/report/run.sh``: ``good.tsv`` holds an arc from a parameterized ``fifo_bank``'s LUT RAM into a flip-flop outside every crossing, which gave one failure before the change and none after.
   * - DR-66
     - A flash reset (RESET_HOLD bit 2) 100 to 300 µs into the playback of a recording, while a READ's codewords passed to playback, left PLAYBACK_STATUS at 00000201h with LOST_FRAMES and READ_FAILURES 0 for as long as watched, and every key load, zeroize and mode change was refused with cause 2 until a core reset (2 runs of 4). The engine's read router returned to its header state in the middle of a codeword, so playback never saw ``rd_last``, stayed in its codeword and never took the ABORTED completions. The index during a load or probe met the same cut.
     - high
     - The router pads a codeword that a flash reset cuts after its owner took the header with zero words up to the 128th, and ends it with ``rd_header`` and ``rd_last`` together, a pair that never comes otherwise. The abort sweep waits for the padding, so the ABORTED completion follows it. Every owner discards such a codeword whole: playback marks no quarter received from it, so the frame is neither sent nor decrypted and counts in LOST_FRAMES, and the index reads the journal page again (DR-98) and takes no probe header from it (Unit interfaces, section Owner ports; Tag engine, sections Read data and Flash reset).
     - ``tests/unit/tag``, case ``flash_reset_codeword``, with a read monitor that checks the header, 128 words and ``rd_last`` of every codeword and the mark on every cut one; it fails on 51ff1ff ("owner 1 left in a codeword after 21 words"). ``tests/unit/eth``, case "codeword cut by a flash reset", fails on the unmarked padding with a frame sent with 88 zero words. ``tests/unit/index``, ``tb_index`` case "load with a codeword cut by a flash reset", fails on it with a page taken from a cut codeword.
   * - DR-67
     - During the marker scan of a COMMAND 1, a flash reset left owner port 2's CHECK_MARKER on die 15, tag 6, accepted 5.7 µs before the reset's ABORTED completions, neither run nor aborted, so the format waited for ever with every die idle (1 run in 3 with one reset, 3 of 4 with twenty). The engine took the submission in its start state, but the synchronized flash reset sent the job back to idle before its table write, so the tag was not busy when the abort set was taken. A striper PROGRAM or a playback READ could be lost the same way.
     - high
     - A job whose submission was taken before the synchronized flash reset reached the engine runs on to its table write, and the abort sweep waits for it, so the operation is queued and then ends ABORTED like every other outstanding one, for every owner (Tag engine, section Flash reset).
     - ``tests/unit/tag``, case ``flash_reset_submit``: a CHECK_MARKER, a PROGRAM and a READ, each with the flash reset 0 to 11 core cycles after its submission; it fails on 51ff1ff ("op 7 of owner 2 on die 0 tag 16, reset 0 cycles into its submission, has no completion") and passes with 5 OK and 31 ABORTED.
   * - DR-68
     - With one stream word in 192 equal to the sync word 47474747h (B8B8B8B8h does the same), a relock after two corrupted sync words or a one-bit slip found its candidate at the real sync position, but the aligner locked on the first aligned sync-like word after six words, missed the next two sync words and lost the lock again. LOCK_LOSSES reached 9 within 1 ms and no recording opened again.
     - high
     - The deskew step records the block boundary that the candidate implies, and the aligner locks only when the aligned word at that boundary is a sync word. Any other word there returns it to the relock search at once (Ingest, framer and striper, section LVDS ingest).
     - ``tests/unit/ingest``, ``tb_ingest_relock`` check ``sync_like_relock``: 3 lock losses and no start flag after the relock on 51ff1ff, one lock loss and one start flag now.
   * - DR-69
     - With lane data changing 1.65 to 1.85 ns after each forwarded-clock edge, a 0.99 µs dropout of the forwarded clock while the source went on sending data blocks closed the recording, but the word reset had cleared the trained taps. The sweep found no eye on data and set every lane to tap 64 (DELAY_TAPS 08102040h), within about 0.1 ns of a data edge at this phase, so the relock search failed and training repeated every 32 blocks with no lock 2 ms later in 4 of 4 runs.
     - high
     - The last trained taps survive a word reset, tap 64 applies only before the first training, and a sweep that finds no eye moves the lanes to the last trained taps before the relock search (Ingest, framer and striper, section LVDS ingest; Recorder specification, section Resets; LVDS and QSPI timing budgets, section LVDS lanes).
     - ``tests/unit/ingest``, ``tb_ingest_relock`` check ``dropout_data_relock``: no lock after 1,500 µs with taps 08102040h on 51ff1ff, relocked at the trained taps now.
   * - DR-70
     - A playback stop (PLAYBACK_CONTROL 2, a stop datagram or CONTROL bit 2 cleared) that met a frame in the sender sent the first half of frame k and then a second half labelled k + 1 with frame k's bytes, and a stop just after a frame ended sent the next frame whole under an index one too high. Dropping a discarded full frame advanced its slot's frame index while the sender still took the header from it.
     - high
     - A discarded full frame is dropped only when the sender can no longer pick it and is not sending it, so a frame that the sender has picked goes out whole with its own index (Ethernet playback, section Playback).
     - ``tests/unit/eth``, case "stop that meets a frame in the sender", with the stop 0 to 7, 200 and 1,000 core cycles after a frame: 9 of 10 timings fail on 51ff1ff, all pass now.
   * - DR-71
     - With RXC at 2.5 MHz, a read of RX_FRAMES that missed its deadline (status A0h) followed at once by a read of ID returned status A3h and the RX_FRAMES count in place of 52535352h. The port marked every read it took as open, the dropped one too, so the late answer of the first read became the second's data. A late write answer cleared the drop of a later write in the status byte the same way.
     - high
     - The port marks a read open only when it passes it into the core, and a late answer reaches the status byte only while no later access has been taken and never in the cycle of a later issue (Host port and register bus, section Accesses).
     - ``tests/unit/host``, reads of 0000h, 4000h and 8000h and a write right after a late eth_rx access, over a sweep of CS_N gaps: 3 reads and 3 writes wrong on 51ff1ff, none now.
   * - DR-72
     - With LATE_LIMIT 0 or 1, a COMMAND 4 after a load of blank media never ended: a lend was granted only while late units and lent slots were below the limit, and a journal page needs two lent slots. Close journals and the power-fail journal were never written either, so a power fail ran to its 9.5 ms deadline with no journal program.
     - high
     - Below a limit of 2 a lend is also granted while no unit is late and fewer than two slots are lent, so a journal page gets its two slots at every setting, and reads still make at most LATE_LIMIT units late (Recorder specification, section Read admission, rule 5).
     - ``tests/unit/tag_windows``, case ``lend_low_limit``: 0 of 1 and 1 of 2 journal slots lent after 3 µs at limits 0 and 1 on 51ff1ff, both slots now, with a striper PROGRAM on a reading die still preempting at once.
   * - DR-73
     - A power fail during a load, while the load read its journal pages or probed units past its page, wrote no journal page (right) but gave no ``journal_done``, so WP_N fell at the 9.5 ms deadline (9,500.8 µs) in place of the 5.4 ms floor. The engine issues no READ under ``pf_quiesce``, and the index waited for those reads.
     - medium
     - The index abandons a load at once on a power-fail request, with a read still outstanding. The search of a format or bulk erase uses tag 1, so a read stranded in the engine never holds the journal's tag 0, and the journal drops a late read completion while it waits for its programs (Recording index, section Journal).
     - ``tests/unit/index``, ``tb_index_crypt`` cases "power fail during the load probe" and "power fail during the journal page reads of a load", whose flash stand-in drops every READ after the power fail: no ``journal_done`` on 51ff1ff, ``journal_done`` 3 cycles after the request now.
   * - DR-74
     - At a forwarded clock 0.9 % slow (148.65 MHz) the clock was never present and nothing recorded, where the monitor's limit of 93 word cycles against 96 gives 1 %. The first check window began in the cycle in which ``eclk_stop`` was released and counted the restart and the synchronizer latency, so it held 92 at 0.9 % slow and 93, no count to spare, at the nominal clock.
     - high
     - The first window starts in the mgmt cycle after the first word step following the release, and a restart with no step within 100 mgmt cycles begins again. A window then holds at least 95 at the nominal clock and at 1 % slow, also with 100 ns of restart latency in front of the ECLKSYNCB model (Host port and register bus, section Forwarded-clock monitor).
     - ``tests/unit/host``, restarts at 149.93, 148.65 and 148.50 MHz with 0 and 100 ns of restart latency: 9 failures on 51ff1ff, smallest window 95 in every case now.
   * - DR-75
     - A flash reset during a journal page's data input raised CE_N on the edge on which WE_N ended a data cycle (tCH 0 against 5 ns) and dropped WP_N while a kept cache program could still run in the array. A reset in a status read raised CE_N with RE_N.
     - medium
     - Under ``rst_flash`` the bus lets the cycle in flight end and deselects both dies one flash cycle later (12.5 ns), WP_N follows ``write_protect`` through the reset, and the reset loads the tWW and tRHW counts (ONFI channel, sections Resets and Write protect).
     - ``tests/unit/onfi``, cases "reset in a write" and "reset in a poll" and the bus monitor of CE_N hold and WP_N: fail on 51ff1ff, pass now.
   * - DR-76
     - WAIT_RHW 250 to 255 gave 100 ns from RE_N high to WE_N low in place of up to 3,200 ns, because the setting plus 6 after a status read, and plus 2 after a data read, was counted in 8 bits.
     - low
     - The tRHW count is 9 bits wide, so every setting gives at least (n + 1) × 12.5 ns (ONFI bus timing budget, section Waits between phases).
     - ``tests/unit/onfi``, case "read to write" with WAIT_RHW 249 to 255 and the bus monitor of every read-to-write turn: fail on 51ff1ff, pass now.
   * - DR-77
     - After a load of blank media, with ENCRYPTION_MODE bit 1 set, COMMAND 4 wrote a page with the magic RSJN and the media mark in byte 20.
     - low
     - A page written while the index holds no generation has zero in place of the generation, media mark and media number (Data formats, section Index journal page). Since DR-97 a failed load leaves the index not loaded, so no such page is written.
     - ``tests/unit/index``, ``tb_index_crypt`` case "journal write after a failed load under the required bit", in which COMMAND 4 after the failed load fails with no PROGRAM. Its earlier form read header word 5 as 01000000h on 51ff1ff and zero after the mend.
   * - DR-78
     - CURRENT_UNIT (0218h) kept the unit being filled through a core reset, and read a random unit after a board reset.
     - low
     - The striper clears its current unit with the core reset (Interface, section Striper).
     - ``tests/unit/stripe``, check ``current_unit``: 00000478h after a core reset on 51ff1ff, 0 now.
   * - DR-79
     - When the ERASE of journal pair 1 failed during a COMMAND 1, the format ended failed with INDEX_FLAGS bit 9 (right), but it cleared the spare's mark on the way out, so the next COMMAND 4 wrote its page and never erased pair 1 again, and bit 9 stayed set.
     - medium
     - A format keeps the spare marked when its erase of pair 1 fails, and the next command's journal write erases pair 1 after its page and clears bit 9 when the erase starts (Recording index, section Journal).
     - ``tests/unit/index``, ``tb_index`` case "failed spare erase in a format": no erase of pair 1 and flags 00000280h on 51ff1ff, one erase on each die and flags 00000080h now.
   * - DR-80
     - The aligner's lock reached its core synchronizer through a decode of the binary state, and two steps into the locked state can pass through it while the state bits settle, so the core could catch a one-cycle lock and open and close an empty recording. The power-fail input reached its synchronizer through an inverter, and two reset synchronizers of the ingest through an OR. The routed crossing check accepted any arc that ended in a synchronizer, so it could not see logic ahead of one.
     - medium
     - Every ``sync_bit`` takes its input straight from a flip-flop of the sending domain or from a pin: the lock is a word-domain register, ``power_fail_n`` is synchronized before it is inverted, and each reset of the ingest's core hold has its own ``sync_reset``. The routed check fails an arc that reaches the first flip-flop of a ``sync_bit`` through logic or from a LUT RAM, and ``flow/check_syncs.py`` applies the same rule to the synthesized netlist in the ``syncs`` stage of CI (Recorder specification, section Clock crossings). ``sync_reset`` inputs, each an OR of resets that asserts asynchronously, are not judged.
     - ``syncs`` stage: 2 of 331 synchronizers fed through logic on 51ff1ff, none now. ``tests/report/run.sh``: the planted arcs into a synchronizer through logic and from a LUT RAM, and the planted ``syncs_bad`` module, fail. ``tests/unit/ingest``, ``sync_inputs.py``: 3 inputs through logic on 51ff1ff, none of 43 now.
   * - DR-81
     - The seeds part passed every failing seed, the committed one included, to the X-23 row, whose pattern accepts every clock failure and every stop at the limit, so four seeds that all stopped at the limit or all routed at 71 MHz gave a listed miss and a pass. The committed seed was also written by hand in three places.
     - high
     - The part fails when the committed seed does not route, exits with an error or prints no ``report: PASS``, and only the three other seeds can be classified against a listed closure row. ``flow/committed_seed`` holds the seed for ``flow/seeds.sh``, ``flow/pnr.sh`` and the Makefile (Recorder specification, section Floorplan).
     - ``tests/misses/run.sh``, seven planted cases on a stubbed place and route with a planted closure row, three of which pass on the script of 51ff1ff and fail now as they must, and two with the committed list, which holds no closure row.
   * - DR-82
     - Four rows of the known-miss list accepted any figure. The floor of 27.11 MB/s in ``rate_maximum`` printed a line that the row of DR-46 matched, so it could never fail a release, and a playback rate of 5 MB/s at maximum or 3.1 MB/s at random tPROG, or any loss at an allocation hold, would have passed as listed.
     - medium
     - A row's pattern carries a bound on the figure it records, and a check can have several rows: every failure line must match a row within its bound, and every row must meet a line, so a row leaves the list when its case passes. ``rate_maximum`` is held at 22.30 MB/s under DR-46 and under DR-61, which is now the floor's own row, ``rate_random`` at 30.00 MB/s, and the holds at 27 gaps of at most 202 and 350 words (Verification, section Running the tests).
     - ``tests/misses/run.sh``, 13 planted figures below the bounds: 8 of them pass on the classifier and list of 51ff1ff, all fail now as they must.
   * - DR-83
     - Two statements did not hold for the recorder. Recording index and AES-256-XTS engine said that an open waits while any command runs, where the index answers an open during COMMAND 4 as during any journal write, and AES-256-XTS engine said that every journal page of the second release has the magic RSJ2, where a page written while no generation is held keeps RSJN.
     - low
     - The texts say that an open waits while a format, bulk erase or load runs (COMMAND 1 to 3), and that only a page written while the index holds a generation has the magic RSJ2 (Recording index, section Recording; AES-256-XTS engine, section Data unit numbers).
     - The document cross-reference check (``xref`` stage). No test reads the documents' claims.
   * - DR-84
     - A frame whose first payload word lay in the block hold when the forwarded clock stopped was stamped late by the time that the clock monitor took to raise the word reset, because the hold releases nothing while the word clock stands still and the drain after the reset takes the held words from its own start. In scenario ``clock_dropout`` frames 9 and 10 of recording 1 were stamped 1.42 µs late after the 3 µs stop (a step of 149.0 ticks against at most 148.0), and frames 7 and 8 of recording 0 0.83 µs late after the 1 µs dropout (143 ticks, inside the bound), with every other frame within 0.1 µs of one latency after its first word's arrival. The lateness follows the phase of the monitor's 64-cycle check window at the stop, which the first-window change of DR-74 moved, so the scenario passed before on the window's phase alone.
     - medium
     - None in this layout. The cause is known, and a stamp that does not follow its word by one latency is wrong for a flight-test recorder: the hold must count the time that a stall keeps each held word and the framer take it off the stamp.
     - Scenario ``clock_dropout``, a listed miss at 149.0 ticks. From the next-pair reads of the recording index until the bring-up format of DR-97 the stops no longer fell while a frame's first word was in the block hold, and the scenario passed. With the format it fails at 149.0 ticks again, between frames 8 and 9 of recording 1.
   * - DR-85
     - With CS_N high for the 50 ns minimum between accesses, the host port kept ``qspi_io`` driven until its CS_N synchronizer showed the rise, 40 to 57.5 ns after it, so the recorder still drove the nibble of a read cut after its status byte or a data nibble while the host drove the first nibble of the next frame.
     - high
     - The CS_N pin clears the pad enable asynchronously and gates it (LVDS and QSPI timing budgets, section QSPI host port).
     - ``tests/unit/host``, case "no drive after CS_N rose", for reads cut after 2, 5 and 10 nibbles at eight CS_N phases over the mgmt clock. The routed check of CS_N to the ``qspi_io`` enables in ``flow/report.py``, with its planted cases in the ``report`` stage.
   * - DR-86
     - A recording opened after a close caused by the link lost the stream-start word of the new lock and the word after it, because the framer held the word an open is raised on only while idle and discarded every word in the wait for the answer.
     - medium
     - The framer holds the stream for the first 64 core cycles of an open's wait and discards from then on, and an open answered while the link is down closes with no frame (Ingest, framer and striper, section Framer).
     - ``tests/unit/ingest`` ``tb_framer`` cases ``link_reopen``, ``held_reopen``, ``start_word`` and ``open_words``.
   * - DR-87
     - A command written after the power-fail journal waited for a READ that the engine never issues under the power fail, a bulk erase then marked every pair bad for its REJECTED erases and wrote that table to the journal, and a COMMAND 4 whose spare erase the power fail cut never ended.
     - high
     - A command written under the power fail is refused at once, a running command stops submitting and ends before the power-fail journal is answered, and a REJECTED erase counts as aborted (Interface, section When requests meet).
     - ``tests/unit/index`` ``tb_index_power`` and ``tb_index_power_journal``, cases of commands under a power fail.
   * - DR-88
     - A bulk erase with no index loaded erased factory-marked blocks and forgot the grown defects and bad pairs of the journal, because its journal search took only the generation and the journal position.
     - high
     - The search reads the newest page whole and takes its bad-block table and grown defects, and the command fails with no erase when no page can be read (Recording index, section Commands). Every bulk erase also learns the factory marks first (DR-94).
     - ``tests/unit/index`` ``tb_index_tables`` and ``tb_index_defects``, the bulk erase cases.
   * - DR-89
     - After a core reset cut a recording in which a program failed, the next recording programmed page 0 of the die's next pair, which the cut recording held.
     - high
     - After its probe the load reads the first pages of every die's next good pair and moves the next unit past a programmed one (Recording index, section Load after a cut recording, and DR-95).
     - ``tests/unit/index`` ``tb_index_tables`` and ``tb_index_defects``, the cases of a load after a cut recording with a failed program.
   * - DR-90
     - A format whose erase of journal pair 0 failed on one die programmed that die's pair 0 over the old journal pages, and a later load could take an old page.
     - high
     - A die whose erase of a journal pair failed gets no copy in that pair until an erase succeeds there, and a format whose journal erase failed continues the journal sequence (Recording index, section Journal). After a core reset the load finds the failed die from its old pages (DR-93, DR-96).
     - ``tests/unit/index`` ``tb_index_power`` case "format with a failed erase of journal pair 0" and ``tb_index_power_journal`` case "format with a failed erase of pair 0".
   * - DR-91
     - A command whose journal erase failed ended with no generation held, so the next page was written with the magic RSJN, no media number and no mark but with the encrypted entries, and a load of it played encrypted recordings back under media number 0.
     - high
     - A command holds the generation when its page reached a copy, and a command whose page reached none leaves the generation pending, so every later page carries the magic RSJ2, the media number and the mark (AES-256-XTS engine, section Data unit numbers).
     - ``tests/unit/index`` ``tb_index_power`` and ``tb_index_power_journal``, the cases of a failed journal erase with an encrypted recording.
   * - DR-92
     - An allocation that waited for a unit map stalled the stream from the first word of the unit, so an encrypted recording with playback maps lost stream words (DR-62).
     - high
     - Mended with DR-62.
     - As DR-62.
   * - DR-93
     - After a format whose erase of journal pair 0 failed on one die and a core reset, the load wrote its page to that die's pair 0, whose block failed its erase, because no page records the failed die.
     - medium
     - A load, and a bulk erase that continues the journal after its own search, compares each copy's newest valid page in the pair it continues with the newest page: both copies of a page carry one sequence, so a copy whose sequence less page number differs holds pages of an earlier use of the pair, which only a failed erase leaves, and that die gets no copy until an erase of the pair succeeds (Recording index, section Journal).
     - ``tests/unit/index`` ``tb_index_power`` cases "format with a failed erase of journal pair 0" and "bulk erase after a format with a failed erase of journal pair 0", on die 13 and on die 0.
   * - DR-94
     - A bulk erase after a failed load of new media erased the factory-marked blocks, because the failed load sets INDEX_FLAGS bit 7 with an empty bad-block table, and the bulk erase took the bit for tables that a load or format had filled. A page written after such a load carries the same empty table.
     - high
     - Every bulk erase runs CHECK_MARKER on every data pair before it folds the grown defects and erases, and marks the factory-marked pairs bad, as a format does (Recording index, section Commands).
     - ``tests/unit/index`` ``tb_index_blocks`` case "bulk erase from a first-release page", with six factory-marked pairs on pairs 4 to 6 and a page whose tables hold no factory mark. Since DR-97 a failed load leaves no such page, and the case "bulk erase after a failed load" checks that COMMAND 2 then fails with no erase.
   * - DR-95
     - After a cut recording whose unit on page 0 of a die's next pair was aborted by a flash reset, the load read that page erased and took the pair for empty, so the next recording programmed the pair's later pages again and programmed page 0 below them.
     - high
     - The load reads pages 0 to 7 of every die's next pair, with one read in flight on each die, and moves the next unit to the first unit of the lowest die's pair with a programmed page (Recording index, section Load after a cut recording).
     - ``tests/unit/index`` ``tb_index_blocks`` cases "cut recording with pair 4 of die 2 failed" and "cut recording with pair 4 of die 13 failed", whose unit on page 0 of the die's next pair reads erased below programmed pages 1 and 2.
   * - DR-96
     - After a format whose erase of journal pair 0 failed in the pair's second block only on one die, a COMMAND 4 and a core reset, the load wrote its page to that die over the second half of an old page, because the search read codeword 0 only, which lies in the erased first block.
     - high
     - The search reads codeword 32 of a page whose codeword 0 reads erased, counts a page with either half programmed, and treats a copy that holds a second half alone as one whose erase of the pair failed (Recording index, section Journal).
     - ``tests/unit/index`` ``tb_index_blocks``, four cases of a load after a format whose erase of pair 0 left the odd block's old pages 0 to 2 or 0 to 3, on die 0 and on die 13.
   * - DR-97
     - A failed load of new media left the index loaded with a bad-block table that held no factory mark. A recording after it, or after a load of the page that a COMMAND 4 or power-fail journal then wrote, programmed factory-marked blocks 8 and 9 of the first data pair.
     - high
     - A failed load always leaves INDEX_FLAGS bit 7 clear, so the index refuses recordings, COMMAND 4 and the power-fail journal until a format, bulk erase or load succeeds, and new media must be formatted (Recording index, sections Starting up and Failed load).
     - ``tests/unit/index`` ``tb_index_blocks`` case "new media with factory marks", whose 20-unit recording programs pair 4 of dies 0 to 3 on 25da17a.
   * - DR-98
     - A flash reset that cut a load's search read of the first erased journal page, or a read that ended ABORTED or REJECTED, counted the page as programmed. The load wrote its page one page further on, and the next load stopped at the erased page, lost every later page and programmed below them. A cut read of codeword 32 also marked the copy stale, so the pages went to one die.
     - high
     - A search read, or the whole-page read of the newest page, that ends ABORTED or REJECTED or delivers a cut codeword is issued again, because it says nothing about the page (Recording index, section Commands).
     - ``tests/unit/index``, the journal search build of ``tb_index_blocks``, seven runs of a cut, aborted or rejected read of page p + 1, 16 of whose 35 checks fail on 25da17a, and ``tb_index`` case "load with a codeword cut by a flash reset".
   * - DR-99
     - A restart of the generation at 0 kept a MEDIA_NUMBER that an older journal page read by an earlier load held, because the index kept only the newest page's number of its last search, its last written number and a match in the command's own search.
     - high
     - The index keeps the media number of every journal page header read or written since the core reset in a list of 512 distinct values in one block RAM, and a restart keeps MEDIA_NUMBER only if the list lacks it and has not overflowed (AES-256-XTS engine, section Data unit numbers).
     - ``tests/unit/index`` ``tb_index_crypt`` case "restart under the media number of an older journal page", for a bulk erase and a format, with a control that keeps a number no page holds.
   * - X-1
     - An encrypted recording that a core reset cut before its close journal left frames on flash that the journal did not show. The load after the reset gave the next recording the cut recording's number, so its frames repeated the cut recording's data unit numbers under the same keys. Advancing the recording number at each load was not enough, because two recordings can open while one close journal waits for its results, and a core reset after them gives the second number again.
     - high
     - A load raises the media generation, which is part of every data unit number, and writes it to the journal before it finishes, so every encrypted frame carries a generation that is already on flash. Recording numbers stay consecutive (AES-256-XTS engine, section Data unit numbers).
     - The top-level scenarios of AES-256-XTS engine, section Verification, with a recording, a core reset, a load and a second recording, and with two clock dropouts within one close journal's program time followed by a core reset and a load, each failing on a repeated data unit number (*planned, not yet run*).
   * - X-2
     - With the bit that requires encryption held in the core domain, a core reset cleared it together with the keys. The next open after the load recorded in clear on a flight that had to be encrypted, so a lost key turned into a plaintext recording.
     - high
     - ENCRYPTION_MODE bit 1 is set-only, held in the mgmt domain and cleared only by a board reset. The journal marks media that hold an encrypted recording, and an open in clear on them is refused with cause 8 (AES-256-XTS engine, sections Data unit numbers and Resets).
     - The top-level scenario with encryption required, keys loaded, a core reset and a load, in which every open is refused until the keys are loaded again and no frame in clear reaches flash (*planned, not yet run*).
   * - X-3
     - A power fail cleared the keys while codewords of a played frame could still be in a channel's read buffer and the decoders, for about 41 µs after the stop. A decryptor still running would have decrypted such a frame under cleared keys and sent noise as plaintext under a good header.
     - high
     - The decryptor stops in the first cycle of ``pf_stop`` and drops and counts every frame not yet decrypted, and the keys clear only after the framer's close with the engine empty. A frame is queued only after its decryption has ended under a valid key (AES-256-XTS engine, section Power fail).
     - The power-fail case of the engine's unit suite. Scenario ``rate_power_fail``, a power fail during a playback at 40 MB/s at maximum die timings, in the run record Full-rate runs with encryption.
   * - X-4
     - A check value computed from K1 alone passed a key pair whose K2 differed from the recording's. Playback then decrypted every block under wrong tweaks and sent noise as plaintext with no flag.
     - high
     - The check value is the XTS encryption under both keys of a zero block at the reserved data unit number 2^128 − 1, and a load with K1 equal to K2 is refused with cause 3 (AES-256-XTS engine, section Data unit and tweak).
     - The key-load case of the engine's unit suite, and the top-level playback with a pair that differs in K2 alone, which is refused with cause 9 (*planned, not yet run*).
   * - X-5
     - The 52 S-boxes of the two forward round units, the inverse unit and the key expander take about 130 LUT4 each in logic, about 6,800 in all. The engine came to about 11,500 LUTs against its 10,000, and the design to about 89 % of the logic cells, well above the 75 % at which the core clock met on two seeds of four.
     - medium
     - The S-boxes are in block RAM, each DP16KD read as 2,048 × 9 on both ports, 24 EBR in all, which brings the design to 189 of 208 EBR (AES-256-XTS engine, section Round units).
     - ``make resources`` with the engine beside its estimate, each round unit placed and routed alone at 120 MHz, and the second release on four seeds (*planned, not yet run*).
   * - X-6
     - The same key pair is loaded for every flight. Blank pack A is formatted at generation 0 and takes recording 0. Blank pack B, fitted for the next flight with the pair loaded, was formatted at generation 0 as well, because the refusal of a restart depended on the keys having encrypted a frame, and they had just been loaded. Recording 0 of B repeated every data unit number of recording 0 of A. A generation that wrapped past FFFFh restarted at 0 in the same way.
     - high
     - A MEDIA_NUMBER that you write, stored by every format and bulk erase in journal header bytes 21 to 24, forms bits 95:64 of the data unit number. A restart of the generation at 0 keeps MEDIA_NUMBER only if it was written since the last core reset with a value that no journal page read since then holds, and stores media number 0 otherwise, and an encrypted open is refused while the index holds media number 0. You never use one key pair with one media number on two media sets (AES-256-XTS engine, section Data unit numbers).
     - The top-level scenario with two blank media images formatted under their own numbers and one key pair, which fails on any repeated data unit number, and the index case for the media number and a restart (AES-256-XTS engine, section Verification) (*planned, not yet run*).
   * - X-7
     - A format erases the journal pairs before it writes page 0. A power fail or a core reset in between, or two failed programs of page 0, left no page, and the next format found none and restarted the generation at 0 while fresh keys were loaded, so the first recording repeated the numbers of the first recording these media had made under the pair.
     - high
     - None to the order of the format, which stays as in the first release. The restart at generation 0 that follows needs a new media number (X-6), so it cannot repeat a data unit number (AES-256-XTS engine, section Data unit numbers).
     - The index case for an interrupted format, with a power-fail request and a core reset after each ERASE and PROGRAM completion of COMMAND 1 (*planned, not yet run*).
   * - X-8
     - A load waited behind the last frame of a closed recording with KEY_STATUS bit 1 set, and the host repeated the write. The repeat was refused with cause 5 and, because every load command cleared the stages, zeroed all sixteen words. The first load then expanded K1 = K2 = 0, a public pair, and reported it valid. A repeat inside the 512-cycle expansion still gave K2 = 0.
     - high
     - A load that is taken copies the stages with their written marks into the expander's own register and clears them, and causes 3 and 4 are judged on that copy. A command refused with cause 5 leaves the stages alone (AES-256-XTS engine, section Round keys, and Interface, section AES keys).
     - The repeated-load case of the engine's unit suite, with the second command 20, 200 and 2,000 cycles after the first and inside the expansion (*planned, not yet run*).
   * - X-9
     - The round keys are in LUT RAM, which has no reset, and were cleared only in the 32 cycles after a core reset's release. Round keys 0 and 1 of AES-256 are the key itself, so K1 and K2 stayed in the copies for as long as RESET_HOLD bit 1 was held or PLL A was unlocked.
     - medium
     - While ``rst_core`` is high, the engine zeroes one entry of every copy and one stage word in each cycle, at the address of a free-running counter that the reset does not reset, so every entry is zero within 32 core cycles of the reset's start and stays zero while it is held. The keys stay while the core clock is stopped (AES-256-XTS engine, section Resets).
     - The reset-hold case of the engine's unit suite, and the top-level scenario that holds RESET_HOLD bit 1 for 10,000 core cycles during an encrypted recording and reads every entry before the release (*planned, not yet run*).
   * - X-10
     - A playback start for an encrypted recording made under pair A leaves PLAYBACK_STATUS bit 0 clear until its key check has passed. A KEY_COMMAND 1 with pair B staged, in the cycle of the check, also saw bit 0 clear and was taken, and the load ended long before the first READ returned. Every frame was then decrypted under B and sent as plaintext with no flag, and a zeroize in that cycle left all-zero round keys.
     - medium
     - Playback counts as busy from the cycle in which a start is taken, and a load, zeroize or change of ENCRYPTION_MODE bit 0 from that cycle on is refused with cause 2. The outcome is a row of Interface, section When requests meet.
     - The playback-start case of the engine's unit suite, which sweeps the commands from 5 cycles before to 20 cycles after a start, by register and by control datagram (*planned, not yet run*).
   * - X-11
     - Codeword 0 of an encrypted frame came back uncorrectable with an error in header byte 19 or 20 and none in the fields that the decryptor checks. The tweak came from a wrong generation, all 126 blocks decrypted to noise, and only the first datagram carried the uncorrectable flag. A miscorrection of codeword 0 that changed byte 19 or 20 gave noise in both datagrams with no flag.
     - medium
     - The decryptor drops an encrypted frame whose codeword 0 is uncorrectable and counts it in DECRYPTION_DROPPED (AES-256-XTS engine, section Playback). No check of the generation was added, so a miscorrection of codeword 0 that changes byte 19 or 20 still sends noise with no flag.
     - The damaged-codeword case of the engine's unit suite, whose third trial, the miscorrection, is listed as a known miss (*planned, not yet run*).
   * - X-12
     - A recorder updated to the second release falls back to the golden image, an image of the first release, when its recorder region fails its CRC. That image loaded second-release media, ignored ENCRYPTION_MODE, recorded in clear on marked media and wrote a page with zero in header bytes 18 to 20. The second release then loaded that page at generation 1, and a later encrypted recording repeated data unit numbers of the media's first generations, with the mark gone.
     - medium
     - The second release writes every journal page with the magic ``52h 53h 4Ah 32h``, which the first release's load does not accept, so an image of the first release refuses every recording on such media and can take them only by a format. The second release loads both magics (AES-256-XTS engine, section Data unit numbers).
     - The index case for a first-release load, run with the index of the release candidate e1d0c1f against a page with the new magic (*planned, not yet run*).
   * - X-13
     - A load raises generation g to g + 1 at journal page N, and a core reset cuts the encrypted recording opened after it. Codeword 0 of die 0's page N then read uncorrectable, and the next load took die 0's page N − 1 without looking at die 13, raised g to g + 1 again and kept the next recording number, so the next recording reused every data unit number of the cut one.
     - medium
     - A load reads codeword 0 of every journal page on both dies and takes the highest sequence number of either copy. Every programmed page that comes after the newest valid page in the order in which the journal writes its pages counts as newer and raises the generation by one more, an old page on a die whose erase of the pair failed included, and the load writes its page after every programmed page (AES-256-XTS engine, section Data unit numbers).
     - The stale-copy case of the index suite, and the top-level check that no data unit number repeats (*planned, not yet run*).
   * - X-14
     - Die 13's active journal block fails every PROGRAM. Every load wrote a page, lost the die-13 copy and failed, leaving no generation held, so every encrypted open was refused with cause 10, and a format failed on the same copy.
     - medium
     - A load, format or bulk erase whose page reaches one copy succeeds, sets INDEX_FLAGS bit 4 as a failed copy does in the first release, and leaves the index loaded with its generation. The search of X-13 finds a page that only die 0 holds (AES-256-XTS engine, section Data unit numbers).
     - The one-copy case of the index suite (*planned, not yet run*).
   * - X-15
     - A change of ENCRYPTION_MODE bit 0 was taken as soon as the index had stored the close, while up to 80 words of the last frame were still in the engine. Up to 8 blocks of that frame then reached flash in clear, with sensor bytes in them when the last frame was the padded partial frame, and the reverse change encrypted the tail of a recording in clear.
     - medium
     - A change of bit 0 is refused with cause 1 while a recording is open or an open is outstanding, and a change that is taken waits with KEY_STATUS bit 1 set until the engine holds no word of a frame. The outcome is a row of Interface, section When requests meet.
     - The mode-change case of the engine's unit suite, with a write of bit 0 in every cycle up to 200 after the stored close, in both directions (*planned, not yet run*).
   * - X-16
     - The refusal table of the register block had a cause 12, for an encrypted open at recording number FFFFh or one whose journal page lost a copy again, and refused a change of bit 0 in the cycle of an open. The chapter's own table had neither, so a testbench written from one text failed against the other.
     - medium
     - One refusal table, in Interface, section AES keys, which the chapter cites. Cause 12 is dropped, because an encrypted open needs no journal page and at most 64 recordings open under one generation, so a recording number cannot repeat within it.
     - Top-level directed cases of an encrypted open at recording number FFFFh and a write of bit 0 in the cycle of an open, judged against the one table (*planned, not yet run*).
   * - X-17
     - KEY_STATUS bit 1 was set during the 32-cycle clear after a core reset's release. The refusal table refused a load then with cause 5, while the text on resets let it wait for the clear and refused it with cause 4, so a load 5 cycles after the release had two specified outcomes.
     - low
     - Cause 5 is the one outcome of a key request while bit 1 is set, and no request waits for a clear. With X-9 the clear runs during the reset, which always lasts longer than 32 core cycles, so bit 1 is clear at the release, and a load right after it is refused with cause 4 for its unwritten stages (AES-256-XTS engine, section Resets).
     - The resets case of the engine's unit suite, with KEY_COMMAND 1 swept over cycles 0 to 40 after the release (*planned, not yet run*).
   * - X-18
     - The row for a core reset said that the load advances the recording number, while the rules for data unit numbers say that it raises the generation and keeps the recording numbers consecutive. After a core reset and a load of a page whose next recording is 12, one text predicted 12 and the other 13.
     - low
     - The row says that the load raises the generation and writes a journal page with it (AES-256-XTS engine, section Resets).
     - The index case for a load after a core reset, which expects NEXT_RECORDING 12 and MEDIA_GENERATION one above the page's (*planned, not yet run*).
   * - X-19
     - The engine takes up to 924 of every 1,211 cycles to draw a frame, so when the striper stops at an allocation after the last word of a unit, the framer's filling half already holds 924/1,211 of a frame. The room is 16.6 µs in the framer and 27.2 µs in the ingest FIFO, 43.8 µs in all, against 48.4 µs in the first release and the 53.8 µs that the chapter implied. An allocation that waits about 44 µs, for a far-end map of about 3,600 cycles and then a pair walk of 360, loses stream words with the engine and not without it.
     - low
     - The striper takes a unit's words into its slot while the allocation waits (DR-62), so an allocation may wait 232 µs from the first word of its unit, which covers a far-end map followed by a pair walk (AES-256-XTS engine, section Rate and buffering).
     - Scenarios ``rate_hold_3600`` and ``rate_hold_3950``, no word lost at any of 27 holds, in the run record Allocation wait with the striper taking the stream.
   * - X-20
     - The chapter set the engine's 4,000 to 5,000 LUTs beside its row of 10,000 but never the whole image beside the 54,500 of the requirements. By its own figures the second release comes to 60,554 to 61,554 LUT equivalents, 6,054 to 7,054 over.
     - low
     - The total is stated against 54,500, with the first release's 56,554 against 44,500 as the cause, and the design is neither padded nor cut to meet it (AES-256-XTS engine, section Round units).
     - ``make resources`` sets the whole design beside 54,500 with the difference and the first release's share of it (run record Resources of the second release). It reports the figure and does not fail on it, because the figure is an estimate.
   * - X-21
     - The engine's unit suite, written from the chapter's port table, expected one ``media_register_written`` pulse for each MEDIA_NUMBER write and saw the signal stay high for 20 cycles over two writes (``tests/unit/crypt``, ``tb_xts_engine`` case ``registers``).
     - low
     - The port table stands. ``media_register_written`` is now the one-cycle pulse and ``media_register_write`` is gone. The index already keeps its own mark of a write since its reset, which is the core reset that clears MEDIA_NUMBER, so the level added nothing (AES-256-XTS engine, section Ports).
     - ``tests/unit/crypt``, ``tb_xts_engine`` case ``registers``. The index suite ``tests/unit/index`` gives the pulse from its stand-in for the engine.
   * - X-22
     - A KEY_COMMAND 1 in the first 32 cycles after a core reset ends is refused with cause 5 (KEY_STATUS 00000502), because the engine runs its round-key clear again after the release, where the chapter clears the keys during the reset and expects cause 4 (``tests/unit/crypt``, ``tb_xts_engine`` case ``core_reset``).
     - low
     - The chapter stands. The engine leaves a core reset idle, and the datapath sweeps the round keys only while the reset is held and after a zeroize or power-fail clear, so a load right after the release is refused with cause 4 (AES-256-XTS engine, section Resets).
     - ``tests/unit/crypt``, ``tb_xts_engine`` cases ``core_reset`` and ``reset_hold``, and ``tb_xts_core`` case ``clear``.
   * - X-23
     - The second release did not route. On 464adfa it packed into 72,082 of 83,640 logic cells (86.2 %), and neither router1 nor router2 finished on any seed. With the area of seven units recovered it packs into 65,818 cells (78.7 %) on f9807a7, router2 still diverged after its tenth iteration on every placement tried, and router1 routed seed 4 of 44c196b in 2,063 s at 85.1 MHz core, while seeds 1 to 3 stopped at the limit. The rows of block RAM at y 22 and 46 hold the slot pool, so the placer puts the engine's 24 DP16KD and the decryptor's 8 in the bottom row at y 82, and the engine's S-box, MixColumns and round logic lands beside the BCH decoders' Galois-field logic, where router2's heatmaps put 60 % of the overuse (run records Second release with router2, and where it congests, on 464adfa, and Closure attempts of the second release).
     - high
     - Area recovered in the tag engine, index, Ethernet row, striper and pool, ONFI channels and engine, the forward round keys moved into block RAM, router2, the heap placer and placement regions for the engine, the decryptor, the decoders and the block RAM rows tried. None routed. The worst paths of the seeds that routed were then cut one netlist at a time (DR-64, ``cipher_slice``, the eth_rx counter copy, and on a third netlist the tag engine's register reads and the decoders' reset copies), and each netlist routed three of its four seeds within the limit. Seed 3 of 94e839d and seed 4 of debc182 meet every clock, no netlist has two seeds that do, and every failed seed loses its time on long wires between units that the placer put far apart (run record Closure candidates of the second release). Seed 4 was committed. On the netlist after the mends of DR-66 to DR-81 seed 7 meets every clock, the core by 0.1 MHz, seed 5 misses the core at 89.3 MHz, and the other six seeds were still routing at 4,800 s, so seed 7 was committed and the closure stayed a listed miss (run record Faults of release 2.0 mended and laid out again). On the netlist of 6491c25, with the QSPI release of DR-85, seeds 5 and 1 meet every clock, and seed 7 misses the core at 89.4 MHz. Seed 5 is committed, so seed 1 is one of its three others and the closure is met (run record QSPI pad released with CS_N and laid out again). After the mends of DR-86 to DR-93 no seed of 2c02147 met the core; with five registers or terms added on its worst paths, seeds 8 and 3 of aa3a649 meet every clock, the core at 94.4 MHz on both, and seed 8 is committed (run record Layout of the mended faults closed). After the mends of DR-97 to DR-99 seeds 4 and 2 of b076ac9 meet every clock, the core at 94.7 and 93.5 MHz, and seed 4 stays committed (run record Recording index: failed load, cut search reads and media numbers).
     - ``make seeds``, which fails when the committed seed misses a check and when no other seed meets every clock, since ``tests/known_misses.tsv`` no longer lists the closure.
