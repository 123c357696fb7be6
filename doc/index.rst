Recording index
===============

The recording index (``recording_index``) runs in the core domain and knows where every unit of every recording lies. It holds the recording table (64 entries), the bad-block table (one bit per block pair, 32,768 bits), the grown-defect list (128 entries), the gap list (256 entries) and a write cursor for each die. It hands out units to the striper, maps units to flash addresses for playback, and keeps all of this on flash as a journal page on dies 0 and 13. It reaches the flash only through owner port 2 of the tag engine, with tags 16 to 23 on every die. The unit map and the journal page are defined in Data formats, sections Unit and stripe map and Index journal page.

Starting up
-----------

After a reset the index is empty: no pair is marked bad, the next unit is 0 and the journal goes to page 0 of pair 0. The bad-block table is block RAM, which keeps its contents through a reset, so the index clears it in the 1,024 cycles after a core reset, and a command or journal request waits for the clear. Before you record, you must either load the index from flash (COMMAND 3) or, on new media, format it (COMMAND 1). You can then write COMMAND 2 to erase the media in bulk. A bulk erase written while INDEX_FLAGS bit 7 is clear takes the bad-block table and the grown defects from the newest journal page, so it never erases a pair that the journal marks bad (section Commands). A new recording never erases anything. It starts at the next unit after the last recording, so you erase in bulk only when you want to reuse the media from the start.

Until INDEX_FLAGS bit 7 is set (Interface, section Recording index), the index refuses every recording and every COMMAND 4, and it answers a power-fail request without a journal. Its tables then neither name the pages that hold data nor mark the factory-marked pairs, so a recording could program either, and a journal page would hand them to every later load. Only a format, bulk erase or load that succeeds sets the bit. A load of new media fails, because both journal copies read erased, and leaves the bit clear, so you format new media before the first recording.

Recording
---------

When the framer asks to open a recording, the index gives it the next recording number and notes the next unit and the start time. It refuses with ``open_media_full`` when the media are full, when the table holds 64 recordings, or when the index has not been loaded since its reset. An open request waits while a format, bulk erase or load runs (COMMAND 1 to 3), while the entry of the previous recording is still being stored, or while the spare journal pair is being erased (section Journal). It is never answered while ``stop_request`` is high, because the power-fail journal that follows must not find a recording that opened after the stop.

Each allocation gives the striper unit ``u``, its die and the die's current block pair and page, as the stripe map places them. When a die's pair is used up, the index walks to its next good pair, which usually costs a few cycles. Allocation answers ``alloc_media_full`` once a die has no pair left or the 24-bit unit counter is exhausted, and the flag then stays set until a format, bulk erase or load.

The striper reports the outcome of every unit. A FAIL puts the unit in the gap list and its pair in the grown-defect list by the rules of Data formats, section Decisions, once per pair, and the die moves to its next good pair at its next allocation. Any other status that is not OK (ABORTED, REJECTED, MARKED_BAD) puts the unit in the gap list only.

When the framer closes the recording, the index completes its entry (last unit, end time, frame count, flags) and writes the journal. A close caused by power fail is the exception, because the power-fail sequencer requests that journal itself. A recording that closes with a frame count of zero and no unit allocated is dropped instead of stored. It takes no table entry, the registers and lookups read as before its open, and its number goes to the next open, so the numbers in the table stay consecutive and a lookup still finds an entry by its number less the first number of the table. A host or clock-loss close of such a recording still writes its close journal. The drop happens where the entry would have been stored, never during a journal build, so a page that counted the open recording in its header also holds its entry.

Closing on power fail
~~~~~~~~~~~~~~~~~~~~~

A recording closed by power fail names only units that hold 16 frames. The striper reports the unit it pads with zeros at the stop, and a unit granted after the stop, as ABORTED within three cycles of the stop (Ingest, framer and striper, section Striper). When that report names the recording's last unit at a power-fail close, the entry's last unit is the unit before it. A close that arrives while the striper waits for a unit is answered after the grant, because the unit's slot can already hold frames of the recording. The report can therefore follow the close by up to three cycles, so the index stores a closed entry no earlier than 16 cycles after the close. The frame count of a power-fail entry is capped at 16 frames for every unit named, because frames still draining from the framer at the stop are dropped by the striper. The cut unit also enters the gap list, like any ABORTED unit.

For example, a recording that starts at unit 400 and is stopped while unit 404 holds 12 frames is stored with last unit 403 and 64 frames. A stop between two units leaves every allocated unit named. A recording stopped inside its first unit names no unit, and its last unit is one below its first.

A power fail while the framer still pads a host close makes it a power-fail close under the rules above. Once the framer has built its last pad frame, the close stays a host close, and a padded unit that the stop cuts enters the gap list and stays named in the entry.

A whole unit has normally had its PROGRAM accepted long before the stop, and the tag engine still runs every PROGRAM it accepted before ``pf_quiesce`` rose. A whole unit whose submission is still waiting for a free tag at that moment is rejected by the engine and enters the gap list, but it stays named. No test covers that case.

Unit map
--------

Playback asks for unit ``u`` on ``map_*`` and gets the die, block pair and page, with ``map_gap`` for a unit in the gap list and ``map_beyond`` for a unit past the last good pair. The walker follows the procedure of the stripe map. It reads the bad-block table 32 pairs at a time and takes one pair per cycle. It follows the die's grown defects through the list, in which each die's entries appear in pair order because a die's cursor only moves forward. A map takes at most about 3,600 cycles (40 µs) for a unit at the far end of the media with full lists, and a playback read of one unit takes 820 µs at 40 MB/s. The striper's pair changes have priority over playback on the walker, so an allocation waits at most for one map, and the striper goes on taking the stream into the unit's slot meanwhile (AES-256-XTS engine, section Rate and buffering, derives the margin). A waiting walk starts in the cycle in which the previous walk reports done, and the index applies the finished walk's result before it records the new walk's owner. A map that waited behind a pair change therefore gets its answer and never moves a write cursor.

Commands
--------

Commands arrive from the COMMAND register. COMMAND_RESULT reports the end and the failed bit.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - What the index does
   * - 1
     - format
     - Clears the bad-block table and runs CHECK_MARKER on every pair of every die, with up to eight in flight per die. A pair is marked bad when the status byte has bit 0 set, the completion says MARKED_BAD, or the operation fails, and an operation that ends ABORTED is repeated. It then erases pairs 0 and 1 on dies 0 and 13, clears every table, restarts the recording numbers and the journal sequence (section Journal gives the exception after a failed erase), and writes journal page 0.
   * - 2
     - bulk erase
     - While INDEX_FLAGS bit 7 is clear, first searches the journal as a load does and reads the newest page whole for its bad-block table and grown defects. It fails with no erase if neither copy holds a valid page or the page has an uncorrectable codeword on both copies, and the index is then left as a core reset leaves it. Runs CHECK_MARKER on every data pair as a format does and marks the factory-marked pairs bad, because a page that an image of the first release wrote after a failed load of new media holds no factory mark. Folds every grown defect into the bad-block table, then erases every data pair that is not marked bad. A failed erase marks its pair bad, and an aborted one is repeated. It clears the recording table and both lists, restarts the units at 0, keeps the recording numbering and writes a journal.
   * - 3
     - load index
     - Reads codeword 0 of each page of the journal pairs on die 0, and codeword 32 of a page whose codeword 0 reads erased, until a pair's first page that reads erased in both, takes the page with the highest sequence number and reads it whole. If die 0 holds no valid page or the page has an uncorrectable codeword, it does the same on die 13. It then probes the units past the page's next unit (section Load after a cut recording). It then writes its journal page (AES-256-XTS engine, section Data unit numbers), and like any journal write with no recording open, the page is followed by the erase of a spare pair that still holds pages. A search read that a flash reset cuts or the tag engine rejects says nothing about the page, and the load issues it again. It fails if neither die holds a valid page, and a failed load clears the tables and leaves the index not loaded (section Failed load).
   * - 4
     - write journal
     - Writes the journal now.

Load after a cut recording
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset during a recording leaves units on flash that no journal page names, and they lie at and after the next unit of the newest page. The load therefore probes forward from that unit before it places the write cursors. For each unit it maps the unit as the unit map does and reads codeword 0 of its page. A page that reads erased counts as unprogrammed, and any other page, one with an uncorrectable codeword or a read that does not end OK included, counts as programmed, because a program cut by the reset can leave a page that is neither. The final word of a codeword that a flash reset cuts is never taken as a probe header. The next unit is placed one past the last programmed unit found, or stays at the page's value when none is found. The cut recording's units stay out of the recording table, as Recorder specification, section Resets, gives.

A program that failed in the cut recording moved its die to page 0 of the die's next good pair, and only the lost index knew the grown defect. The probe maps the units without it, so it never reads that pair. Once the probe has ended, the load therefore walks each die to the pair of its next unit and then to the following good pair, and reads pages 0 to 7 of the 16 pairs, with one read in flight on each die, each die going on to its next page as soon as its last read has completed. A flash reset can leave the die's first units there erased below programmed ones, and a run of erased units below a programmed unit is at most 96 units long, six on each die, so pages 0 to 7 hold the first programmed page if there is one. If a page counts as programmed, by the same rule as a probed page, the load moves the next unit to the first unit in that pair of the lowest such die, probes on from there and then checks the 16 pairs again. The units passed over stay unused until a bulk erase. When every die's pages read erased, NEXT_UNIT lies past every page that the cut recording programmed, and the next recording programs only erased pages. A die that had not left the failed pair fails its first program there again, and then moves to a pair whose first pages the load read erased.

Units reach flash out of order, so an erased unit can lie below a programmed one. The probe ends after 128 erased units in a row (``PROBE_RUN``), at the first unit past the end of the media, or at unit FFFFFFh. At any moment at most 48 allocated units are not yet on flash: 16 in the unit slots of the pool, and two on each of the 16 dies (one in the array program that a reset cuts and one in the cache register). A core reset can leave 48 such units erased, and a flash reset just before it can leave another 48 as gaps next to them, so a run of erased units below a programmed unit is at most 96 long.

The probe keeps one read in flight on each die and takes their completions in any order. It walks one unit at a time, which takes about one cycle for every block pair before the unit's pair, up to about 2,100 cycles (23 µs) at the end of the media. Sixteen reads of tR plus a codeword transfer take about 90 µs at the die timings of Recorder specification, section NAND die, so a unit costs between about 6 µs near the start of the media and 23 µs near its end. The run of 128 adds between about 0.8 and 3 ms to the load. A unit arrives every 215 µs at the full rate (Throughput and buffering, section Stripe round), so a recording cut t seconds after its last journal page adds at most about 0.11 t to the load. The check of the next pairs takes two walks for each die, one die at a time, up to about 0.7 ms at the end of the media, and 128 reads, which the two BCH decoders pass at about one every 7 µs, so it adds between about 1 and 1.7 ms. NEXT_UNIT shows the unit being probed while the load runs, and while it walks to a die's next pair, the die's first unit in that pair.

Failed load
~~~~~~~~~~~

A load that fails before it takes a page (no valid page on either die, both copies uncorrectable, or a generation past FFFFh) leaves the index as a core reset does. It clears the bad-block table in 1,024 cycles, empties the other tables, sets the next unit to 0, restarts the recording numbers and the journal at page 0 of pair 0, and holds no generation and media number 0. It leaves INDEX_FLAGS bit 7 clear, so the index refuses recordings, COMMAND 4 and the power-fail journal until a format, bulk erase or load succeeds (section Starting up). A load whose own page reaches neither copy keeps the tables it loaded and holds no generation (AES-256-XTS engine, section Data unit numbers).

When a command is refused, and what a lookup answers while a command runs, is given in Interface, sections Global and When requests meet.

A flash reset ends every outstanding CHECK_MARKER and ERASE with ABORTED, up to eight on each die, and a power fail does the same to ERASEs and then rejects every new ERASE. ABORTED and REJECTED say nothing about the pair, so the index does not mark it. It moves its loop back to the aborted pair and repeats that pair and every pair issued after it, which can erase a pair twice. A pair is counted in BAD_PAIRS only once. The journal pair erases of a format, a load or a journal write are repeated differently. The index notes each journal erase that completed (OK or failed), waits until every erase of the pass has completed, and then runs a further pass with only the erases that ended ABORTED, so no journal die is erased twice and the held open of section Journal waits for one erase time, not two.

Commands under a power fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the cycle in which ``stop_request`` rises, the index starts no command, because the tag engine takes no ERASE and issues no READ under ``pf_quiesce``. A command written from then on, or written before and still waiting for the index, finishes at once with the failed bit and submits no flash operation.

A command that runs when ``stop_request`` rises submits no further CHECK_MARKER, ERASE or READ, and ends, done or failed, before the index serves the power-fail journal request, so its end comes before ``journal_done``:

.. list-table::
   :header-rows: 1

   * - Step that runs
     - Outcome
   * - journal search of a format, bulk erase or load, or the probe of a load
     - fails at once
   * - operation loop of a format or bulk erase, or a journal pair erase before the command's page
     - fails once the operations in flight have completed. No pair is marked bad and no journal page is written for the command.
   * - the command's journal page
     - the page is programmed, because the engine still takes the index's PROGRAMs, and the command ends with its result
   * - the spare pair erase after the command's page
     - the ERASE ends ABORTED and the command ends done unless it had already failed. The spare stays marked for erasure (section Journal).

A format or bulk erase that fails in its search leaves the tables as they were, so the power-fail journal is written from them. A format or bulk erase cut later, or a load cut before the end of its probe, leaves the index not loaded (INDEX_FLAGS bit 7 clear), and the power-fail request is then answered without a write.

Journal
-------

A journal write asks for a slot on ``slot_request`` and waits for ``slot_grant``. It sets the slot's fill count to zero, writes the 8,192 words of the page through ``slot_wr_*`` in the cycles where ``slot_wr_ready`` is high, sets the fill count to 64 and submits one PROGRAM on die 0 and one on die 13, at the same pair and page. When both complete it pulses ``slot_release`` and moves to the next page. Each program's result arrives with the FLUSH that the tag engine issues as soon as no PROGRAM follows the page on its die (Tag engine, section Idle flush). A recording that closes while the journal waits for its results is stored in the table at once, and the next recording can open. ``slot_release`` returns only a slot that the tag engine never freed after its page transfer, for example after a rejected submission. After page 511 the next write goes to page 0 of the spare pair. The full pair is kept until that write has completed, so flash always holds a valid journal. It is then erased on both dies to become the new spare, but only by a journal write that completes with no recording open (for example a close journal, or COMMAND 4 between recordings) and never by the power-fail journal, because the tag engine rejects every ERASE during a power fail. While a recording is open the erase waits for such a write, because an ERASE keeps dies 0 and 13 busy for up to tBERS, far longer than the margin of Throughput and buffering, section Buffer pool. A power fail during the erase aborts it (Tag engine, section Power fail), no journal pair erase starts under a power fail, and the pair stays marked for erasure. After the core reset, the load finds it still holding pages and the first write with no recording open erases it.

A load that finds the newest page at the end of its pair continues in the other pair in the same way, and erases that pair first if it still holds pages. A failed copy sets the journal-failed flag and fails a command that asked for the write. If an ERASE of a journal pair fails, the spare stays marked and INDEX_FLAGS bit 9 is set (Interface, section Recording index). This includes the erase of pair 1 in a format, which writes its page 0 to pair 0 and leaves the retry to the next command. A close journal never repeats a failed erase, and only the journal write of a command (COMMAND 1 to 4) tries it again.

A die on which the erase of a journal pair failed still holds the old pages of that pair, so it gets no copy of a page written in the pair until an erase of the pair succeeds on it. Each such page reaches one copy and sets INDEX_FLAGS bit 4. For example, after a format whose erase of pair 0 failed on die 13, every page goes to die 0 only until the journal has moved to pair 1 and erased pair 0 as the spare. A format whose erase of a journal pair failed does not restart the journal sequence at 0. It continues after the newest page that its search found, or after the index's own sequence when it held a generation and did not search, so an old page left on the failed die never has a higher sequence than the format's pages, and a load takes the newest page from the good copy. Every page's two copies carry one sequence, so in a copy that every erase of its pair reached, each valid page's sequence less its page number equals that of the newest page. A load, and a bulk erase that continues the journal after its own search, that finds a copy of the newest page's pair whose newest valid page gives another value treats that die as one whose erase of the pair failed, because only a failed erase leaves pages of an earlier use of the pair. The search reads codeword 32 of a page whose codeword 0 reads erased, because a failed erase can erase the pair's first block and leave the second block's halves of the old pages. A page with either half programmed counts as programmed, and a copy that holds a second half alone in the pair that the load's page goes to is treated the same way. The die then gets no copy in that pair until an erase succeeds there, after a core reset as before it. A failed erase that left both blocks of the die's copy reading erased leaves nothing to find, and the page then goes to erased pages of that die.

While the spare still holds pages, the last page of the active pair is kept for the power-fail journal, because that journal cannot wait for an ERASE of up to tBERS. Any other journal write that would take the kept page first erases the spare if no recording is open, then writes the kept page, and the next write goes to page 0 of the clean spare. While a recording is open it is refused instead: COMMAND 4 fails, a close journal is dropped, and INDEX_FLAGS bit 8 is set. A dropped close journal leaves the closed recording in the table, and it reaches flash with the next page, at the latest with the power-fail journal. A power-fail journal takes the kept page, and the pair then stays active with no free page until a write with no recording open has erased the spare.

An open request that arrives while the spare is being erased is answered as Interface, section When requests meet, gives, so the first frame holds no stale word and no gap flag and is stamped later than the entry's start time by the time of the wait.

The pair size is the parameter ``JOURNAL_PAGES`` (512), which the testbench sets to 4 to reach a pair switch.

A ``journal_request`` from the power-fail sequencer is served as soon as the index is idle, and ``journal_done`` pulses when both programs have completed. If that page is the first of the spare pair, the full pair stays marked for erasure and the next journal write with no recording open erases it. While the index is not loaded, for example after a format, bulk erase or load that the power fail cut (section Commands under a power fail), the request is answered with ``journal_done`` and no write, because the tables are incomplete. The search reads use tag 1 and the journal programs tag 0, so a read left in the engine never holds the tag of a journal page that follows.

Registers
---------

The index answers the core register bus at 0400h to 04FFh. Its registers are given in Interface, section Recording index.

Ports
-----

The allocation, outcome, open and close, map, lookup and owner ports are those of the unit interfaces chapter. The index adds these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``slot_request``, ``slot_grant``, ``slot_grant_id``
     - out, in, in
     - 1, 1, 4
     - the index needs a free slot for a journal page. ``slot_grant`` is a one-cycle pulse with the slot number.
   * - ``slot_release``
     - out
     - 1
     - one-cycle pulse when the granted slot is free again
   * - ``slot_wr_ready``
     - in
     - 1
     - the slot pool write port is free in this cycle (the striper is not writing)
   * - ``slot_wr_en``, ``slot_wr_slot``, ``slot_wr_addr``, ``slot_wr_data``
     - out
     - 1, 4, 13, 32
     - slot pool write port. ``slot_wr_en`` is high only while ``slot_wr_ready`` is high.
   * - ``slot_fill_set``, ``slot_fill_slot``, ``slot_fill_count``
     - out
     - 1, 4, 7
     - fill count of a granted slot, to the pool's ``lent_fill_*`` port
   * - ``command_valid``, ``command_code``, ``command_finish``, ``command_failed``
     - in, in, out, out
     - 1, 8, 1, 1
     - COMMAND register
   * - ``media_full``
     - out
     - 1
     - STATUS bit 2
   * - ``playback_enable``
     - in
     - 1
     - CONTROL bit 2, one cycle late. COMMAND 2 fails while it is high.
   * - ``reg_*``
     - in, out
     -
     - core register bus, block ``04h``

Resources and timing
--------------------

The three tables take six EBR. The bad-block table and the recording table are 1,024 words of 32 bits, and the lists are 512 words. The recording table takes words 0 to 511, and words 512 to 639 hold the block pair of each busy tag of the operation loop, at ``512 + 8 × die + tag``, because the two EBR hold 1,024 words in any case. A completion of the loop reads its block pair there in three cycles before it reads the bad-block table. Each table has a second read port, for the walker or for register and lookup reads, and both ports of a table share one block RAM. A read on the second port in the cycle in which the first port writes the same word returns an undefined word. Only a map, register read or lookup that races a table update can do that, and its answer is stale in any case. Every table output has two registers, because the block RAM clock-to-output alone is half a core cycle. The list of media numbers takes a seventh EBR. It reads one entry a cycle and compares it two cycles later, so each page's number is checked and added within about 520 cycles, and the next search read waits for that.

The bad-block table and the lists take their write enables from flags that the main state sets a cycle ahead, so their write port needs no decode of the state. Their write data are loaded in every cycle, because only a write cycle uses them.

The write cursors of the 16 dies, the busy tags of the operation loop, the queue of pending list appends and the journal word queue are held in LUT RAM. The journal word queue holds only the words, and the page address is counted at its output, because the build queues the words in address order. LUT RAM has no reset and one write port, so a flag per die marks the cursor entries written since the last reset, and a capacity cut by a failed unit is kept in its own array until the die's next walk.

The fields of the current recording are loaded in every cycle in which no recording is current, so an open sets only its flags, and every read of a field waits for ``current_valid``. An open takes the next recording number from a register that holds ``next_recording + 1`` and is written wherever ``next_recording`` is. The check of the next pairs visits each die in two cycles, the first registering the die's page count, block pair and busy bit, the second acting on them. The walker holds its 32 table bits shifted so that the current pair's bit is always the top bit. The operation loop, the journal search and the probe judge the power-fail stop from a copy registered in the index, one cycle after the tag engine sees ``pf_quiesce``, so a submission issued in that cycle reaches the engine under ``pf_quiesce`` as one issued in the cycle before can. The open's gate and the commands judge the stop itself.

The area and out-of-context timing of the index are kept in the run records Recording index area, Recording index probe and area, Recording index: three remaining cases and a new layout, and Recording index: failed load, cut search reads and media numbers.

Limits
------

These cases are handled as stated and are not covered by the testbench:

- A gap or grown defect beyond the list sizes is lost and sets the matching flag, and playback then reads the lost unit.
- The header of a journal page is built first, so a unit allocated during the build can appear as the open recording's last unit but not yet in the header's next unit.
- If a journal write triggered by a close is in progress when power fails, the power-fail journal follows it, which needs a second program time on dies 0 and 13.
- A power-fail journal that finds the kept page already taken is answered with ``journal_done`` and no write. Only an earlier power-fail journal takes that page, and it is never requested twice without a core reset.
- The media numbers of the journal pages read or written since a core reset are kept in one block RAM of 512 entries. Once a further distinct number has been seen, every restart of the generation stores media number 0 (AES-256-XTS engine, section Data unit numbers).
- A probe or next-pair read that a flash reset cuts or the tag engine rejects counts its page as programmed, which leaves units unused until a bulk erase but never programs a page twice. Only the journal search repeats such a read.

Verification
------------

``tests/unit/index/run.sh`` writes its vectors with the reference model (``model/robin_model/stripe.py`` and ``journal.py``) and runs the testbench against a stand-in for owner port 2 that keeps the journal pages and answers CHECK_MARKER, ERASE, PROGRAM and READ. The suite lists no known miss, and its summary line counts them as the ONFI channel's suite does.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - opening a recording straight after reset
     - before any command an open is refused with INDEX_FLAGS bit 7 clear, COMMAND 4 fails and a power-fail request gets ``journal_done`` with no program. A load of blank media then fails and leaves bit 7 clear.
   * - format
     - 32,768 CHECK_MARKER operations, ten factory-marked pairs found (by status bit 0 and by MARKED_BAD), journal page 0 written on both dies
   * - recording with failures
     - 16,984 allocations across the bad pairs and three grown defects, with six outcomes (four FAIL, one of them in an earlier pair and one a second failure in the same pair, and one ABORTED), each unit equal to the model
   * - journal
     - the page written after a clock-loss close equals the model's page word for word on both copies
   * - unit map
     - every allocated unit and five far units (pair 199, last pairs, beyond) mapped as the model maps them
   * - load index
     - registers and every seventh map equal after a reset and reload, and again when the die 0 copy reads as uncorrectable. With both copies uncorrectable the load fails and an open stays refused, and after a reset an open is refused until the next load.
   * - power-fail journal
     - a request writes page 2 on both copies and returns ``journal_done``
   * - bulk erase with playback enabled
     - COMMAND 2 fails at once, and no erase is submitted
   * - bulk erase
     - a flash reset at the 3,000th erase ends it and every operation queued behind it ABORTED. Every good data pair is erased (32,693), the aborted ones again, BAD_PAIRS is unchanged, a lookup during the erase answers not found, grown defects are folded into the bad-block table, the tables are cleared, and the map equals the model's after the erase
   * - journal pair switch
     - with four pages to a pair, the full pair is kept until a page is written in the other pair and is then erased on both dies, and a reload finds the newest page in either state
   * - spare erase with a recording open
     - after a switch, two pages written with a recording open leave the old pair whole. Its erase on both dies follows the close journal, and after a second switch it follows the first COMMAND 4 after a power-fail close. A reload then finds the newest page.
   * - power-fail journal as the first page of a pair
     - the stand-in rejects every ERASE while the request is served, as the tag engine does under ``pf_quiesce``. The journal lands on page 0 of the spare pair on both dies, ``journal_done`` follows with no ERASE submitted and the full pair kept, the next COMMAND 4 erases that pair on both dies, and a reload finds the newest page.
   * - journal pair filled with a recording open
     - pages written with a recording open fill one pair and reach the last page of the next, while the first pair is kept. COMMAND 4 is then refused with INDEX_FLAGS bit 8, and a power-fail journal takes the kept page with no ERASE. The next COMMAND 4 with no recording open erases the spare before it writes its page 0, and a reload finds that page. Filled again with a recording open, the close journal erases the spare before it takes the kept page.
   * - recording opened during the spare erase
     - the stand-in holds the ERASE of the full pair that follows a close journal for 50,000 cycles, and the next open is requested while it runs. The open is answered within 100 cycles after both ERASEs have completed and not before, and none of the 16 units then allocated, each mapped to its allocation, goes to die 0 or 13 before that. The ERASE completes once on each die, a COMMAND 4 with the recording open and the close journal land on the next two pages with no further ERASE, and a reload finds the newest page and the recording's units.
   * - failed erase of the spare pair
     - the ERASE of the full pair fails on die 0 after COMMAND 4 has written page 0 of the other pair, and keeps failing until the retry by command. The same write does not repeat the ERASE, a close journal and a COMMAND 4 with a recording open still land, and the last page stays kept. The next COMMAND 4 with no recording open erases the pair again before it takes that page, and a reload finds the newest page. The COMMAND 4 whose ERASE failed reports failure, INDEX_FLAGS bit 9 stays set until the retry starts, and the close journal in between submits no ERASE.
   * - entry read timing
     - with no lookup in progress, a read of RECORDING_ENTRY is answered four cycles after a read of NEXT_UNIT
   * - aborted erase of the spare pair
     - the stand-in ends the spare erase ABORTED on die 13 after a pair switch, and later on die 0 while the die 13 ERASE is held for 3,000 cycles. Only the aborted ERASE is submitted again, and only after the other one has completed. Each pair is then erased once on each die, the next pages land on both copies, and a reload finds the newest page.
   * - aborted journal erase in a format
     - a second format in which the ERASE of pair 0 on die 13 ends ABORTED. Only that ERASE is submitted again, after the other three have completed, journal page 0 lands on both dies, and a reload finds it.
   * - failed spare erase in a format
     - a third format in which the ERASE of pair 1 on die 0 fails. The format writes page 0 on both dies and fails with INDEX_FLAGS bit 9 set. The next COMMAND 4 writes page 1, erases pair 1 once on each die and clears bit 9.
   * - load with a codeword cut by a flash reset
     - a reload in which codeword 5 of the whole-page read of the die 0 copy is cut and padded, its READ completing ABORTED in one run and OK in another. The load reads the die 0 copy whole again and not the die 13 copy, and NEXT_UNIT, NEXT_RECORDING and the journal sequence are as before.

``tests/unit/index/tb_index_reopen.sv`` formats the media, closes a recording on clock loss, holds back the results of the journal page that follows, and checks that two more recordings open within a few cycles and that a second journal page follows once the results arrive.

``tests/unit/index/tb_index_stop.sv`` formats clean media with a stand-in that completes every operation and keeps the journal pages, and drives the index's ``stop_request`` input. A build that fails counts as one failed check of the suite.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - host close with zero frames
     - the close journal is written, and COUNTS, the entry after the last stored one, NEXT_UNIT and INDEX_FLAGS read as before the open. NEXT_RECORDING keeps the number for the next open, a lookup of it finds nothing, and the journal page lists the recordings of before.
   * - clock-loss close with zero frames
     - the same for a close with reason 2
   * - recording after the empty ones
     - the next recording takes the number that the two empty ones were given, is stored in the next entry and is found by a lookup of its number, as is the first recording
   * - close while an allocation waits
     - a close raised in the cycle of an allocation request is answered only after the grant, and a lookup of the recording ends at the granted unit
   * - open request during a power fail
     - an open request is not answered in 5,000 cycles of ``stop_request``, and once it is withdrawn no number is taken
   * - power-fail close with zero frames
     - a recording opened before the stop and closed with zero frames (reason 1) is not listed by the power-fail journal on either copy, which gives its number as the next recording number, and a reload finds the same recordings and no entry for it

``tests/unit/index/tb_index_directed.sv`` formats clean media and then runs with stand-ins that complete every operation and grant every slot.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - allocation beside the unit map
     - 8,400 allocations, so that every die moves to its second pair, while unit maps are requested every few cycles. Every unit and every map must match the stripe map, and every map must be answered.
   * - power-fail close with the last unit cut
     - unit 8,404 reported ABORTED after the close, and the entry, its register view and the lookup end at unit 8,403 with 64 frames
   * - power-fail close between units
     - an ABORTED report of an earlier unit leaves the last unit named, and 49 frames are capped at 48
   * - host close with the last unit aborted
     - the last unit stays named, because only a power-fail close leaves it out

``tests/unit/index/tb_index_crypt.sv`` runs the index cases of AES-256-XTS engine, section Verification, against a stand-in that keeps every programmed page, data pages included, and reads an unprogrammed page as erased. It also runs these:

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - blank media without a generation
     - after a core reset, a load of blank media fails, holds no generation, leaves INDEX_FLAGS bit 7 clear and writes no page. An encrypted open is refused with cause 10, an open in clear is refused, and COMMAND 4 fails with no PROGRAM.
   * - failed load after a load
     - a load of a page with bad pairs (2, 10) and (5, 700), then a failed load of blank media with no core reset between them. NEXT_UNIT and BAD_PAIRS read 0, INDEX_FLAGS bit 7 reads clear, and the next COMMAND 4 fails with no PROGRAM.
   * - units past the journal after a core reset
     - 40 units allocated after a load, each marked programmed on the stand-in except the 31st to 34th, then a core reset and a load. NEXT_UNIT and word 2 of the load's page must name the unit after the 40th, the load must read exactly 296 data pages (the 40 units, a run of 128 and pages 0 to 7 of every die's next pair), and the next recording's first unit must land on an erased page.
   * - power fail during the load probe
     - the same cut recording, and a power-fail request after the probe's 20th read, from which on the stand-in drops every READ as the tag engine leaves them under ``pf_quiesce``. ``journal_done`` must follow within 20,000 cycles with no PROGRAM, and the load fails.
   * - power fail during the journal page reads of a load
     - the stand-in drops every READ, and a power-fail request follows 200 cycles after the first READ of COMMAND 3. ``journal_done`` must follow within 20,000 cycles with no PROGRAM, and the load fails.
   * - journal write after a failed load under the required bit
     - a failed load of blank media with ``required`` high, then COMMAND 4, which fails with no PROGRAM
   * - restart under the media number of an older journal page
     - journal pages 0 to 4, each under its own media number, page 1 under 927A5E6Fh and page 4 the newest, at generation FFFEh under 0BE48D23h. A load holds generation FFFFh, MEDIA_NUMBER is written with 927A5E6Fh, and a COMMAND 2, and in a second run a COMMAND 1, restarts at generation 0 with media number 0 in the index and the page, and an encrypted open is refused with cause 10. With 13572468h, which no page holds, the restart keeps the number.

``tests/unit/index/tb_index_defects.sv`` formats media with four factory-marked pairs on a stand-in that keeps the journal pages and the programmed marks of data pages, answers CHECK_MARKER with status bit 0 on those pairs, and fails every PROGRAM on a pair marked failing.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - bulk erase after a core reset
     - a recording whose unit 2 fails leaves a grown defect on die 2, pair 4, in its close journal. COMMAND 2 after a core reset erases every other good data pair once and none of the four factory-marked pairs or pair 4 of die 2, and its page marks all five bad.
   * - bulk erase after a load refused for its generation
     - the newest page's generation is raised to FFFFh on both copies, a load fails, and the COMMAND 2 that follows erases the same pairs
   * - bulk erase with no journal page
     - on blank media after a core reset, COMMAND 2 fails with no ERASE submitted and INDEX_FLAGS bits 5 and 7 clear
   * - load after a cut recording with a failed program
     - pair 4 of die 5 fails every PROGRAM, and the unit on its page 2 is reported FAIL, so the die's next three units go to pages 0 to 2 of pair 5. After a core reset and a load, none of the next recording's 160 units is placed on a programmed page.

``tests/unit/index/tb_index_power_journal.sv`` runs with four pages to a pair against a stand-in that keeps every programmed page, fails a PROGRAM of a page that is not erased and leaves that page as it was, and can fail one journal ERASE or hold it. While ``stop_request`` is high it rejects every ERASE, issues no READ, and ends a held ERASE ABORTED after 5,000 cycles, later than the journal request, which follows ``stop_request`` by 1,800 cycles as the sequencer gives it.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - commands under a power fail
     - after the power-fail journal, COMMAND 1 to 4 each finish failed within 20 cycles, with no submission and BAD_PAIRS unchanged
   * - bulk erase cut by a power fail
     - ``stop_request`` rises 40,000 cycles into a bulk erase. The command ends failed no later than ``journal_done``, BAD_PAIRS is unchanged and no PROGRAM follows.
   * - write journal cut in its spare erase
     - the ERASE of pair 0 that follows a COMMAND 4 page on page 0 of pair 1 is held when the power fails. The command ends done no later than ``journal_done``, and the power-fail journal lands on page 1 of pair 1.
   * - format with a failed erase of pair 0
     - pages 0 to 2 and a recording in pair 0, a core reset, and a format whose ERASE of pair 0 fails on die 13. The format fails with INDEX_FLAGS bits 4 and 9, neither it nor the next COMMAND 4 programs a page that is not erased, and after a core reset the load takes die 0's newest page, which lists no recording.
   * - load with a failed spare erase under encryption
     - an encrypted recording under a media number, a power-fail journal on page 0 of pair 1 that leaves pair 0 whole, a core reset, and a load whose ERASE of pair 0 then fails on die 0. The load fails with INDEX_FLAGS bit 9 and holds the generation, the next COMMAND 4 writes magic RSJ2 with the media number and the mark, and a load after a core reset takes the media number, the mark and the encrypted entry.

``tests/unit/index/tb_index_tables.sv`` places journal pages from the reference model on a stand-in that keeps the erase state of every page, knows the pairs with a factory-marked block and answers CHECK_MARKER for them with status bit 0. It logs every ERASE, and every PROGRAM of a page that is not erased, whether the index or the testbench in place of the striper submits it. The media of the first two cases hold a format page whose bad-block table marks six factory-marked pairs, each pair 4, 5 or 6 of its die, and a newer page with a recording of 200 units, the grown defect (3, 4) and its gap.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - bulk erase straight after power-up
     - COMMAND 2 with no index loaded finishes, erases every data pair except the six marked pairs and the grown defect, and writes a page whose bad-block table marks all seven on both copies. The first 16 units of the next recording then lie on the first pair of their die that is not marked bad, each on an erased page.
   * - bulk erase after a load refused for cause 10
     - the same media with the newer page at generation FFFFh. The load fails with cause 10 and writes no page, and the next COMMAND 2 is checked as in the case above.
   * - recording after a load of a cut recording with a failed program
     - units 0 to 335 of a recording that a core reset cut, which no journal page names. On die 5 the program of unit 293 failed and left its page unreadable, the pair fails every later PROGRAM, and the die's next two units went to pages 0 and 1 of pair 5. The load must place NEXT_UNIT at 336 or past it, and a recording of 128 units after it, with every unit in pair 4 of die 5 reported FAIL, must program only erased pages.

``tests/unit/index/tb_index_blocks.sv`` runs with four pages to a journal pair against a stand-in that keeps every page of each block of a pair. An ERASE can fail with the even block erased and the odd block left as it was, and a READ answers each codeword from the block that holds it, erased, unreadable after a program over a used page, or with its words. A factory-marked pair answers CHECK_MARKER with status bit 0, and every PROGRAM of it or of a failing pair fails. The stand-in counts every PROGRAM and ERASE of a factory-marked pair and every PROGRAM below a programmed page of its block. A second build with eight pages to a pair runs the journal search cases, in which the stand-in cuts one search READ (padded, with ``rd_header`` and ``rd_last`` on its final word, ending ABORTED), ends one ABORTED with no codeword, or rejects one.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - bulk erase after a failed load
     - new media with six factory-marked pairs on pairs 4 to 6, a load that fails with INDEX_FLAGS bit 7 clear, a COMMAND 4 that fails with no PROGRAM, and a COMMAND 2 that fails with no ERASE
   * - bulk erase from a first-release page
     - the same media with a first-release page 0 whose tables hold no factory mark, as the first release writes after its failed load of new media. COMMAND 2 after a core reset ends done, erases no factory-marked pair and erases every other data pair.
   * - new media with factory marks
     - factory marks on pair 4 of dies 0 to 3, in block 8, block 9 or both, before the power-up clear ends. A load fails with INDEX_FLAGS bit 7 clear, COMMAND 4 and a power-fail journal request submit nothing, a load after a core reset fails again, an open is answered with ``open_media_full`` and a recording of 20 units at the full rate allocates none, and COMMAND 2 fails with no ERASE, so no journal page is written. A format then marks the four pairs bad, and a recording of 20 units avoids them. No PROGRAM or ERASE of a factory-marked pair is submitted in the whole sequence.
   * - journal search reads cut, aborted or rejected
     - journal pages 0 to p on both copies (p of 0, 2, 4 and 5) listing one to three recordings. The first READ of page p + 1 (codeword 0 or codeword 32, on die 0 or die 13) is cut, ended ABORTED with no codeword, or rejected, in seven runs. The load ends done with INDEX_FLAGS bit 4 clear and writes its page at p + 1 on both dies. After a recording of three units, its close journal, a core reset and a load, JOURNAL_SEQUENCE, COUNTS and NEXT_RECORDING are those of the close journal, and no PROGRAM lands below a programmed page of its block.
   * - cut recording with a failed program
     - a page with next unit 256, and a cut recording in die-local units 16 to 21 of pair 4 whose program of unit 17 failed on die 2, and in a second run on die 13. That die's unit 18 is unreadable, unit 19 on page 0 of pair 5 reads erased and units 20 and 21 lie on pages 1 and 2. After a core reset and a load, a recording of 80 units must allocate only erased pages and no page below a programmed page of its pair.
   * - load after a failed erase of the odd block
     - used media with pages 0 to 2, and in a second run 0 to 3, and a format whose ERASE of pair 0 erases only the even block on die 0, and in other runs on die 13. After the format, a COMMAND 4, a core reset and a load, no PROGRAM finds a page that is not erased, the failed die gets no copy, and the load's page on the good die follows every programmed page of the pair.

``tests/unit/index/tb_index_power.sv`` runs with four pages to a journal pair against a stand-in that keeps every page and notes whether each PROGRAM finds its page erased. A pair whose ERASE failed counts as not erased until an ERASE succeeds. Under a power fail the stand-in acts as the tag engine does under ``pf_quiesce``: it issues no READ, rejects every new ERASE and ends a running ERASE ABORTED after the 500 µs reset time of Recorder specification, section NAND die. A command written before or during a power fail must end within 900,000 core cycles of the power fail, the 10 ms hold-up at 90 MHz.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - commands after the power-fail journal
     - a COMMAND 3 written after ``journal_done`` ends within the bound, and a COMMAND 4 written after it is taken and ends within the bound too
   * - bulk erase after the power-fail journal
     - on media with one good data pair on each die, a COMMAND 2 whose ERASEs are all rejected ends within the bound and leaves BAD_PAIRS as it was. Every journal page written after it holds the recording, the next unit and the bad-block table of the power-fail journal, and a load after a core reset finds the recording, its next unit and no further bad pair.
   * - format after the power-fail journal
     - a COMMAND 1 written after ``journal_done``, whose ERASEs of the journal pairs are all rejected, ends within the bound and programs only erased pages
   * - spare erase cut by a power fail
     - a format whose ERASE of pair 1 fails on die 0, a recording, and a COMMAND 4 whose repeated ERASE is held while an open waits for it. The power fail aborts the ERASE and the power-fail journal is written. The COMMAND 4 ends within the bound, and no open is answered from the stop on.
   * - failed erase of journal pair 0 in a format
     - used media with pages 0 to 2 on both dies, and a format whose ERASE of pair 0 fails once on die 13, and in a second run on die 0. The format, the COMMAND 4 after it and a load after a core reset program only erased pages, and the load takes the tables of that COMMAND 4's page.
   * - bulk erase after a format with a failed erase of journal pair 0
     - the same media and format on media with one good data pair on each die, then a core reset and a COMMAND 2 with no index loaded, on die 13 and on die 0. The bulk erase ends without failure, and the format, the COMMAND 4 and the bulk erase program only erased pages.
   * - failed journal erase with an encrypted recording
     - pair 1 left full behind a power-fail journal on page 0 of pair 0, then a load whose ERASE of pair 1 fails once on die 0, a COMMAND 4, a core reset and a load. The last load holds the media number and the media mark and finds both recordings encrypted with their check value, and no journal page with the magic RSJN holds an entry with flag bit 3.
