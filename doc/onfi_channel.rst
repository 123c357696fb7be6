ONFI channel
============

``onfi_channel`` drives one 8-bit ONFI asynchronous bus with two dies on the 80 MHz flash clock. It takes one descriptor at a time for each die from the tag engine, runs it on the bus, and answers with events. Program data comes straight from the die's slot in the slot pool through the inline BCH encoder. Read data goes through a three-codeword read buffer to the decoder pool, captured at a setting trained for each die.

The RTL is in ``rtl/onfi``: ``onfi_channel`` (descriptors, die contexts, bus scripts, events, registers), ``onfi_bus`` (bus cycles and read capture), ``onfi_read_buffer`` and ``onfi_pads``. The bus timing and its margins are in the ONFI bus timing budget.

How a descriptor runs
---------------------

Each die has a context that holds its descriptor and the step it has reached. A step is either a bus segment or a wait that needs no bus (a poll interval, a drain of the read buffer, an event waiting to be sent). A segment is a short script of bus cycles: a command with its address, one codeword of program data, one codeword of read data, or one status poll. Segments are never split, so the two dies share the bus at codeword granularity with CE_N don't-care.

The channel runs the bus sequences of Unit interfaces, section Operations, with these additions:

- PROGRAM writes the page tail after each plane's 32 codewords, ignores the first codeword and count fields, and sends DATA_DONE after the tail of plane 1.
- ERASE polls until RDY after D1h, because a die is busy for tDBSY there and refuses the second 60h. ``preempt`` aborts it (see Aborting an erase).
- TRAIN reads the four bytes of the ONFI signature once at each of the 128 taps.
- CHECK_MARKER reads one byte with 05h, column 16,384 and E0h after each page read.

Each die is a target of its own, so a status poll is 78h with the row of the operation.

A die that is waiting polls when its interval (``cfg_poll_interval``) runs out. It also polls straight away, once, when RB_N is high, which on the wired-OR line means that both dies are ready. An OP_DONE carries the last status byte read, so the engine sees FAILC of the previous cache program at RDY and FAIL of the last program after a FLUSH.

Sharing the bus
---------------

After every segment the arbiter looks at what the two dies are ready for. A program codeword is ready once the slot's fill count exceeds its index, and a read codeword once the read buffer has a free slot. When both dies are ready, the rules are:

1. A die that is programming (its command, codeword, tail and confirm segments) goes ahead of the other die's read segments.
2. Otherwise, after a data segment (a program or read codeword), the other die goes next.
3. Otherwise a program codeword goes ahead of anything else.
4. Otherwise the dies take turns.

A read therefore never slows a transfer. Each codeword segment carries about 0.4 µs of command, column change and turnaround besides its data.

Program words come from the buffer pool in the channel's own read turn (Ingest, framer and striper, section Reading), four words ahead of the bus.

Program data and the marker swap
--------------------------------

The channel reads the codeword's 128 words from its slot (word address 128 × codeword) and sends the bytes most significant first, every data byte through the encoder. The marker byte is written as FFh and kept, and after codeword 31 of each page the tail is written with the kept byte first, as Data formats, section Page, lays out.

Reads
-----

Before codeword 29 of a page the channel fetches the kept marker byte with a slow single-byte read and puts it back in place as the codeword enters the read buffer. The buffer is one EBR holding three codewords. Codewords leave it one byte per transfer on ``cw_*`` with ``cw_info`` set to bits 31:8 of the read header word (owner, die, tag, codeword, status fields zero). The die number is 8 × chip enable + channel. The buffer keeps only the owner, chip enable, tag and codeword fields of ``cw_info``, so ``cw_info`` is defined only while ``cw_valid`` is high.

When ``preempt`` is high for the die at the end of a codeword, the read ends there. A read that is waiting for space in the read buffer, or has not yet captured a codeword, ends as soon as ``preempt`` rises. The channel sends READ_PREEMPTED with the index of the first codeword not captured, which can be the READ's own first codeword, and the die takes its next descriptor. The event follows ``preempt`` by two flash cycles, or four if the other die has an event to send first, provided ``evt_ready`` is high.

Codewords already in the buffer no longer depend on the die. They leave later with their own ``cw_info``, so you can see them after READ_PREEMPTED, and a PROGRAM on the same die can run while they wait. A read that has captured its last codeword and waits for it to drain ends with OP_DONE as soon as ``preempt`` rises.

Stopping a FLUSH
----------------

``preempt`` on a die that runs a FLUSH ends the FLUSH between two status polls with ABORTED and the last status byte read, which carries no program result. Nothing is sent to the die, so the next cache program's RDY status still carries FAILC of the program in the array. ABORTED follows ``preempt`` within one status poll, about 1 µs, and a FLUSH that reaches ARDY first ends with OP_DONE. The channel stops a FLUSH only in a cycle in which the die raises no poll request, because the bus grants a registered request a cycle later, and a grant from the FLUSH's final step would send FFh and abort the program in the array.

Aborting an erase
-----------------

While a die runs an ERASE, ``preempt`` for that die is an abort request, because the channel has no separate abort input. The channel lets a segment already on the bus finish, sends FFh to the die, polls it until RDY and answers ABORTED with the last status byte. FFh follows ``preempt`` within about 1 µs, and the die is ready again after its reset time (Recorder specification, section NAND die). The blocks of an aborted pair must be erased again before any program. The tag engine raises ``preempt`` for an erase only under ``pf_quiesce``.

Read capture and training
-------------------------

Every fast read is captured at the die's trained phase with the DELAYF at the die's trained tap. The tap moves one step every five flash cycles towards the value of the die that owns the segment, and a fast read waits until it has arrived. Status polls and marker reads need no training (see ONFI bus timing budget, section Status and marker reads).

TRAIN reads the ONFI signature at every tap and scores all eight phases at once, because the capture keeps every sample. The choice of phase and tap is described in ONFI bus timing budget, section Why training is needed. The reachable times of the eight phases do not overlap, so the sweep keeps only the lowest passing phase with its last passing tap and the highest with its first, which give the earliest and latest passing times. Only one die trains at a time, and the choice takes 20 flash cycles after the sweep. Until its first training a die uses phase 4 and tap 0. A setting written through the registers marks the die as trained.

Write protect
-------------

``write_protect`` drives WP_N low. The pin changes only between bus cycles, and no write cycle follows within tWW. A flash reset does not change WP_N, which follows ``write_protect`` in reset too. A PROGRAM or ERASE that arrives while ``write_protect`` is high never reaches the bus. It is answered with one ABORTED event with status byte 60h (RDY and ARDY set, WP_N clear) and no DATA_DONE, because FAIL at a cache program's RDY would be charged to the previous program. Other ops run as usual.

Resets
------

After ``rst_flash`` and on the rise of ``peer_reset`` the channel drops both descriptors without events and lets the bus cycle in flight finish. Under ``rst_flash`` both CE_N then rise one flash cycle after the last strobe, which gives 12.5 ns of tCH. It then polls each die with 78h until ARDY, sends it FFh and polls it until RDY. The wait for ARDY, at most tPROG or tBERS, lets a cache program that has already returned its OP_DONE finish, because FFh would abort it. ``desc_ready`` stays low until both dies are ready and ``peer_reset`` is low, and the first descriptor offered is then taken in the first cycle. Trained settings and counters survive ``peer_reset`` but not ``rst_flash``. Codewords already in the read buffer still stream out, and a codeword half written to it is discarded.

Ports
-----

The descriptor, event, preempt, slot-pool, codeword and pad ports are those of the unit interfaces. The ports below are the channel's own, and the settings of the ``cfg_*`` inputs are derived in ONFI bus timing budget, section Waits between phases.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``peer_reset``
     - in
     - 1
     - core reset, synchronized to flash
   * - ``cfg_poll_interval``, ``cfg_wait_adl``, ``cfg_wait_whr``, ``cfg_wait_ccs``, ``cfg_wait_wb``, ``cfg_wait_rhw``, ``cfg_train_min``
     - in
     - 16, 8, 8, 8, 8, 8, 8
     - the flash bus timing registers of Interface, section Flash bus timing, in that order
   * - ``reg_valid``, ``reg_write``
     - in
     - 1
     - one-cycle register access
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - byte offset within the channel block, write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - answer in the next cycle
   * - ``status``
     - out
     - 32
     - the STATUS register

Registers
---------

Channel ``c`` answers the flash register bus at ``1000h + 100h × c``. Its registers are given in Interface, section ONFI channels.

Testing
-------

``tests/unit/onfi/run.sh`` builds the testbench with Verilator for four read-timing corners and runs each against two instances of the NAND die model, with page images and codewords from the reference model. A second testbench, ``tb_training_pick``, drives the sweep result registers directly and checks the training pick on its own.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - reset
     - FFh reaches both dies, no descriptor is taken until they are ready
   * - train
     - a working tap and phase at tREA 20 ns, at tREA 6 ns, at tREA 20 ns with 3 ns of trace each way, and with the window cut to 5 ns, each followed by a unit programmed and read back
   * - training pick
     - for each of the 524,800 pairs of lowest and highest passing phase and tap, the window and the phase and tap nearest the window's centre, against a search over all eight phases
   * - program
     - DATA_DONE then OP_DONE, and both page images byte for byte, marker swap, tail and parity included
   * - read
     - 64 codewords and their ``cw_info`` against the encoded unit, marker byte restored
   * - two programs
     - programs on both dies at once, sharing the encoder codeword by codeword, both page pairs byte for byte
   * - cache FAILC
     - the second program's RDY status carries FAILC of the failed first one, and FLUSH shows the second passed
   * - preempt
     - READ_PREEMPTED with the next codeword, the codewords before it delivered once, and the rest read by a second READ
   * - preempt full
     - a read from codeword 28 stalled by ``cw_ready`` with three codewords held, READ_PREEMPTED at codeword 31 within 75 ns of ``preempt``, a PROGRAM on the same die while the codewords wait, then codewords 28 to 30 with their ``cw_info``
   * - preempt resumed
     - a READ resumed at codeword 31 with the buffer full and preempted before any capture names codeword 31
   * - preempt drain
     - a two-codeword read held in the buffer by ``cw_ready``, OP_DONE only within 75 ns of ``preempt``, and both codewords intact afterwards
   * - program priority
     - a read on die 0 waits until the program data of die 1 is sent
   * - odd block start
     - a read from codeword 40, in the odd block, against the encoded unit
   * - two reads
     - reads on both dies through the shared buffer with a stalling consumer, one from codeword 28
   * - marker
     - CHECK_MARKER reads a programmed pair as good and a factory-marked pair as bad
   * - erase
     - OP_DONE with ARDY and both blocks erased
   * - erase abort
     - ``preempt`` during an ERASE, FFh to the die within 1 µs, ABORTED with RDY, the pair not erased, and a FLUSH afterwards completing
   * - flush preempt
     - ``preempt`` during a FLUSH while the array programs, ABORTED within 1 µs and no FFh, then a cache program whose RDY status shows the first passed, a FLUSH, and both page pairs byte for byte
   * - flush preempt sweep
     - FLUSHes stopped at 80 successive cycles during one full-length program, each ABORTED, no FFh sent, and the program passing
   * - write protect
     - WP_N low, PROGRAM and ERASE answered ABORTED with status 60h, nothing sent to the die
   * - peer reset
     - a program stopped at codeword 10 or later, FFh to both dies, no event, descriptors refused until the reset falls, and the next descriptor completing
   * - flash reset
     - every port idle during ``rst_flash`` in mid-read, FFh to both dies, no event for the read, and a descriptor offered through the reset running first
   * - reset after RDY
     - ``rst_flash`` right after a program's OP_DONE while the array is still busy, FFh held back until ARDY, and both pages programmed
   * - reset in a write, reset in a poll
     - ``rst_flash`` on the edge that ends a program's data byte and while RE_N is low in a status read, the cycle finished, CE_N rising at least tCH after the last strobe and WP_N high throughout
   * - read to write
     - WAIT_RHW 249, 250, 253, 254 and 255 with a two-codeword read and an erase, RE_N high to WE_N low at least (n + 1) × 12.5 ns
   * - reset per die
     - ``rst_flash`` while die 0's array programs and die 1 is idle, with the engine's RESETs offered at once. Die 1's RESET must complete while die 0 still programs, and each die must get one FFh. Both checks are listed misses, because the channel resets its dies together and sends its own FFh before the RESETs, and the suite fails if either passes
   * - registers
     - a written tap and phase read back and shown in STATUS
   * - bus
     - no timing or protocol violation reported by either die model, every read-to-write turn at least (n + 1) × 12.5 ns, no CE_N rise within tCH of a strobe and no WP_N change inside a bus cycle
