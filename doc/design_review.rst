Design review
=============

The architecture was worked through with concrete cases at its rates, buffer depths, clock crossings, resources and pins, and its budgets were recomputed. Each row below is a fault shown with its failing case, followed by the fix taken and the test or run that covers it. A test named without a mark exists in the repository, and its result is reported by its own suite, not here. Top-level scenarios are those of ``tests/top/run.sh``. A test or run marked *planned, not yet run* does not exist yet or has not been run.

Rows DR-1 to DR-9 changed the architecture before any RTL was written. Rows DR-10 to DR-15 come from a second pass over the architecture as changed, and rows DR-16 to DR-30 were found while the specification was written against the RTL. Rows DR-31 and DR-32 come from the full-rate runs and the CI set run recorded in Full-rate recording with playback at real die timings. Rows DR-33 to DR-46 come from the traced full-rate runs, the message model of the read windows, a review of the read-window design by a reviewer who had only the requirements and the specification, and the top-level runs on the new design. Row DR-47 comes from the power-fail run at maximum die timings, row DR-48 from the trace of the full-rate run with a PAUSE, row DR-49 from the trace of the short full-rate run with the FLUSH at the typical program time, and row DR-50 from the full-rate run at maximum tPROG on the merged design. A rate run named with its result below was run as that record gives it, and the result is stated because no suite reports it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - The striper moved whole units in stripe order into 16 KiB channel rings. A ring drains at 37.2 MB/s, so one unit took 441 µs per half and the striper reached 74 MB/s. The 96 KiB FIFO in front of it overflowed after about 1.3 ms, and sooner with reads on the bus.
     - high
     - The elastic buffer and the channels' write buffers became one pool of seven 32 KiB unit slots, written on the core clock and read cut-through by the channel that owns the unit. Program data has priority on every bus.
     - ``tests/unit/stripe``, case "slow channels run the pool dry". Top-level scenario ``record_playback`` (short, record then play). Top-level scenarios ``rate_typical`` and ``rate_maximum`` (150 MB/s with 40 MB/s of playback at real die timings), run once with 2,048 frames before READ_LIMIT existed, which both fail. Stream words were lost at both corners, and LOWEST_FREE_SLOTS fell to 1 recording alone and to 0 with playback. See DR-31.
   * - DR-2
     - A unit of 64 codewords lives on one die, so an in-order reorder window of 16 codewords sat on one channel. One channel gives at most 37.2 MB/s and about 19 MB/s while recording, so playback reached about 24 MB/s. In-order buffering of three units would have needed 48 more EBR.
     - high
     - Playback keeps up to sixteen unit reads in flight on different dies (six when this row was written, then eight) and sends frames out of order, each with its unit and frame index. Ethernet playback, section Frame order, bounds the lead at 255 frames.
     - ``tests/unit/eth``, which measures the largest lead on every request against the bound. Top-level scenario ``rate_typical`` (40 MB/s of playback while recording at 150 MB/s), which fails on its rate. At 7615a39 playback reached 22.1 MB/s during the recording, and the largest lead was 127 frames against the bound of 127. See DR-31 and DR-46.
   * - DR-3
     - At maximum tPROG a die's cache chain leaves it no idle time. A read that cut into the chain cost 4.44 ms per round against 3.44 ms and stalled the stream.
     - high
     - A die reads only in a window that the engine predicts from its last program and its next unit, and a due unit waits for a read for at most READ_SLACK (700 µs), with at most LATE_LIMIT (4) units late at once (Throughput and buffering, section Read windows). The playback rate reached at sustained maximum tPROG is stated in Throughput and buffering, section Playback rate.
     - ``tests/unit/tag_windows``, cases ``window_arithmetic``, ``read_first`` and ``late_preempt``. Top-level scenarios ``rate_maximum`` and ``rate_random`` (``make rate``) and ``rate_short`` in the CI set. See DR-31.
   * - DR-4
     - A program failure is reported 1.3 to 2.6 ms after its unit left the buffer, so the unit cannot be retried. Marking its block pair bad in a table from which playback computes addresses moved up to 511 earlier units to wrong addresses.
     - high
     - The index keeps a grown-defect list of (die, block pair, first die-local unit that skips it) and a gap list, writes both in the journal, and playback applies them. Erase failures during a bulk erase mark table bits before any recording.
     - ``tests/unit/index``, cases "recording with failures", "unit map" and "bulk erase", against the reference model. Top-level scenario ``program_fail``. Top-level scenario ``erase_fail``, a bulk erase with tBERS cut a hundredfold in which the erase of die 2, pair 4 fails: the dies take 32,704 erases, one for each data pair, BAD_PAIRS reads 1, the 48 frames recorded next put die 2's unit in pair 5 and nothing in pair 4, and the playback returns every frame. With the marking of a failed erase taken out of the index, die 2's unit lands in pair 4 and the scenario fails.
   * - DR-5
     - Both index copies were on dies 0 and 8, which share channel 0. A fault on channel 0 lost both, and the two writes shared one bus, so the power-fail path took 9.6 ms of the 10 ms.
     - medium
     - The copies moved to dies 0 and 13, on channels 0 and 5 in banks 1 and 3, and are written in parallel. Each copy keeps a spare erased journal pair.
     - ``tests/unit/host``, power-fail testbench (sequencer only). Top-level scenario ``power_fail``, and ``rate_power_fail`` (``make rate``), which drops the supply as die 0 starts a program at maximum die timings and finishes in 6.14 ms.
   * - DR-6
     - ``ecppack --bootaddr`` only sets the address of the next reconfiguration. With the golden image at 0 and the recorder at its own address, every power-up ran the golden image, or a failed recorder image looped through the golden image's jump.
     - high
     - ECP5 dual-boot layout with the recorder image at 0, the golden image at a fixed upper address and the jump written by the flow, as Configuration flash and boot gives it. The layout is not yet checked against the sysCONFIG usage guide.
     - ``tests/unit/boot``, which builds two small bitstreams, reads the flash image back against its layout and the jump, and checks the IDCODE, the multi-boot flag and the boot address of each bitstream. A boot on a device (planned, not yet run).
   * - DR-7
     - A reset of one side of a dual-clock FIFO left stale pointers on the other side. With both pointers at 13 in a 16-entry FIFO, a write-side reset made the core read 19 stale entries, or made the write side see 19 entries and drop the new recording.
     - high
     - Every dual-clock FIFO, bridge and slot has a two-sided reset that holds the write side full and the read side empty until both domains are out of reset, then restarts both sides from empty.
     - ``tests/unit/common``, async_fifo cases "each side reset alone in mid traffic", "short write reset against a slow read clock" and "write clock stopped during its reset", and handshake_bridge case "each side reset alone, accesses in flight". Top-level scenarios ``reset_word``, ``reset_core``, ``reset_flash``, ``reset_eth_rx`` and ``reset_eth_tx``. ``reset_word`` failed in the CI set run of the rate record (see DR-32).
   * - DR-8
     - QSPI has no wait state, so a write clocked in while the core was in reset stayed pending and executed in the first cycle after the reset, a bulk erase for example. A read in the same window returned stale data.
     - high
     - The host port knows each domain's reset, drops an access to a domain in reset and returns a status byte ahead of read data. A reset of either side clears both ends of a bridge.
     - ``tests/unit/host``, cases "domains held in reset", "first access after reset release" and "flash reset during a write in flight".
   * - DR-9
     - EDO read capture on an 80 MHz IDDRX1F samples every 6.25 ns, while the data window is about 5 ns after I/O and board uncertainty. For some board delays no sample lands in the window, and one training at start-up does not follow temperature.
     - medium
     - A DELAYF on every DQ input, with delay and sample phase trained per die on a known pattern and retrained periodically.
     - ONFI bus timing budget. ``tests/unit/onfi``, corners ``nominal``, ``early`` (tREA 6 ns), ``late`` (3 ns of trace each way) and ``narrow`` (window trimmed to 5 ns). ``tests/unit/tag``, case ``train`` (a TRAIN after every RESET). Retraining over temperature is not in the RTL (see DR-27).
   * - DR-10
     - The ground station sends a PAUSE of 65,535 quanta, which holds the link for 33.6 ms. Playback stops accepting read data, and a read on a die whose next unit is due would hold that die for up to ten stripe rounds.
     - high
     - When a program waits for a die that is reading, the engine raises ``preempt``. The channel stops the read at the next codeword boundary, and the engine later reissues it from the first codeword not delivered.
     - ``tests/unit/onfi``, case "preempt". ``tests/unit/tag``, case "a due program preempts a read, which resumes at its codeword". ``tests/unit/tag_windows``, cases ``late_preempt``, ``preempt_at_once`` and ``resume``. ``tests/unit/eth``, case "control datagram starts playback, PAUSE mid-stream" (owner side only). Top-level scenario ``pause`` and, with recording at maximum tPROG, ``rate_pause`` (``make rate``), which fails: 81 framer gaps at 7615a39 (see DR-45).
   * - DR-11
     - At maximum tPROG, reads on six neighbouring dies each make a unit 1.0 ms late. When the seventh unit after the first arrives, all seven slots are held, and the first frees 0.37 ms later, while 57 KB of frames arrive against a 4 KiB ingest FIFO and a two-frame framer buffer.
     - high
     - Replaced by the codeword buffer pool and the read windows. A unit holds only the codewords that are in and not yet sent, and at most LATE_LIMIT units, lent journal slots included, wait for reads at once, so the pool needs at most 370 of its 448 buffers for reads and journal slots (Throughput and buffering, section Buffer pool). READ_LIMIT stays as a bound on dies reading at once.
     - ``tests/unit/stripe`` (early return, pool run dry, lowest free buffers at the exact moment). ``tests/unit/tag_windows``, cases ``read_first_late_limit``, ``read_first_lent_units`` and ``preempt_no_budget``. Top-level scenarios ``rate_typical``, ``rate_maximum``, ``rate_random`` and ``rate_journal`` check LOWEST_FREE_BUFFERS against 78. See DR-31.
   * - DR-12
     - Erasing the media in bulk before every recording destroyed every earlier recording, including those not yet played back.
     - high
     - Bulk erase is an explicit host command (COMMAND 2) and never part of starting a recording. A new recording starts at the next erased unit.
     - ``tests/unit/index``, case "bulk erase". Top-level scenario ``second_recording``, which records 32 and then 260 frame times as two recordings and plays both back. The checker decodes both recordings from the die dump taken at the end against the model, so the second overwrote nothing of the first, and it requires each request to return every frame of its recording.
   * - DR-13
     - A forwarded-clock dropout of 0.99 µs is 149 bit-clock cycles, 298 bits per lane, and moves the word boundary by two bits. A monitor that waits 2 µs for a stopped clock never sees it, and the stream goes on misaligned.
     - high
     - The mgmt domain also counts word cycles in windows of 1.28 µs and declares a loss below 93 of 96. The ingest checks the sync word of every block and ends the lock after two misses.
     - ``tests/unit/host``, case "forwarded clock interrupted for 149 cycles". ``tests/unit/ingest``, cases "40 ns clock dropout that loses 5 bits" and "30 ns clock dropout that loses a whole byte". Top-level scenario ``clock_dropout``.
   * - DR-14
     - A reset of the core alone left operations on the flash side without an owner, and a reset of the flash alone left the engine waiting for events that never came. A status report from before the reset could then complete a new operation.
     - high
     - A core-only or flash-only reset aborts every outstanding operation on both sides. Each channel resets both dies before it takes a new descriptor, and the engine moves every die's epoch on. On a flash reset the program in a die's cache chain is kept, because the channel waits for the array before FFh, and the FLUSH after the RESET completes it with its real result.
     - ``tests/unit/onfi``, cases "peer reset" and "flash reset". ``tests/unit/tag``, cases "flash reset alone in mid-traffic", "core reset alone in mid-traffic", "stale events are dropped and counted" and ``flash_reset_chain``. ``tests/unit/stripe``, cases "flash reset alone in mid unit" and "core reset alone in mid unit". Top-level scenarios ``reset_core`` and ``reset_flash``.
   * - DR-15
     - A register access to the eth_rx block while RXC is stopped waits on a clock that does not run and hangs the register bus.
     - medium
     - The RXC monitor asserts the eth_rx reset after 1 µs without RXC, and the bridge drops the access.
     - ``tests/unit/host``, case "RXC stopped during an eth_rx read". Top-level scenario ``rxc_stop``.
   * - DR-16
     - The channel checks ``preempt`` only after it has read a codeword, and it sends READ_PREEMPTED only when the die's codewords have left the read buffer. During the PAUSE of DR-10 the buffer is full and cannot drain, so the read never ends and the die misses its units for 33.6 ms.
     - high
     - Fixed in the channel and the engine: a read that waits for buffer space ends as soon as ``preempt`` rises, whether or not it has captured a codeword, READ_PREEMPTED is sent without waiting for the buffer to drain, and the engine accepts READ_PREEMPTED that names the READ's own first codeword and reissues the READ unchanged in a later window.
     - ``tests/unit/onfi``, case "preempt full". ``tests/unit/tag_windows``, case ``resume`` (a second preemption of a reissued read that captured nothing). Top-level scenario ``rate_pause`` (``make rate``).
   * - DR-17
     - After journal page 511 the index switched pairs and erased pairs 0 and 1 on both journal dies, because the erase loop took both pairs whenever it had four elements. The erase destroyed the page just written, so a reset before the next journal write found no journal on either die.
     - high
     - Fixed in the RTL: the full pair is kept until a page has landed in the spare pair, and only that pair is then erased. When the power-fail journal was the first page in the spare pair, the index still submitted the erase of the full pair before it raised ``journal_done``. The tag engine rejects every ERASE under ``pf_quiesce``, so the erase failed and ``journal_done`` followed about 32 cycles later, with the pair left marked for erasure. An engine that held the ERASE instead would never have let ``journal_done`` come. The index now never erases for the power-fail journal, and the next journal write with no recording open erases the pair.
     - ``tests/unit/index``, cases "journal pair switch" (four pages to a pair) and "power-fail journal as the first page of a pair", whose stand-in rejects every ERASE while the request is served. That case fails on the RTL before the fix with two ERASEs submitted.
   * - DR-18
     - The index's slot request, grant and write ports were not connected at the top level, and the striper had no way to lend a slot. The first journal write, after the first close, waited for a grant for ever. The index then served no command, stored no gap and no later recording entry, never opened a third recording and never wrote the power-fail journal, so the sequencer protected the flash at 9.5 ms without it.
     - high
     - Fixed in the RTL: the striper lends a free slot on request, and the top level gives the striper the pool's write port first and the index the cycles between, as Interface, section When requests meet, states. A lent slot returns to the pool when the engine frees it after the page transfer, as a unit's slot does, instead of when the index releases it after both journal programs complete. READ_LIMIT does not count lent slots (DR-11). Lending while the striper fills a unit then showed that the top level shared the pool's fill-count port through a one-cycle hold. The index sets its two copies' counts in consecutive cycles, so when the striper set a count in the cycle of the first copy's, the second copy's count of 64 was lost and its PROGRAM waited for data for ever. The pool now takes the counts of lent slots on a port of their own (``lent_fill_set``).
     - ``tests/unit/stripe``, case ``lent_slots`` (two slots lent for a journal page come back when the engine frees them), case ``lend_while_filling`` (a journal page lent and written while the striper fills four units, with both copies' counts set in the cycle of a striper count and the next), which fails on the pool before the fix with the top level's shared port rebuilt in the testbench (the second copy's count stays at 0), and check ``slot_claims`` (no slot is claimed or lent while in use). Top-level scenarios ``power_fail`` and ``record_while_playing``.
   * - DR-19
     - After a reset of the core alone the index starts empty, with the next unit at 0. If you set CONTROL bit 0 before loading the index, the new recording programs pages that already hold data.
     - medium
     - Fixed in the RTL: the index answers an open with ``open_media_full``, which the framer shows as an open refused, until a format, bulk erase or load has completed since its reset, and INDEX_FLAGS bit 7 shows when one has. A load that reads both journal copies erased, as on new media, also counts, although it reports the load failed. Any other failed load clears the bit. While it is clear, COMMAND 4 fails and a power-fail request gets ``journal_done`` with no write, so empty tables never reach the journal. Every top-level scenario loads the index at bring-up.
     - ``tests/unit/index``, case "opening a recording straight after reset" (open refused, COMMAND 4 failed, power-fail request answered with no program, then a load of blank media lets a recording open), which fails on the RTL before the fix, and case "load index" (an open refused after a reset and after a load that fails on both copies). Every top-level scenario.
   * - DR-20
     - A dropout too short for the window count, such as the 40 ns case, moves the word boundary at once, but the sync check sees it only at the next block start. Up to 1,023 link words (4 KiB) reach the recording misaligned and without the gap flag.
     - medium
     - Fixed in the RTL: the word domain holds each block in ``ingest_hold`` (1,024 words, two EBR) until the sync word after it has checked, and a missed sync word drops the held block together with the block that it starts. A start flag in a dropped block moves to the next word taken. The hold passes words on at the link's pace, because the framer stamps frames as their words leave the ingest FIFO and a whole block passed on at the word clock rate would stamp two frames of a block about 67 ticks apart instead of 134.5. The recording path gains one block time (27.3 µs) of latency, a clock loss now also loses the block in the hold, and the ingest uses 10 EBR against its estimate of 8.
     - ``tests/unit/ingest``, case ``dropout_aligned`` (a 40 ns dropout that loses 5 bits in the middle of a block, after which no word outside the source's stream may reach the core), which fails on the RTL before the fix with 510 misaligned words, case ``missed_sync_start`` (one damaged sync word after the first block of a relock, after which the start flag must still arrive once), and check ``stream_pace``. Top-level scenario ``clock_dropout``.
   * - DR-21
     - INTERRUPT_STATUS bit 0 is set both by a recording close and by the end of a command, and bit 1 repeats the end of a command, so the host cannot tell a close from a command end.
     - low
     - Fixed in the RTL: the register bus no longer adds the end of a command to bit 0, so bit 0 is set only by a recording close and bit 1 only by the end of a command (Interface, section Global). The order of the sources at the top level is unchanged.
     - ``tests/unit/host``, cases "interrupt raised once enabled" and "command end sets no interrupt bit beside its source", which fails on the RTL before the fix. Top-level scenario ``interrupts``: a COMMAND 4 sets bit 1 alone, a recording close sets bit 0 alone, ``host_irq_n`` and bit 3 of the status byte follow INTERRUPT_ENABLE, and writing 1 clears each bit.
   * - DR-22
     - Playback datagrams carry the frame index and the erased and uncorrectable flags in byte 10, as Ethernet playback defines, while the datagram table of Data formats shows byte 10 as zero and the reference model's datagram parser rejects a datagram with byte 10 set. A check that uses that parser fails every playback frame after the first of each unit. The top-level checker decodes byte 10 itself and follows the RTL.
     - low
     - Data formats, section Decisions, adopts byte 10 as the RTL writes it, and the model follows: ``datagrams`` writes the frame index and each half's erased and uncorrectable flags (zero in a monitor datagram), and ``parse_datagram`` returns them and refuses a datagram with a reserved bit set. The top-level checker parses every datagram with the model.
     - ``model/run_tests.sh``, cases ``test_byte_10_flags``, ``test_parse_rtl_header``, ``test_parse_rejects_reserved_bits`` and ``test_monitor_ignores_flags``, which fail on the model before the fix. Top-level scenario ``record_playback`` through ``tests/top/check_run.py``.
   * - DR-23
     - TRAIN_MIN resets to 3 while the ONFI channel chapter gives 16, so a die whose passing window is three taps (75 ps) counts as trained.
     - low
     - Fixed in the RTL: TRAIN_MIN resets to 16 in the flash bus timing registers.
     - ``tests/unit/onfi``, corner ``narrow``, which drives the channel with TRAIN_MIN at 16 but does not read the register. Top-level scenario ``flash_timing_reset``, which reads the seven flash bus timing registers at their reset values after power-up, writes TRAIN_MIN and POLL_INTERVAL, and reads all seven at their reset values again after a flash reset held through RESET_HOLD. With TRAIN_MIN reset to 3, as before the fix, it fails. Interface gave WAIT_CCS a reset value of 24, against 16 in the RTL and in the ONFI channel chapter. It now gives 16, which the scenario reads.
   * - DR-24
     - PLAYBACK_FIRST_FRAME, PLAYBACK_FRAME_COUNT and PLAYBACK_REQUEST have no reset. A register start before they are written plays an undefined range, and a four-state run shows unknowns on their reads.
     - low
     - Fixed in the RTL: the three registers reset to 0 with the core, as Interface now gives them.
     - Top-level scenario ``icarus_reset``, which also checks the three registers for unknown bits after reset. With their resets taken out, all three read as unknown and the run fails.
   * - DR-25
     - A bulk erase is refused only while a recording is open. If playback is running, its later reads return erased codewords and it sends frames of FFh.
     - low
     - Fixed in the RTL: COMMAND 2 fails at once while CONTROL bit 2 (playback enable) is set, which the index sees one cycle late. The playback has no busy output at the top level, and it starts only while the bit is set, so the enable stands for busy. A playback that still drains its reads after the bit falls is not harmed, because an ERASE runs after every READ accepted before it. While a format, bulk erase or load runs, the index answers every recording lookup as not found, so a playback started during a bulk erase ends at once (Interface, section When requests meet).
     - ``tests/unit/index``, case "bulk erase with playback enabled" and the lookup during case "bulk erase". With the refusal taken out of the index, the first fails and the bulk erase runs. With the lookup rule taken out, the lookup during the erase answers found and the case fails. Top-level scenario ``bulk_erase_playing``: COMMAND 2 written while a recording plays back finishes at once with the failed bit, no die is erased, and the playback returns every frame. With the refusal taken out it fails. A playback started during a bulk erase is covered by the unit case only. A COMMAND 2 written just after bit 2 falls, while a READ of the stopping playback still waits for the engine's acceptance, is not run.
   * - DR-26
     - The index programs both journal copies from one slot, on dies 0 and 13 at once. Channels 0 and 5 then read that slot in the same cycles, and the slot pool merges the word addresses of channels that name one slot by OR, so both copies are written with words from the wrong addresses.
     - high
     - Fixed in the RTL: the index builds the journal page in two lent slots, one per copy, so no slot is read by two channels. Writing the copies one after the other would break the power-fail budget (DR-5). READ_LIMIT does not count the two slots (DR-11).
     - ``tests/unit/index``, case "journal copies programmed from two slots". Top-level scenario ``power_fail``, whose checker parses the journal page on dies 0 and 13 with the reference model.
   * - DR-27
     - No unit submits TRAIN. The striper, playback and index never do, and the host diagnostics owner is tied idle at the top level. Every die therefore reads at the default phase 4 and tap 0 after power-up and after each flash reset, and the retraining once a second that the ONFI bus timing budget assumes for drift never happens. On a board where that default misses the read window, every playback read and every index load fails.
     - high
     - Fixed in the RTL for resets: the tag engine issues a TRAIN to every die after each RESET it sends, before any other descriptor, and counts failed trainings in TRAIN_FAILED (0318h). The retraining of one die at a time once a second in its program gap is still not in the RTL.
     - ``tests/unit/tag``, case ``train``. Top-level scenario ``read_late``, with every die at tREA 20 ns and 9.5 ns of further delay (data at the capture 29.5 ns after RE_N falls, the late end of the ONFI bus timing budget). Every die trains to phase 6 and tap 127 after power-up and again after a flash reset, TRAIN_FAILED stays 0, and the index load and both playbacks return every frame. With the engine's TRAIN after a RESET taken out, the scenario fails: the index load at bring-up never completes and every die stays at phase 4 and tap 0.
   * - DR-28
     - The core side of the slot pool clears its fill counts in a reset of either domain, and the striper sets a slot's count only when one of its codewords completes. A flash reset held longer than the rest of a unit's fill, for example through RESET_HOLD during recording, leaves that unit's count at zero. Its PROGRAM, held back by the engine during the reset, is taken afterwards, and the channel waits for data that never shows, so the die takes no further unit.
     - high
     - Fixed in the RTL when the slot pool moved to codeword buffers: a flash-only reset shows zero counts on the flash side while it lasts, and the core keeps its counts, which cross again after it.
     - ``tests/unit/stripe``, case ``flash_reset_fill`` (a flash reset from the first codeword of a unit until after its fill has ended, with its PROGRAM held back, after which the unit must be read whole), which fails when the fault ``fill_cleared_in_flash_reset`` of ``tests/unit/stripe/faults.py`` clears the core's counts in a flash reset, as the pool did before the fix. Top-level scenario ``reset_flash``.
   * - DR-29
     - Power fails while an ERASE runs on die 0 or 13, for example the erase of a full journal pair after a pair switch. The channel takes one descriptor per die, so no RESET reaches the erasing die, and the journal program waits for the ERASE to end. With tBERS of 10 ms the journal misses the 10 ms hold-up, against the 0.5 ms erase reset that the power-fail timeline assumes.
     - high
     - Fixed. The channel takes ``preempt`` during an ERASE as an abort request, sends FFh and reports ABORTED (ONFI channel, section Aborting an erase), and under ``pf_quiesce`` the engine raises ``preempt`` for every erasing die and completes a queued ERASE ABORTED without issuing it.
     - ``tests/unit/onfi``, case "erase abort". ``tests/unit/tag_windows``, case ``quiesce``. Top-level scenario ``power_fail_erase``, in which the power fails 50 µs into the erase of the full journal pair on dies 0 and 13 at maximum die timings: ``power_fail_done`` rose 5.40 ms after the input fell with every WP_N low, and the power-fail journal page is the newest on both dies. With the engine's ``preempt`` of erasing dies under ``pf_quiesce`` taken out, the scenario fails, with ``power_fail_done`` only at the sequencer's deadline 9.50 ms after the input fell.
   * - DR-30
     - A flash reset during a format or a bulk erase ends up to eight outstanding CHECK_MARKER or ERASE operations per die with ABORTED, and the index marks each such pair bad as if it had failed. Up to 128 good pairs, 2 GiB of media, are retired until the next format.
     - low
     - Fixed in the RTL: an ABORTED CHECK_MARKER or ERASE moves the index's loop back to its pair, which is repeated together with every pair issued after it, and BAD_PAIRS counts a pair once. The journal pair erases are repeated in the same way. No unit is programmed on a pair whose erase was aborted, because the pair is erased again before the command ends.
     - ``tests/unit/index``, case "bulk erase", in which a flash reset at the 3,000th erase ends it and every operation queued behind it ABORTED, every good pair must end erased and BAD_PAIRS must not change. With the fix taken out of the index, 34 aborted pairs are marked bad, BAD_PAIRS reads 34 and the case fails two checks. An abort during a format or of a journal pair erase, and a flash reset during a bulk erase at the top level, are not run.
   * - DR-31
     - Recording at 150 MB/s with 40 MB/s of playback at real die timings, 2,048 frames. At typical tPROG the recording lost 4,209 stream words in two gaps and playback reached 25.2 MB/s. At maximum tPROG it lost 9,156 words in four gaps and no playback frame left during the recording. Recording alone, before playback started, the pool already fell to one free slot at both corners.
     - high
     - Traced (Full-rate runs traced by unit and read): the holds came from journal lends, bus sharing with the other die's reads and FLUSHes for waiting reads at long tPROG (DR-33 to DR-36). The architecture changed to the codeword buffer pool and read windows, with the margin derived in Throughput and buffering, section Buffer pool.
     - Top-level scenarios ``rate_typical``, ``rate_maximum``, ``rate_random``, ``rate_pause`` and ``rate_journal`` (``make rate``), 2,048 frames each, and ``rate_short`` (256 frames at maximum tPROG) in the CI set. Their results are in the run record of the full-rate runs on the buffer pool.
   * - DR-32
     - ``reset_word`` holds the word domain in reset eight times during a playback and a recording. In the CI set run of the rate record, its second recording broke at frame 100 and skipped 1,583 words. The same failure appears when the RTL with READ_LIMIT is run with the testbench, checker and die model from before the rate scenarios, so it comes from the RTL.
     - medium
     - The loss was the slot pool's, as in DR-31, and it is gone with the buffer pool. ``tests/top/expected_misses.txt`` no longer lists the scenario.
     - Top-level scenario ``reset_word``.
   * - DR-33
     - The unit transfer of 0.91 ms left out the two 960-byte page tails. The trace measured 938.6 µs with no other traffic, so every derived hold was 48 µs short.
     - low
     - Throughput and buffering uses 0.94 ms for a unit's transfer.
     - The traced full-rate runs (Full-rate runs traced by unit and read).
   * - DR-34
     - The journal page written at every recording close borrowed two 32 KiB slots for 1.5 to 3.0 ms, including the wait for a FLUSH on die 0. With four units transferring and one filling, the pool reached 0 free slots 56 µs after the close and the next recording lost 629 words.
     - high
     - A lent slot holds only the codewords written into it, counts as a late unit against LATE_LIMIT, and is lent only while the late budget has room (``lend_ready``), and a wanted lend holds back new late units. The message model found the race between a lend and a late decision (its case M2).
     - ``tests/unit/stripe``, journal lend case. ``tests/unit/tag_windows``, cases ``read_first_lent_units`` and the lend budget case. Top-level scenario ``rate_journal`` (``make rate``).
   * - DR-35
     - The channel alternated codeword segments between a read on one die and a program on the other, so a read stretched the other die's unit transfer by up to about 400 µs.
     - high
     - A die's program segments go ahead of the other die's read segments (ONFI channel, section Sharing the bus).
     - ``tests/unit/onfi``, case "program priority".
   * - DR-36
     - At maximum tPROG a READ waiting on a die made the engine FLUSH the die after every program. The FLUSH held the die until its array program ended, the next unit waited behind it for up to 1.96 ms, and that unit then went ahead of the READ, so the cycle repeated: 41 FLUSHes and no READ in a 27.55 ms recording.
     - high
     - A FLUSH for a READ is issued only if the READ's window will still be open when the array program ends, and a READ may go ahead of a due striper unit within READ_SLACK and the late budget (Recorder specification, section Read admission).
     - ``tests/unit/tag_windows``, cases ``window_arithmetic`` and ``read_first``. Top-level scenario ``rate_maximum`` (``make rate``).
   * - DR-37
     - After the descriptor's slot field grew to four bits, the channel still took the plane of a READ from fixed bit 24, which is now the slot's low bit. A read that starts or resumes in the odd block read the even block, so playback during recording sent wrong frames and frames out of place.
     - high
     - The channel takes the plane from the first-codeword field through its macro, and no record field is read at a fixed bit in the RTL.
     - ``tests/unit/onfi``, case "odd block start". Top-level scenario ``rate_short``.
   * - DR-38
     - A flash reset aborts every PROGRAM not yet read without a ``slot_free``, so the slots of those units, and with the buffer pool their buffers, were never returned.
     - high
     - The striper keeps the die and tag of each slot's program until its ``slot_free``, and an ABORTED completion without one releases the slot. The engine frees no slot on a flash reset.
     - ``tests/unit/stripe``, flash reset case. ``tests/unit/tag_windows``, case ``flash_reset``.
   * - DR-39
     - Under ``pf_quiesce`` a queued ERASE was never issued, so the PROGRAMs queued behind it, the index's journal page among them, waited for ever (message model, case M5).
     - high
     - A queued ERASE completes ABORTED without being issued. The message model also found that a PROGRAM behind an aborted ERASE runs on a block pair of unknown state (its case M1). The RTL leaves that to the owner, as after a flash reset, because the index writes its power-fail journal to its active pair and never to a pair being erased. The model's own decision for M1 aborts that PROGRAM, and the model was not rerun with the owner's rule.
     - ``tests/unit/tag_windows``, case ``quiesce`` and the counterexample cases.
   * - DR-40
     - A flash reset while the next PROGRAM's OP_DONE is still in the event FIFO loses the FAILC that the OP_DONE carries for the chained program, which the engine keeps across the reset (message model, case M4).
     - medium
     - Fixed as the model decides. At the reset the engine also ends the chained program ABORTED on every die whose outstanding descriptor is a PROGRAM (Tag engine, section Flash reset). That program's page can still be written, and its unit then becomes a gap. In ``reset_flash`` a later PROGRAM of die 0 is outstanding at the reset, so the first recording loses a written unit, and the scenario fails and is listed as an expected miss. Reporting the status that the channel reads at ARDY before its FFh would resolve the chained program with its real FAILC instead. A chain that is kept has the same weakness, because its FLUSH reads the status after FFh, which the die model clears.
     - ``tests/unit/tag_windows``, counterexample case M4 (``flash_reset_chain_busy``), which fails with the engine before the fix (A completes OK from a FLUSH that reads B's status) and passes with it.
   * - DR-41
     - A journal page during recording at maximum tPROG delays the striper's unit on the same die, which waits behind the journal's transfer for up to 0.9 ms, and the copy's transfer shares its channel with the other die's unit. Neither unit counts as late, so the pool bound of 370 buffers does not cover them, and with both copies and the budget full a worst case reaches about 434 of 448 buffers.
     - medium
     - None yet. Proposed: issue an index PROGRAM only into a gap of its die and channel, as a read is windowed, or enlarge the pool. The full-rate run ``rate_journal`` measures the real case.
     - Top-level scenario ``rate_journal`` (``make rate``).
   * - DR-42
     - The late budget was released when a late unit's PROGRAM was issued, although the unit still held up to 64 buffers for its 0.94 ms transfer. With a journal page borrowed as soon as the budget freed, a pool of 316 buffers was reached against the stated 242.
     - high
     - A late unit counts until its DATA_DONE or ABORTED. That holds a budget place for up to 1.66 ms, so LATE_LIMIT became 4, and the bound and margin were derived again (370 buffers, 78 free).
     - ``tests/unit/tag_windows``, cases ``read_first`` and ``late_preempt`` (late until DATA_DONE). Top-level full-rate scenarios (``make rate``).
   * - DR-43
     - An ERASE of the spare journal pair on dies 0 and 13 during a recording holds the units of those dies for up to tBERS (10 ms), about 490 buffers against 448, and the stream loses words.
     - high
     - The index erases the spare pair only with no recording open, at a later journal write. While the spare still holds pages, the last page of the active pair is kept for the power-fail journal. Another journal write that would take it erases the spare first if no recording is open, and is refused with INDEX_FLAGS bit 8 while one is open, so a pair that fills during one recording never switches to an unerased pair (Recording index, section Journal). A close journal refused this way leaves its recording on flash only with a later page, at the latest the power-fail journal's. A recording that opens while a spare erase runs is not held back, and its first units on dies 0 and 13 wait behind the ERASE for up to tBERS. That case stays open.
     - ``tests/unit/index``, cases "spare erase with a recording open" and "journal pair filled with a recording open". With the kept page taken out of the index, the second case fails six checks. A recording opened during a spare erase, and a failed erase of the spare, are not run.
   * - DR-44
     - A flash-only reset at maximum tPROG: each channel waits until both dies' arrays are idle before it resets them, which takes 0.9 to 2.6 ms, and up to about 5.2 ms on the journal channels with a journal page cached. The pool reaches about 385 buffers, and more than 448 in the journal case.
     - medium
     - None yet, and the row stays open. Proposed: poll and reset each die by itself as soon as its own array is idle. A flash-only reset is a fault case, and units are lost while it lasts.
     - Top-level scenario ``reset_flash`` (short, at scaled die timings). Top-level scenario ``rate_reset_flash`` (1,024 frames at maximum tPROG, the flash domain held in reset for 2 µs in the second stripe round): the pool had 81 of its 448 buffers free at the lowest after the reset, so 367 were in use against 110 before it, no frame was dropped, the framer saw no gap, and units 28 to 32 were lost to the reset. The journal case was not run. ``tests/unit/onfi``, case "reset per die", which fails and is listed as a miss until the channel resets its dies one by one.
   * - DR-45
     - Smaller cases of the read-window review: units come faster than the link rate when the framer pads a unit, a READ stalled for read-buffer space still makes its unit late for no progress, a READ admitted shortly before its due with the budget spent is preempted in its page read, and a power fail during or just after a core-only reset is not covered (the sequencer is reset, WP_N is not held, and an index not yet loaded would journal empty tables).
     - low
     - A playback READ, and the FLUSH for it, now waits while playback has no room for the die's codewords (``read_room``, DR-48), so a PAUSE no longer makes units late for nothing. An index that has not been loaded or formatted since its reset writes no power-fail journal (DR-19). The other cases are left as the review gives them. The predicted windows err on the safe side for a padded unit, because the late deadline still bounds the wait, and a READ admitted shortly before its due time with the budget spent is still preempted in its page read.
     - ``tests/unit/tag_windows``, case ``read_room``. ``tests/unit/index``, case "opening a recording straight after reset" (the power-fail request answered without a journal). Top-level scenario ``rate_pause`` (``make rate``).
   * - DR-46
     - With ASSUMED_TPROG at the maximum, a read runs only in the window that opens when its die's next unit is due (35 to 40 codewords), and at sustained maximum tPROG only in every other round. Playback then reaches about 25 MB/s at maximum tPROG against the 33 MB/s this design stated before, and its margin over 40 MB/s at typical tPROG is one window a round.
     - high
     - A FLUSH for a waiting READ is also issued ASSUMED_TPROG_TYPICAL (1,300 µs) after the die's program OP_DONE, if the read can still start before the unit is due, and ``preempt`` ends such a FLUSH with ABORTED and no result, so the chain stays as it was (Recorder specification, Read admission rule 1 and Read preemption). At typical tPROG the read then runs in the 1.20 ms gap before the unit is due. A unit that becomes due during the FLUSH at a longer tPROG waits for it, late, only if the array program's predicted end and the read's start fit within READ_SLACK, and otherwise stops it at once. Without that check the full-rate run at maximum tPROG played 0.34 MB/s, every unit waiting out READ_SLACK for a FLUSH that could not end in time. READ_LIMIT became 4 after reset, because two reads that yield their channel to program data fell below 40 MB/s. Playback now keeps sixteen reads in flight (DR-49). The window at maximum tPROG is unchanged, and there playback stays at about 22 MB/s against 38 MB/s, because its slots are taken in turn and a die that is behind holds every later slot. That rate stays open.
     - ``tests/unit/tag_windows``, cases ``early_flush_typical``, ``early_flush_late``, ``early_flush_preempt``, ``early_flush_quiesce``, ``early_flush_reset``, ``early_flush_hold`` and ``flush_at_due``. ``tests/unit/read_window``. ``tests/unit/onfi``, case "flush preempt". The message model and the cycle model's ``tag_cycles_flush`` size (``make model``). Top-level scenario ``rate_short``, and ``rate_typical``, ``rate_maximum`` and ``rate_random`` (``make rate``). At 82fd516 playback reached 39.7, 22.3 and 35.3 MB/s at typical, maximum and random tPROG, against 22.1, 14.3 and 18.4 MB/s at 7615a39, with no stream word lost and at least 138 buffers free. ``rate_maximum`` and ``rate_random`` fail on their rate.
   * - DR-47
     - A power fail at the full link rate and maximum tPROG wrote a journal that still showed the recording open (no end time, no frame count, no power-fail flag). The framer's close waits for the striper to pad its open unit with zeros, up to 91 µs and longer with the pool short of buffers, and the journal was requested after a fixed 20 µs.
     - high
     - The sequencer requests the journal 32 cycles after the framer's close, no earlier than 20 µs and no later than 0.5 ms after the input fell.
     - ``tests/unit/host``, power-fail cases with the close after 150 µs and never. Top-level scenario ``rate_power_fail`` (``make rate``).
   * - DR-48
     - A READ resumed from codeword ``k`` > 0 that is preempted while it waits for read buffer space, before it has captured a codeword, returns READ_PREEMPTED naming codeword 0, because the channel clears its next-codeword register when it takes any descriptor. The engine drops an event below the context's first codeword as stale, so the die keeps its descriptor outstanding for ever. It issues no more PROGRAMs, its units stay in the pool, and it still counts against READ_LIMIT. In ``rate_pause`` at 7615a39 with 2,048 frames, dies 7 and 1 stopped at 23.60 and 25.75 ms during the PAUSE. Their six units held 384 of the 448 buffers, the pool was empty at 32.22 ms, and the framer counted 81 gaps by round 8. The two stuck dies filled READ_LIMIT, so no other die read again, and playback sent no frame after 49.85 ms.
     - high
     - The channel starts a READ's next codeword at its first when it takes the descriptor, so a READ preempted before any capture names its own first codeword and restarts unchanged. Playback also shows the engine, per die, whether it has room for the die's codewords (``read_room``), and the engine issues no playback READ, and no FLUSH for one, while that room is missing, so a PAUSE makes no unit late for nothing (DR-45).
     - ``tests/unit/onfi``, case "preempt resumed". ``tests/unit/tag_windows``, case ``read_room``. Top-level scenario ``rate_pause`` (``make rate``).
   * - DR-49
     - With the FLUSH at the typical program time and READ_LIMIT 4, the traced ``rate_short`` still played 34.5 MB/s against 40 MB/s at typical tPROG. During the recording the link had no frame ready 42 % of the time, while playback held ``rd_ready`` low with a codeword waiting 39 % of the time. Playback keeps one frame per slot, so a codeword of a slot's next frame waits until the current frame has gone out, and the engine's router holds every codeword of every read behind it. Playback also reuses its slots in turn, so for a quarter of the recording only six reads were in flight while two slots waited for the oldest read.
     - high
     - Playback keeps sixteen slots, one read on every die, and shows the engine per die whether it can take the die's next codeword (``read_room``), so the engine issues no READ that would hold the router. ``rate_short`` and ``rate_typical`` then reach 39.6 and 39.7 MB/s, the link's request of 40 MB/s within the checker's 1 %. A slot with room for two frames was tried and gave no gain, so it was not merged. Taking any free slot, which the rate at maximum tPROG needs (DR-46), would need a larger reorder window at the ground station and was not tried.
     - ``tests/unit/eth``, cases with sixteen reads in flight and the ``read_room`` checks. Top-level scenarios ``rate_short`` and ``rate_typical`` (``make rate``).
   * - DR-50
     - A FLUSH stopped by ``preempt`` in the cycle in which its die's poll request rose sent FFh to the die. The channel registers the dies' bus requests, so the request was granted a cycle later from the FLUSH's final step, whose script is the reset. The FFh aborted the program in the die's array, and ``rate_maximum`` lost two units (frames of recording 1 missing on flash, dies 1 and 2 with one reset more than the others).
     - high
     - The channel stops a FLUSH only in a cycle without a poll request from its die.
     - ``tests/unit/onfi``, case "flush preempt sweep" (80 FLUSHes stopped at successive cycles during a full-length program; on the old channel one FFh was sent). Top-level scenario ``rate_maximum`` (``make rate``).
