Ingest, framer and striper
==========================

The recording path starts at the four LVDS lanes and ends in the slot pool, where the ONFI channels pick up each unit. ``lvds_ingest`` recovers link words on the word clock, holds each block until the next sync word has checked and hands the stream bytes to the core through its ingest FIFO. ``framer`` cuts the stream into time-stamped 2,048-byte frames and opens and closes recordings with the index. ``striper`` writes each unit of 16 frames into a free slot of ``slot_pool`` and submits its PROGRAM to the tag engine.

LVDS ingest
-----------

Each lane passes through a DELAYF and an IDDRX2F, so the fabric receives four bits per lane on every cycle of the word clock (Recorder specification, section Clocks). The word-domain logic sits in ``ingest_aligner``. It keeps the last 16 bits of every lane, and on every second word-clock cycle it takes one byte per lane at the lane's rotation (0 to 7), so a link word is produced every 26.7 ns.

After ``rst_word`` the aligner trains on the link's training blocks in four steps:

1. Every lane's delay is swept over all 128 taps. At each tap the lane is watched for 64 words after 8 settling words, and the tap counts as good when every word matched the 0Fh training byte at one rotation, with at most one miss (the training sync word). The delay is then set to the centre of the longest run of good taps at one rotation. A run shorter than 16 taps on any lane counts as no eye.
2. Bit slip sets each lane's rotation to the one at which it reads 0Fh.
3. Lane alignment records where each lane sees the B8h sync byte. A lane that sees it earlier is delayed by up to three words, so that all four lanes present the sync word together.
4. Lock is declared when the aligned word at the block boundary that lane alignment found equals a training or data sync word.

The sweep takes about 250 µs, inside the training that the source sends after its clock starts (Data formats, section LVDS link). In lock, the aligner expects a sync word every 1,024 words. The 1,023 words after a data sync are written to the block hold, and training blocks are discarded. A block is released to the ingest FIFO only when the sync word after it has checked, because a slip of the word boundary inside a block shows only at the next sync word. A missed sync word therefore drops the held block together with the block that it starts, and the next word written carries the gap flag. A second missed sync word in a row ends the lock.

After a lock loss the delay taps are kept and the aligner relocks on the data alone. A table per lane (1,024 positions by eight rotations, one EBR) counts how many blocks in a row showed 47h or B8h at each position and rotation. A position that repeats for three blocks is a candidate, and when all four lanes have a candidate within three words of each other, the lanes are deskewed and the word at the candidate's next block boundary is verified. Only that word is compared, because any stream word can equal a sync word. When it is not a sync word, the search goes on. A relock therefore takes about four blocks (110 µs) after the loss is detected. If the sweep finds no eye, the taps are set to the last trained ones and the relock search runs instead, and a relock search that finds nothing for 32 blocks starts the training again. A word reset keeps the last trained taps, and before the first training they are 64 on every lane.

Core-side ports
~~~~~~~~~~~~~~~

The core side follows the unit interface, with two added outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``stream_valid``, ``stream_ready``, ``stream_data``
     - out, in, out
     - 1, 1, 32
     - link data, lane 0 in bits [31:24]
   * - ``stream_start``
     - out
     - 1
     - first word after each lock
   * - ``stream_gap``
     - out
     - 1
     - words were lost just before this one (hold overrun, dropped block or reset)
   * - ``link_locked``
     - out
     - 1
     - aligner locked, synchronized to the core, low during a core reset and after a word reset once the held words are out
   * - ``lock_lost``
     - out
     - 1
     - one-cycle pulse when the lock ends on missed sync words
   * - ``status``
     - out
     - 32
     - INGEST_STATUS fields
   * - ``delay_taps``
     - out
     - 28
     - seven bits per lane, lane 0 in bits [6:0]

``lock_lost`` does not pulse when the word clock stops, because the aligner is then held in reset and its lock ends with ``link_locked`` falling. Every ``sync_bit`` and ``sync_reset`` of the ingest takes its input straight from a flip-flop of the sending domain, so the lock flag is registered after the state decode and each reset is synchronized on its own before the two are combined. The status word and the taps cross to the core through a ``handshake_bridge`` that refreshes them continuously, and their fields are those of INGEST_STATUS and DELAY_TAPS in Interface, section Ingest and framer.

Block hold and ingest FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``ingest_hold`` keeps the block hold and the ingest FIFO in one buffer of 2,048 words of 34 bits (four EBR), written on the word clock and read on the core clock. The buffer is a ``dual_clock_ram``, which holds nothing but the array and its registered read, so the routed crossing check can accept it alone while every other crossing of the hold must pass through a ``sync_bit`` or ``sync_reset``. The word side has a write pointer, a commit pointer and a release pointer, and the core side has the read pointer. The aligner moves the commit pointer to the write pointer at every good sync word, and a missed sync word sets the write pointer back to the commit pointer. A start flag that is discarded this way is carried to the next word taken. The words from the release pointer to the write pointer form the hold, which takes up to 1,024 words, and the words from the read pointer to the release pointer form the FIFO. In normal operation the hold carries about one block, the committed one draining while the next one arrives.

Committed words are released one every second word cycle, which is the link's pace, while the FIFO holds fewer than 1,016 words. While the hold holds 1,018 words or more, they are released at one per cycle. This happens for a few words at each block boundary and after a stall. Because the words leave at the pace at which they arrived, one block time later, the framer's time stamps stay one frame time apart (Throughput and buffering, section Stream rates). The release pointer crosses to the core in Gray code through ``sync_bit``, and the read pointer crosses back in the same way, as in an ``async_fifo``.

When the hold is full, the word is dropped and the next word taken carries ``stream_gap``. Words are then refused until 16 entries of the hold are free, so one overrun gives one gap. A stalled core therefore loses words after about 1,020 words, the depth of the FIFO, as it did before the hold was added. The overflow case of the ingest testbench measures this, and its figure is kept in the run record Ingest block hold, timed and counted on its own. A core reset empties the hold and the FIFO, and the next word after the reset carries ``stream_gap``.

The ingest uses 10 EBR against the estimate of 8: four for the relock tables, four for the hold and FIFO and two for the framer buffer.

Clock loss
~~~~~~~~~~

The word clock stops at a clock loss, so the words still in the buffer are moved by the core side. The core watches a toggle of the word clock through a ``sync_bit`` and also receives the write pointer in Gray code. When the toggle has been still for three core cycles (33 ns), the core marks the write pointer as the stop. It keeps the first stop since the block before it was released, because the word boundary may have moved there, and drops the mark once the release pointer passes it. The write pointer is read only in such a still period, because a discarded block moves it back by many steps at once.

When ``rst_word`` is asserted, the word side stops taking and releasing words and stays stopped until the core clears it. Eight core cycles later the core reads every word up to the stop, or up to the write pointer if no stop is marked, at the link's pace of 5 words in 12 core cycles, with ``link_locked`` still high. It then lowers ``link_locked``, clears the word side asynchronously and restarts both sides from empty once ``rst_word`` has ended. The drain holds at most 2,048 words and takes at most 55 µs while the framer takes every word.

The end of the drain is found by comparing the read pointer with the limit both as it is and one word ahead, and the read of a word picks between the two. Comparing the incremented pointer instead would put the increment and the compare behind the read on one path into the clock enables of the core side, which misses the 120 MHz that ``tests/unit/ingest/ooc.sh`` asks of the core clock. The figures are kept in the run record Ingest clock loss, drain and crossing.

The recording that closes therefore holds every word that reached the block hold before the stop. The last words still in the lane capture and alignment, at most four, are lost, because they cannot move on without the word clock. After a dropout that moves the word boundary, as in the 1 µs case of Recorder specification, section Clock loss, it ends at the dropout. A block that a missed sync word dropped before the reset stays lost. A dropout that leaves the toggle still for fewer than three core cycles (shorter than about 30 ns) sets no stop, so if the clock stops later in the same block, the words between the two are recorded unchecked.

Framer
------

The framer runs on the core clock. Its time base counts 100 ns ticks, one every nine core cycles, and ``time_load`` loads ``time_load_value`` and restarts the count of nine.

A recording opens when ``record_enable`` and ``link_locked`` are high, which is at the lock, on training blocks too. After a close caused by the link, the next open waits instead for the first data word of the new lock (``stream_start``). The framer raises ``open_valid`` with ``open_time`` and takes ``open_number`` and ``open_media_full`` in the cycle where ``open_ready`` is high, so the index must present its answer with ``open_ready``. A refused open (``open_media_full``) is not retried until ``record_enable`` falls.

The framer takes stream words only while a recording fills. In every other state it reads and discards them: while no recording is open, while an open waits for its answer beyond 64 core cycles, while a refused open waits for ``record_enable`` to fall, while a closing recording pads and drains its last frames, and after a power-fail close. Each of these waits can outlast the ingest FIFO, which holds 1,020 words, or 27.2 µs of stream at 5 words in 12 core cycles. The index can hold an open for up to tBERS (Recording index, section Journal), and a close holds the framer for as long as its last frames take to leave, as derived below. A stall there would let the FIFO overflow, and a recording opened soon after would begin with words older than its open and then skip the words that the overflow lost.

An open stops the stream at the word on which it is raised, and the framer keeps that word at the head of the stream for the first 64 core cycles (0.71 µs) of the wait. The index answers an open that nothing holds within two cycles, so the recording begins with that word, which after a close caused by the link is the start word. The index holds an open while a command runs, while the entry of the previous recording is stored, during a key change and during the erase of the spare journal pair (Recording index, section Recording, and Interface, section When requests meet). From the 64th cycle of the wait the framer discards the stream, so a recording whose open was held begins with words that reached the ingest FIFO at most about 0.7 µs before its answer. Note that a recording therefore holds every word from its open on when the open is answered within 64 cycles, and otherwise every word from shortly before its answer.

The wait can outlast the reason for the open. When the answer arrives after ``record_enable`` has fallen, after the link lost lock or after ``stop_request`` rose, the framer closes the recording at once with a frame count of zero, so it emits no frame and no fill frame. A ``stop_request`` that rises while the open waits withdraws the request instead, because the index answers no open during a power fail. A recording that closes before its first stream word was taken also closes with no frame. The index stores no entry for such a recording (Recording index, section Recording), and ``RECORDINGS`` does not count an open that was closed at its answer.

Frames are built in a buffer of two frames (two EBR), so the payload length and the time stamp of the first payload word are known before the header is sent. Each frame goes out as 512 words with ``frame_first`` on the sync word and ``frame_last`` on the last payload word. A frame carries the gap flag when any of its words arrived with ``stream_gap``.

A recording closes for one of these reasons, reported on ``close_reason``:

.. list-table::
   :header-rows: 1

   * - ``close_reason``
     - Cause
     - Padding
   * - 0
     - ``record_enable`` fell
     - yes
   * - 1
     - ``stop_request`` (power fail)
     - no
   * - 2
     - ``link_locked`` fell or ``lock_lost`` pulsed
     - yes

With padding, the partial frame and the fill frames follow Data formats, sections Frame and Decisions. On ``stop_request`` the partial frame is dropped, frames already complete are still sent, and no frame carries the last flag. ``close_valid`` is raised after the final frame has left, with ``close_frames`` counting every frame of the recording. After a power-fail close the framer waits for ``stop_request`` to fall.

A close caused by ``link_locked`` first takes the words already in the framer's input register, and no new word is taken once ``link_locked`` is low. After a close caused by the link, words still queued from the old lock are dropped until a word with ``stream_start`` arrives, so a new recording never starts on stale data. The start word can arrive while the close still pads. It is then dropped with the words around it, and the next recording opens on the first word after the close.

Close
~~~~~

A close holds the framer from the cycle of its cause until ``close_ready``. The index answers a close at once, or after the grant when the striper waits for a unit, because the unit's slot can already hold the recording's last frames. At the cause, the emitter can still hold one frame, or two when the cause falls just after a frame was completed. The partial frame and the fill frames that follow make up the rest of the unit, at most 16 frames. Up to 18 frames therefore leave after the cause, each as fast as the stream beyond the framer takes it.

.. list-table::
   :header-rows: 1

   * - Path beyond the framer
     - Cycles per frame
     - 18 frames
   * - Clear mode, the pool taking a word per cycle but the one after each codeword start
     - 512 × 129 / 128 = 516
     - 9,288 cycles (103.2 µs)
   * - Encrypted, frames back to back (AES-256-XTS engine, section Rate and buffering)
     - 924
     - 16,632 cycles (184.8 µs)

The striper takes the unit's words while an allocation waits, so a wait for a unit map does not lengthen either figure. Every close with more than a few fill frames outlasts the 27.2 µs of the ingest FIFO, which is why the stream is discarded during the close. The closing recording loses nothing this way, because it has taken every word up to its cause. A recording opened after the close, because ``record_enable`` was set again during it or because the link relocked during it (about 110 µs after a lock loss), starts on fresh words. ``tb_framer`` case ``closing_stream`` shows both, and with the framer of 464adfa, which did not discard the stream there, its source lost 5,591 and 5,818 words and the next recordings began with words 117 and 108 µs older than their opens.

Slot pool
---------

``slot_pool`` stores codewords, not whole units. It holds 448 buffers of 128 words (512 bytes) in seven banks of 64 buffers, each bank 8,192 words in 16 EBR (112 in all). A buffer id is nine bits, and bits 8:6 select the bank. A unit is written into one of 16 unit slots, and each slot keeps a map of its 64 codewords to buffer ids. The 16 maps share one EBR, which is written and looked up on the core clock and read on the flash clock. A free list of returned buffers takes one more EBR, so the pool uses 114.

The pool holds a buffer only from the first word of its codeword until a channel has read the last one, so the 448 buffers are shared by up to 16 units at a time. The number of buffers is derived in Throughput and buffering, section Buffer pool.

Writing
~~~~~~~

You write the words of a codeword in order, at ``wr_addr`` (bits 12:7 the codeword, bits 6:0 the word). A word is taken in a cycle where ``wr_en`` and ``wr_ready`` are both high. Word 0 of a codeword takes a buffer and writes the slot's map entry, and words 1 to 127 go to the slot's current buffer, which is held in a register per slot. ``wr_ready`` comes from the pool's spare-buffer register alone, so it does not depend on ``wr_en`` or the address. It is low for one cycle after each word 0, while the spare is refilled, while no buffer is free, and during ``rst_core``. A wait can therefore fall inside a codeword when the pool is empty.

Buffers never used since the reset are handed out first, from a counter of 0 to 447, so the pool needs no initialization pass. Returned buffers go into the free list. One buffer is kept ready in the spare register and refilled in the cycle after it is taken. ``buffer_wait`` pulses once for every codeword that has to wait for a buffer.

``fill_set`` raises a slot's fill count (0 to 64), and ``lent_fill_set`` does the same for a slot lent to the index. The index sets its two copies in consecutive cycles, so it has its own port to avoid losing a copy's count when the striper sets one in the same cycle. The counts cross to the flash side in Gray code. When a count rises, the core-side copy steps towards the new value one codeword per cycle, so every change that the flash side samples differs in one bit. A count goes to zero at once on a ``fill_set`` of zero and at the end of a release, when no channel reads the slot. ``slot_fill_flash`` is registered after the synchronizers, so a new count is seen three or four flash cycles after it is written.

Reading
~~~~~~~

Channel ``c`` may raise ``ch_rd_en[c]`` only in its turn, a cycle in which ``ch_rd_turn[c]`` is high. The turns go round the eight channels, one per flash cycle, so each channel reads at most one word per eight flash cycles (40 MB/s). That is the peak of its bus at one byte per two flash cycles. A request outside the turn is ignored and counted in ``turn_faults``, which should stay at zero.

The word comes back on ``ch_rd_data`` exactly ``POOL_READ_LATENCY`` (6) flash cycles after the request. Since only one channel reads in a cycle, all channels share one pipeline:

.. list-table::
   :header-rows: 1

   * - Flash cycle after the request
     - Step
   * - 1
     - the request of the channel in its turn is registered
   * - 2
     - the slot's map EBR is read
   * - 3
     - the buffer id is registered and addresses the banks
   * - 4
     - the bank EBR are read, and every bank but the one that the buffer id selects resets its output to zero
   * - 5
     - the OR of the seven bank outputs is registered
   * - 6
     - the word is registered for its channel

A channel waits at most seven cycles for its turn, so a request is answered within 13 cycles. A prefetch of four words covers 32 cycles of bus bytes and hides the wait. Only one program may read a slot, and it reads each codeword once and in order, because reading the last word of a codeword returns its buffer.

Return of buffers
~~~~~~~~~~~~~~~~~

Each time a channel reads word 127 of a codeword, the flash side sends the slot and codeword to the core through a 16-entry ``async_fifo``, in the cycle after the bank read of that word. The core looks up the codeword's buffer in the map, puts it in the free list and advances the slot's returned count. A message arrives at most once per 128 reads of a channel, eight in 1,024 flash cycles, and the core takes one in every cycle in which it does not write a map entry, so the FIFO never fills.

A message is dropped, and ``return_stale`` pulses, when its slot is not open or its codeword is not the next one to return. That only happens through a design fault. Note that a channel reads the last word of a unit at least 32 flash cycles before it sends DATA_DONE, and the engine frees the slot only after that event has crossed its FIFO and run a seven-cycle job. The last message of a unit is therefore taken before the slot is released.

``release_valid`` with ``release_slot`` ends a slot's use, whether the program read it all or it was aborted, discarded or lent and taken back. The pool returns every buffer of the slot from the returned count up to the count of buffers allocated, one per cycle, which includes a codeword written only in part. It then sets the slot's fill count to zero and pulses ``release_done`` with ``release_done_slot``. Releases are queued per slot, so a release can be given in every cycle. A slot must not be written after its release.

``free_buffers`` counts the buffers not held by any slot (448 at rest). It changes by at most one a cycle in each direction.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
   * - ``wr_en``, ``wr_ready``, ``wr_slot``, ``wr_addr``, ``wr_data``
     - in, out, in, in, in
     - 1, 1, 4, 13, 32
     - core
   * - ``fill_set``, ``fill_slot``, ``fill_count``
     - in
     - 1, 4, 7
     - core
   * - ``lent_fill_set``, ``lent_fill_slot``, ``lent_fill_count``
     - in
     - 1, 4, 7
     - core
   * - ``release_valid``, ``release_slot``
     - in
     - 1, 4
     - core
   * - ``release_done``, ``release_done_slot``
     - out
     - 1, 4
     - core
   * - ``free_buffers``, ``buffer_wait``, ``return_stale``
     - out
     - 9, 1, 1
     - core
   * - ``slot_fill_flash``
     - out
     - 16 × 7, slot 0 in bits [6:0]
     - flash
   * - ``ch_rd_turn``, ``ch_rd_en``
     - out, in
     - 8, 8
     - flash
   * - ``ch_rd_slot``, ``ch_rd_addr``, ``ch_rd_data``
     - in, in, out
     - 8 × 4, 8 × 13, 8 × 32
     - flash
   * - ``turn_faults``
     - out
     - 16, saturating
     - flash

Resets
~~~~~~

``rst_core`` clears the allocation state, the maps' use and the fill counts, and ``wr_ready`` is high again in the first cycle after it. A flash reset leaves the allocation state, the fill counts and the write port alone, because the striper cannot see it, and a program submitted after it must still find its data. Either reset empties the return FIFO and shows zero fill counts on the flash side until both domains are out of reset. Return messages lost in this way are covered by the release, which starts from the returned count. Reads go on through both resets, and the turn restarts at channel 0 in the first cycle after ``rst_flash``.

Striper
-------

For every unit the striper claims the lowest free unit slot, sets its fill count to zero and asks the index for a unit (``alloc_valid``). A unit starts as soon as a slot is free, whatever the number of free buffers. The index must present ``alloc_unit``, ``alloc_die``, ``alloc_block_pair``, ``alloc_page`` and ``alloc_media_full`` with ``alloc_ready``. The 8,192 words of the unit's 16 frames are written to the slot from the claim on as the pool takes them, so ``frame_ready`` follows ``wr_ready``, and the fill count rises by one after every 128 words. While the allocation waits, the striper holds back only the unit's last word, because a wait that held the first word would stop the engine in mid-frame (AES-256-XTS engine, section Rate and buffering, gives the margin).

When the first codeword is in and the unit is granted, a PROGRAM is submitted on owner port 0 with the lowest free striper tag (0 to 7) of the unit's die, codewords 0 to 63 and the claimed slot. The next unit cannot start while a submission is still waiting for a tag. The busy tags of each die are kept in LUT RAM as the XOR of a word that submissions toggle and a word that completions toggle, so a submission and a completion on different dies both take effect in the same cycle. Every completion is accepted at once, frees its tag and is reported one cycle later on ``unit_done_valid`` with the unit number and the completion status. When a stop cuts a unit short, ``cpl_ready`` is held low for up to two cycles so that the cut is reported first.

The striper sends one release a cycle to the pool. Releases come from the engine (``slot_free_valid`` and ``slot_free_id``), from a unit dropped at allocation, and from ``slot_release``. A slot freed while its own unit is still being written, as after an aborted program, is released when the unit ends. The release of a slot whose program completed ABORTED joins the queue in the cycle after the completion, from a register, so that the completion's tag compare stays off the pick of the next release. The slot becomes free again on ``release_done``.

The index borrows two slots for each journal page through ``slot_request`` and ``slot_grant`` (``slot_grant_id``, four bits), as Interface, section When requests meet, describes, and ``slot_release`` releases any borrowed slot still held.

.. list-table:: Special cases
   :header-rows: 1

   * - Event
     - Behaviour
   * - ``alloc_media_full``
     - the words already in the slot and the rest of the unit are dropped, its 16 frames are counted, the slot is released, and the next unit asks the index again
   * - ``stop_request`` during a unit
     - the rest of the slot is written with zeros at up to one word per cycle, so the PROGRAM already submitted can finish, then the striper stops allocating. The unit is reported on ``unit_done_valid`` as ABORTED within three cycles of the stop, so that the index leaves it out of the recording. Its own completion is reported later as usual.
   * - ``stop_request`` while a unit is being allocated
     - no further word is written. The granted unit is not programmed, the frames already in its slot are counted as dropped, its slot is released, and it is reported as ABORTED in the same way
   * - ``stop_request`` between units
     - no further unit is started, and frames are dropped and counted
   * - words before a frame start
     - dropped, so a unit always begins on a frame
   * - no free buffer at a codeword start
     - the word waits with ``wr_ready`` low, and the frames wait in the framer and the ingest FIFO

Registers
---------

Both blocks answer on the core register bus one cycle after ``reg_valid``, and only for their own addresses. Their registers are given in Interface, sections Ingest and framer and Striper.

Resets
------

What a reset of the word or core domain alone does is given in Recorder specification, section Resets. The drain after a word reset is described in section Clock loss above. ``rst_core`` resets the framer, the striper and the core side of every crossing, and the slot pool recovers as its own Resets section above describes.

Tests
-----

You run the tests with ``tests/unit/common/run.sh``, ``tests/unit/ingest/run.sh``, ``tests/unit/stripe/run.sh`` and ``tests/unit/stream/run.sh``, which build with Verilator into ``build/unit/`` and end with a count of passed and failed checks.

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it checks
   * - ``tb_sync``, ``tb_async_fifo``, ``tb_handshake_bridge``
     - synchronizer latency, data order under random stalls on drifting clocks, each side reset alone in mid traffic, a stopped write clock, and the first access after every reset
   * - ``tb_dual_clock_ram``
     - every address of the hold's RAM written on one clock and read on an unrelated one, a low write strobe that keeps the old word, and read data that changes only at a read clock edge
   * - ``tb_lvds_ingest``
     - training with lane skew of 0, 3, 8 and 11 bits, 0.25 ns of jitter and 80 ppm of drift, every stream word against the source, an overrun gap, two clock dropouts that shift the word boundary by 5 and 8 bits, a 40 ns dropout in mid block after which no misaligned word reaches the core, a damaged sync word after the first block of a relock (one start flag, no lock loss), the stream's pace at the core (at most 400 words in any 10 µs), a core reset, a clock stop with the held words drained within 60 µs and none after ``link_locked`` falls, retraining, and a word reset on data blocks alone (no eye, relock at the last trained taps)
   * - ``tb_ingest_loss``
     - ``lvds_ingest`` and ``framer`` together: a clock stop at word 600 of a held block and a 1 µs dropout that moves the word boundary, each followed by ``rst_word``. Each recording closes with reason 2 and ends exactly at the last word written before the fault, in order and with no misaligned word, and a new recording opens after retraining
   * - ``tb_ingest_relock``
     - every lane's data changing 1.65 to 1.85 ns after the clock edge, where tap 64 samples on the edge: one stream word in 192 equal to the data sync word through a lock and a relock after a 5-bit dropout (one lock loss, one start flag), then a 0.99 µs clock dropout with data blocks going on and a word reset, after which the lanes relock at the trained taps within 1.5 ms
   * - ``sync_inputs.py``
     - ``lvds_ingest`` elaborated by Yosys, and every ``sync_bit`` and ``sync_reset`` input driven by a flip-flop or a port of the unit
   * - ``tb_framer``
     - time base, headers, payload order, time stamps, gap and last flags, fill padding, close reasons, stale words after a lock loss and a recording that then begins with the start word, no word dropped before the answer of any open answered within 64 cycles, power fail, an open held for 30 µs with the stream read and discarded meanwhile, an open answered after the record enable fell, after a lock loss 20 µs into its wait or after one 8 cycles into it, and a recording closed before its first word (each closing with zero frames and no frame sent), an open withdrawn within four cycles of a power fail with nothing opened or closed, media full, a refused open held for 40 µs, a host close and a lock loss each padded at a slow sink with the next recording opened during the close, and an open held for 40 µs (a source that paces words into a 1,020-word FIFO, with no word lost, no gap frame and the next recording's first word at most 1 µs older than its open), a recording closed by a lock loss and one closed by a clock stop with ``record_enable`` kept set, after which the next recording begins with the new lock's ``stream_start`` word and loses none of the words after it, the same open held for 30 µs with the words before its answer discarded (first word at most 1 µs older than the answer, none lost at the FIFO), a core reset and the 0100h registers
   * - ``tb_framer_x``
     - the framer elaborated in Icarus, and no unknown value on its handshake outputs after ``rst_core`` (a four-state run)
   * - ``tb_stream_chain``
     - the recording path from the ingest FIFO to the slot pool, with the FIFO modelled at 1,020 words filled at 5 words in 12 core cycles, the framer, the AES-XTS engine with keys loaded and ENCRYPTION_MODE bit 0 set (or in clear), the striper and the pool. Every third allocation is granted 3,600 or 3,950 core cycles after the pool took the last word of the unit before, and no stream word may be lost at the FIFO, no frame may carry the gap flag or break the sequence, and no frame may be dropped. The cases are ``encrypted_hold_3600``, ``encrypted_hold_3950`` and ``clear_hold_3950``
   * - ``tb_stripe``
     - submissions and tags, 40 units whose completions are held so that every die takes two or three tags in order, then freed in random order with each die starting again at tag 0, every word read back by channel models in their turns at six-cycle latency, fill counts against the core's own, every buffer given and returned once, every claim and lend of a slot not in use, early return of every read codeword, the pool run dry with ``wr_ready`` low, the exact lowest free-buffer count, DATA_DONE at its earliest against the last return message, releases of half-written journal slots and of a program aborted part way, stale messages and a request outside the turn counted, completions, media full, a journal page in two lent slots, a journal page lent and written while the striper fills units with both copies' counts set in the cycle of a striper count and the next, power fail in mid unit and during an allocation, allocations held 3,600 cycles under a stream of 5 words in 12 cycles with the stream taken during the wait and the PROGRAM submitted within 12 cycles of the grant, media full and a power fail at the end of such a wait with the held frames counted as dropped, a flash reset and a core reset each with an access in the first cycle after, CURRENT_UNIT zero after a core reset in mid unit, a flash reset held across the end of a unit's fill while its PROGRAM waits for the engine, the striper's last-word flag against its word address in every cycle, and the 0200h registers

``tests/unit/stripe/faults.py`` plants 17 faults in copies of the striper, the pool and the testbench, one for each check of the pool and of the striper's tags and registers, and passes only if every fault fails its check. CI runs it after the unit suites, and ``STRIPE_FAULTS`` names a subset to plant. ``tests/unit/ingest/ooc.sh`` and ``tests/unit/stripe/ooc.sh`` place and route the aligner, block hold, framer, striper and slot pool on their own, and their figures are kept in the run records Ingest, framer, striper and slot pool timed on their own, Ingest block hold, timed and counted on its own, and Ingest clock loss, drain and crossing. The ingest script routes seeds 1 and 2 side by side, and ``INGEST_OOC_SEEDS`` names others.
