Interface
=========

This document specifies what you see at the recorder's pins and registers, fully enough to verify the recorder from outside. The data formats are defined in Data formats, and the timing of each interface in the budgets listed in Recorder specification, section External interface timing.

Ports
-----

Every port has its pin and I/O standard in the generated pin plan, and its bank is given in Recorder specification, section Pins and banks. An LVDS port names the positive pin of its pair.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - I/O standard
     - Function
   * - ``clk_50m``
     - in
     - 1
     - LVCMOS33
     - 50 MHz oscillator, mgmt clock and reference of both PLLs
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - resets the whole recorder while low
   * - ``qspi_sck``
     - in
     - 1
     - LVCMOS33
     - host port clock, 10 MHz at most
   * - ``qspi_cs_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - host port select, active low
   * - ``qspi_io``
     - inout
     - 4
     - LVCMOS33, pull-up
     - host port data, ``qspi_io[3]`` the most significant bit of each nibble
   * - ``host_irq_n``
     - out
     - 1
     - LVCMOS33, 8 mA
     - low while an enabled interrupt is pending
   * - ``power_fail_n``
     - in
     - 1
     - LVCMOS33, pull-up
     - power-fail warning from the hold-up supply, active low
   * - ``power_fail_done``
     - out
     - 1
     - LVCMOS33, 8 mA
     - high once the journal is written and every WP_N is low
   * - ``led``
     - out
     - 4
     - LVCMOS33, 8 mA
     - on while set: bit 0 recording, bit 1 link locked, bit 2 media full, bit 3 power fail active
   * - ``lvds_clk``
     - in
     - 1 pair
     - LVDS, 100 Ω
     - forwarded clock, 150 MHz
   * - ``lvds_data``
     - in
     - 4 pairs
     - LVDS, 100 Ω
     - lanes 0 to 3, 300 Mb/s each
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - receive clock from the PHY, 125 MHz, on a PCLK pin
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 4
     - LVCMOS25
     - receive control and data, centred on RXC by the PHY
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS25, fast slew
     - transmit clock, 125 MHz, edge-aligned with the data
   * - ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 4
     - LVCMOS25, fast slew
     - transmit control and data
   * - ``phy_mdc``
     - out
     - 1
     - LVCMOS25
     - MDIO clock, 1.95 MHz
   * - ``phy_mdio``
     - inout
     - 1
     - LVCMOS25, pull-up
     - MDIO data
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS25
     - PHY reset, low while PHY_CONTROL bit 0 is set
   * - ``nand_dq``
     - inout
     - 64
     - LVCMOS18, fast slew
     - channel ``c`` on bits ``8c + 7`` to ``8c``
   * - ``nand_cle``, ``nand_ale``, ``nand_we_n``, ``nand_re_n``, ``nand_wp_n``
     - out
     - 8 each
     - LVCMOS18, fast slew
     - bit ``c`` for channel ``c``
   * - ``nand_ce_n``
     - out
     - 16
     - LVCMOS18, fast slew
     - bit ``2c + e`` for chip enable ``e`` of channel ``c``, die ``8e + c``
   * - ``nand_rb_n``
     - in
     - 8
     - LVCMOS18, pull-up
     - bit ``c`` for channel ``c``, wired-OR of its two dies

Host protocol
-------------

The QSPI port runs in SPI mode 0 with every phase on all four lines, high nibble first. Each access is one frame of CS_N low. You send a command byte and, for a write or read, a 16-bit byte address. Registers are 32 bits wide and 32-bit aligned.

.. list-table::
   :header-rows: 1

   * - Access
     - You send
     - The recorder returns
   * - write
     - ``02h``, address (16 bits), data (32 bits)
     - nothing, the outcome is in the next status byte
   * - read
     - ``0Bh``, address (16 bits), six dummy clocks
     - status byte, then data (32 bits)
   * - status
     - ``05h``, six dummy clocks
     - status byte

A write is issued when its last data nibble is taken, so a frame that ends early writes nothing. A read is issued when its last address nibble is taken and must be answered by the sixth dummy clock, when the port latches the status byte. You must release ``qspi_io`` after the last address nibble, and the recorder drives it from the sixth dummy clock until CS_N rises. SCK may run at up to 10 MHz with each phase at least 45 ns, and CS_N must stay high for at least 50 ns between accesses. The budget behind these limits is in LVDS and QSPI timing budgets, section QSPI host port.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - After a read
     - After a status command
   * - 0
     - the data that follows is valid
     - 0
   * - 1
     - the access before this read was dropped
     - the last access was dropped, a read whose data was not valid included
   * - 2
     - the target domain of this read was in reset
     - the target domain of the last access was in reset
   * - 3
     - an enabled interrupt is pending
     - an enabled interrupt is pending
   * - 7:4
     - ``Ah``
     - ``Ah``

QSPI has no wait state, so an access that cannot complete is dropped, a dropped write is never executed later, and invalid read data is returned as zero. The causes and their timeouts are listed in Host port and register bus, section Dropped accesses.

Register map
------------

The address space is split by bits 15:12 into domains, and the core space by bits 11:8 into units. An address in a unit's block that the tables do not list reads as zero and ignores writes. Bits that a register's row does not list are reserved. You write them as zero, and their read value is undefined. A write-only register (WO) reads as zero. Every counter is 32 bits wide and wraps.

.. list-table:: Address space
   :header-rows: 1

   * - Addresses
     - Block
     - Domain
   * - ``0000h`` to ``00FFh``
     - global
     - core
   * - ``0100h`` to ``01FFh``
     - ingest and framer
     - core
   * - ``0200h`` to ``02FFh``
     - striper
     - core
   * - ``0300h`` to ``03FFh``
     - tag engine
     - core
   * - ``0400h`` to ``04FFh``
     - recording index
     - core
   * - ``0500h`` to ``05FFh``
     - playback and monitor
     - core
   * - ``0600h`` to ``06FFh``
     - AES-256-XTS engine: key stages (write-only), key command, mode, status and media number
     - core
   * - ``0700h`` to ``0FFFh``
     - none, every access is dropped after the unit timeout
     - core
   * - ``1000h`` to ``17FFh``
     - ONFI channel ``c`` at ``1000h + 100h × c``
     - flash
   * - ``1800h`` to ``18FFh``
     - flash bus timing
     - flash
   * - ``1900h`` to ``1FFFh``
     - none, reads as zero
     - flash
   * - ``2000h`` to ``2FFFh``
     - Ethernet transmit
     - eth_tx
   * - ``3000h`` to ``3FFFh``
     - Ethernet receive
     - eth_rx
   * - ``4000h`` to ``4FFFh``
     - clocks and resets, answered by the host port
     - mgmt
   * - ``5000h`` to ``FFFFh``
     - none, reads as zero, writes ignored
     - mgmt

In the tables, the reset column names the domain whose reset returns the register to the value given.

Global
~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0000h``
     - ID
     - RO
     - ``52535352h``
     - "RSSR"
   * - ``0008h``
     - CONTROL
     - RW
     - 0 (core)
     - bit 0 record enable, bit 1 monitor enable, bit 2 playback enable. Clearing bit 0 closes the open recording. Clearing bit 2 stops playback.
   * - ``000Ch``
     - STATUS
     - RO
     - 0 (core)
     - bit 0 recording, bit 1 link locked, bit 2 media full, bit 3 power fail active, bit 4 command busy
   * - ``0010h``
     - COMMAND
     - WO
     - (core)
     - 1 format, 2 bulk erase, 3 load index, 4 write journal. A write starts the command and sets STATUS bit 4. A write while a command is busy is ignored and is not reported as dropped. A refused command finishes at once with COMMAND_RESULT bit 1 set and submits no flash operation: COMMAND 1 to 3 while a recording is open, COMMAND 2 also while CONTROL bit 2 is set, COMMAND 4 while INDEX_FLAGS bit 7 is clear, COMMAND 4 while a recording is open and the last journal page is kept (INDEX_FLAGS bit 8), any command while STATUS bit 3 is set, and any other code. COMMAND 2 while INDEX_FLAGS bit 7 is clear takes the bad-block table and the grown defects from the newest journal page, and it fails after its journal reads, with no erase submitted, if no page can be read whole. Every COMMAND 2 that goes on to erase first runs CHECK_MARKER on every data pair and marks the factory-marked pairs bad, so it never erases a factory-marked block, whatever tables the journal page it took holds (Recording index, section Commands).
   * - ``0014h``
     - COMMAND_RESULT
     - RO
     - 0 (core)
     - bit 0 done, bit 1 failed, bits 15:8 last command
   * - ``0018h``
     - TIME_LOAD_HIGH
     - WO
     - 0 (core)
     - time base bits 47:32 in bits 15:0, held until the low word is written
   * - ``001Ch``
     - TIME_LOAD_LOW
     - WO
     - 0 (core)
     - time base bits 31:0. A write loads all 48 bits into the time base in the next cycle.
   * - ``0020h``
     - TIME_NOW_HIGH
     - RO
     - 0 (core)
     - time base bits 47:32. A read latches bits 31:0 for TIME_NOW_LOW.
   * - ``0024h``
     - TIME_NOW_LOW
     - RO
     - 0 (core)
     - bits 31:0 latched by the last read of TIME_NOW_HIGH
   * - ``0028h``
     - INTERRUPT_STATUS
     - RW1C
     - 0 (core)
     - bit 0 recording closed, bit 1 command finished, bit 2 power fail active, bit 3 lane lock lost on missed sync words (a clock loss or word reset does not set it). A recording close sets only bit 0, and the journal written after it ends no command. Writing 1 clears a bit. Bit 2 cannot be cleared from the power fail until the core is reset, because the sequence is never undone.
   * - ``002Ch``
     - INTERRUPT_ENABLE
     - RW
     - 0 (core)
     - one enable per INTERRUPT_STATUS bit

Ingest and framer
~~~~~~~~~~~~~~~~~

Every register in this block is read-only, and a write is acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Meaning
   * - ``0100h``
     - INGEST_STATUS
     - 0 (core or word)
     - bits 31:24 sync words missed since ``rst_word`` (saturating at 255), bits 23:16 lane delays in words (2 bits per lane), bits 15:4 lane bit rotations (3 bits per lane), bits 3:0 aligner state, lane 0 in the lowest bits of each field. A snapshot from the word domain, refreshed continuously.

       Aligner states: 0 to 3 delay sweep, 4 and 5 setting the taps, 6 bit slip, 7 lane alignment, 8 deskew, 9 verify, 10 locked, 11 relock search.
   * - ``0104h``
     - DELAY_TAPS
     - 0 (core or word)
     - DELAYF tap of lane ``l`` in bits ``7l + 6`` to ``7l``
   * - ``0108h``
     - FRAMER_STATUS
     - 0 (core)
     - bits 31:16 recording number, bits 6:4 framer state, bit 3 open refused (media full, recording table full or index not loaded), bit 2 waiting for a stream start, bit 1 link locked, bit 0 recording
   * - ``010Ch``
     - FRAMES
     - 0 (core)
     - frames handed to the striper
   * - ``0110h``
     - FILL_FRAMES
     - 0 (core)
     - fill frames among them
   * - ``0114h``
     - GAPS
     - 0 (core)
     - stream words that arrived flagged as following a loss
   * - ``0118h``
     - LOCK_LOSSES
     - 0 (core)
     - losses of lane lock on missed sync words. A clock loss or word reset is not counted.
   * - ``011Ch``
     - RECORDINGS
     - 0 (core)
     - recordings opened, not counting an open closed at its answer (Ingest, framer and striper, section Framer), and counting a recording that closes before its first stream word and is dropped from the index
   * - ``0120h``
     - SEQUENCE
     - 0 (core)
     - sequence number of the next frame of the open recording

Striper
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0200h``
     - FREE_SLOTS
     - RO
     - 16 (core)
     - free unit slots now, bits 4:0
   * - ``0204h``
     - LOWEST_FREE_SLOTS
     - RW
     - 16 (core)
     - lowest free-slot count seen. Any write sets it to the count now.
   * - ``0208h``
     - UNITS_WRITTEN
     - RO
     - 0 (core)
     - units whose program completed OK
   * - ``020Ch``
     - UNITS_FAILED
     - RO
     - 0 (core)
     - units that completed with any other status
   * - ``0210h``
     - SLOT_WAITS
     - RO
     - 0 (core)
     - times a unit had to wait for a free slot
   * - ``0214h``
     - FRAMES_DROPPED
     - RO
     - 0 (core)
     - frames dropped for media full or after a stop
   * - ``0218h``
     - CURRENT_UNIT
     - RO
     - 0 (core)
     - unit being filled, bits 23:0
   * - ``021Ch``
     - STRIPER_STATE
     - RO
     - (core)
     - bits 31:16 free-slot map, bits 8:5 slot being filled, bit 4 program submission pending, bit 3 media full, bits 2:0 state
   * - ``0220h``
     - FREE_BUFFERS
     - RO
     - 448 (core)
     - codeword buffers free now, bits 8:0
   * - ``0224h``
     - LOWEST_FREE_BUFFERS
     - RW
     - 448 (core)
     - lowest free-buffer count, compared in every cycle. Any write sets it to the count now.
   * - ``0228h``
     - BUFFER_WAITS
     - RO
     - 0 (core)
     - codewords that had to wait for a free buffer
   * - ``022Ch``
     - POOL_STALE
     - RO
     - 0 (core)
     - buffer return messages dropped as stale. A nonzero value means a design fault.

Tag engine
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0300h``
     - REJECTED
     - RW
     - 0 (core)
     - rejected submissions (busy tag, another owner's tag, a bad op, or a PROGRAM or ERASE refused during a power fail). Any write clears it.
   * - ``0304h``
     - STALE_EVENTS
     - RW
     - 0 (core)
     - events dropped because their tag, epoch or kind did not match the die's outstanding descriptor. Any write clears it.
   * - ``0308h``
     - FAILED
     - RW
     - 0 (core)
     - FAIL results of FLUSHes and ERASEs. Any write clears it.
   * - ``030Ch``
     - FAILC
     - RW
     - 0 (core)
     - cache program failures charged to an earlier program. Any write clears it.
   * - ``0310h``
     - ENGINE_STATUS
     - RO
     - 0 (core)
     - bit 0 draining after a core reset, bit 1 flash domain in reset, bit 2 power-fail quiesce
   * - ``0314h``
     - READ_LIMIT
     - RW
     - 4 (core)
     - bits 4:0, the number of dies that may have a READ on the bus at once. A READ for another die is deferred without ending that die's cache chain. A write applies to READs not yet issued, and with 0 no READ is issued.
   * - ``0318h``
     - TRAIN_FAILED
     - RW
     - 0 (core)
     - TRAINs issued by the engine after a RESET that ended with status bit 7 set. The die is used anyway. Any write clears it.
   * - ``031Ch``
     - LATE_LIMIT
     - RW
     - 4 (core)
     - bits 2:0, the number of units that may be late because of reads at once, slots lent for a journal page included. Below 2, a journal page still gets its two lent slots while no unit is late (Recorder specification, section Read admission, rule 5). With 0 no READ goes ahead of a due unit, and a due unit preempts a read at once. Values above 4 are not allowed, because the buffer margin (Throughput and buffering, section Buffer pool) holds for at most four late units.
   * - ``0320h``
     - ASSUMED_TPROG
     - RW
     - 2600 (core)
     - bits 15:0, the die's longest program time in µs, from which the engine predicts the end of a cache program. Set it from the data sheet of the part on the board.
   * - ``0324h``
     - ASSUMED_TR
     - RW
     - 75 (core)
     - bits 15:0, the die's longest page read time in µs
   * - ``0328h``
     - READ_SLACK
     - RW
     - 700 (core)
     - bits 15:0, how long in µs a due unit may wait for a read on its die. The buffer margin of Throughput and buffering, section Buffer pool, holds for 700 µs or less.
   * - ``032Ch``
     - LATE_UNITS
     - RO
     - 0 (core)
     - bits 2:0 units waiting for a read now, bits 5:4 slots lent to the index now
   * - ``0330h``
     - READS_DEFERRED
     - RW
     - 0 (core)
     - counts each time a die's READ, or the FLUSH before it, starts to wait for its window. Any write clears it.
   * - ``0334h``
     - ASSUMED_TPROG_TYPICAL
     - RW
     - 1300 (core)
     - bits 15:0, the die's typical program time in µs, after which a FLUSH for a waiting READ may be issued. Set it to ASSUMED_TPROG to issue such a FLUSH only when the longest program time fits.
   * - ``0340h`` to ``037Ch``
     - DIE_STATE
     - RO
     - 0 (core)
     - die ``d`` at ``0340h + 4d``: bit 0 busy, bits 3:1 operation, bits 8:4 active tag, bits 12:9 epoch, bit 13 program result pending, bit 14 reset needed, bit 15 read open, bit 16 preempt raised, bits 22:17 program queue, bits 28:23 other queue, bit 29 the die's unit is waiting for its read

Recording index
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0400h``
     - NEXT_UNIT
     - RO
     - 0 (core)
     - next unit to be allocated. While a load (COMMAND 3) probes the units past its page, it shows the unit being probed, and while it walks to a die's next pair, the die's first unit in that pair (Recording index, section Load after a cut recording).
   * - ``0404h``
     - NEXT_RECORDING
     - RO
     - 0 (core)
     - number the next recording will get
   * - ``0408h``
     - RECORDING_SELECT
     - RW
     - 0 (core)
     - table entry (0 to 63) shown at ``0410h`` to ``041Ch``
   * - ``0410h``
     - RECORDING_ENTRY
     - RO
     - (core)
     - word 0, bits 31:16 number, bits 15:0 flags (bit 0 closed, bit 1 by power fail, bit 2 by clock loss)
   * - ``0414h``
     - RECORDING_ENTRY
     - RO
     - (core)
     - word 1, first unit
   * - ``0418h``
     - RECORDING_ENTRY
     - RO
     - (core)
     - word 2, last unit, the last allocated unit while the recording is open
   * - ``041Ch``
     - RECORDING_ENTRY
     - RO
     - (core)
     - word 3, frame count, 0 while the recording is open. Frames dropped for media full are counted, and playback clips a request to the entry's units.
   * - ``0420h``
     - COUNTS
     - RO
     - 0 (core)
     - bits 24:16 gaps, bits 15:8 grown defects, bits 6:0 recordings stored
   * - ``0424h``
     - JOURNAL_SEQUENCE
     - RO
     - 0 (core)
     - sequence number of the last journal written or loaded
   * - ``0428h``
     - JOURNAL_POSITION
     - RO
     - 0 (core)
     - bit 16 active journal pair, bits 8:0 next page. After page 511 it shows page 0 of the other pair, or page 511 while the power-fail journal holds the kept page.
   * - ``042Ch``
     - INDEX_FLAGS
     - RO
     - 0 (core)
     - bit 0 media full, bit 1 gap list full, bit 2 grown-defect list full, bit 3 recording table full, bit 4 journal copy failed, bit 5 load failed, bit 6 recording open, bit 7 index loaded, bit 8 journal held, bit 9 journal erase failed. Bit 7 is set once a format, bulk erase or load has completed since the reset. A failed load leaves it clear, also on new media, whose journal copies read erased. While bit 7 is clear, a recording and COMMAND 4 are refused and a power-fail request is answered without a journal, so new media must be formatted (COMMAND 1) before the first recording. Bit 8 is set when a journal write was refused because the last page of the active pair is kept for the power-fail journal (Recording index, section Journal), and is cleared by the next journal page written. Bit 9 is set when an ERASE of a journal pair fails, and the command that asked for the write, if any, fails with it. It is cleared when a later command (COMMAND 1 to 4) starts an erase of a journal pair. A command that fails this way still holds the new generation when its page reached a copy, so the pages after it keep the media number, the media mark and the encrypted entries (AES-256-XTS engine, section Data unit numbers). Until an erase of the pair succeeds on the die that failed, the pages written in that pair reach the other die only and set bit 4 (Recording index, section Journal).
   * - ``0430h``
     - BAD_PAIRS
     - RO
     - 0 (core)
     - pairs marked bad by the last format and by failed erases since

An entry read waits for a recording lookup by playback that is in progress, and it is then answered four cycles later than a read of any other index register.

Playback and monitor
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0500h``
     - PLAYBACK_RECORDING
     - RW
     - 0 (core)
     - bits 15:0 recording number
   * - ``0504h``
     - PLAYBACK_FIRST_FRAME
     - RW
     - 0 (core)
     - first frame
   * - ``0508h``
     - PLAYBACK_FRAME_COUNT
     - RW
     - 0 (core)
     - frames to play, 0 for the rest of the recording
   * - ``050Ch``
     - PLAYBACK_CONTROL
     - WO
     - (core)
     - bits 1:0 = 1 start, 2 stop. A start is taken only while CONTROL bit 2 is set and playback is idle.
   * - ``0510h``
     - PLAYBACK_STATUS
     - RO
     - 0 (core)
     - bit 0 busy, bit 1 recording not found, bit 2 end of media reached, bit 3 link paused, bits 31:8 frames sent in this request
   * - ``0514h``
     - MONITOR_DIVIDER
     - RW
     - 0 (core)
     - bits 15:0 N, every Nth live frame is sent, 0 for no monitor
   * - ``0518h``
     - PLAYBACK_REQUEST
     - RW
     - 0 (core)
     - bits 15:0 request number sent in every playback datagram
   * - ``051Ch``
     - LINK_RATE
     - RW
     - 0 (core)
     - bits 19:0 credit per core cycle in 1/65,536 bytes, 0 for no limit
   * - ``0520h``
     - UNCORRECTABLE
     - RO
     - 0 (core)
     - uncorrectable codewords in this request
   * - ``0524h``
     - LOST_FRAMES
     - RO
     - 0 (core)
     - frames that failed reads did not deliver in this request
   * - ``0528h``
     - SKIPPED_FRAMES
     - RO
     - 0 (core)
     - frames of gap units in this request
   * - ``052Ch``
     - MONITOR_STATUS
     - RO
     - 0 (core)
     - bits 15:0 monitor frames sent, bits 31:16 monitor frames dropped
   * - ``0530h``
     - READ_FAILURES
     - RO
     - 0 (core)
     - completions other than OK in this request

A start clears the request counters. A start by control datagram loads PLAYBACK_RECORDING, PLAYBACK_FIRST_FRAME, PLAYBACK_FRAME_COUNT and PLAYBACK_REQUEST from the datagram.

AES keys
~~~~~~~~

The first release reserved this block and answered no access in it, so each access was dropped after the 64-cycle unit timeout. ``xts_engine`` now answers every address of the block one cycle after ``reg_valid``, and an address that the table does not list reads as zero and ignores writes. The engine and its rules are described in AES-256-XTS engine.

Key byte ``4i`` to ``4i + 3`` goes to word ``i`` of its stage with byte ``4i`` in bits 31:24, so word 0 of K1_STAGE carries key bytes 0 to 3. Byte 0 is the first byte of the key as IEEE Std 1619 writes it, and the 512-bit XTS key is K1 followed by K2. A write to K1_STAGE, K2_STAGE, KEY_COMMAND or ENCRYPTION_MODE is acknowledged whether or not the engine takes it, so the status byte of the host port does not show a refusal. You read KEY_STATUS after such a write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``0600h`` to ``061Ch``
     - K1_STAGE
     - WO, reads 0
     - 0 (core)
     - K1, the data key, words 0 to 7 at ``0600h + 4i``. A write is refused with cause 5 while KEY_STATUS bit 1 is set and with cause 6 after a power fail, and is taken at any other time, during a recording too. Every load command except one refused with cause 5, a zeroize, a power-fail clear and a core reset set all sixteen stage words to zero and mark them unwritten.
   * - ``0620h`` to ``063Ch``
     - K2_STAGE
     - WO, reads 0
     - 0 (core)
     - K2, the tweak key, words 0 to 7 at ``0620h + 4i``, as K1_STAGE
   * - ``0640h``
     - KEY_COMMAND
     - WO
     - (core)
     - bits 1:0 = 1 load, 2 zeroize. The engine judges a write to the 0600h block in the core cycle after it, against the recording and playback state of the write's own cycle, and KEY_STATUS bit 1 is set from that cycle for a write to KEY_COMMAND or ENCRYPTION_MODE. A load or zeroize that is taken keeps bit 1 set and clears bits 11:8. A load copies the sixteen stage words with their written marks into the key expander and clears the stages in the next cycle, and causes 3 and 4 are judged on that copy. A load that passes them waits until the engine holds no word of a frame, then clears KEY_STATUS bit 0, expands K1 and K2, computes the key check value and sets bit 0 within 512 core cycles. A zeroize waits in the same way and then clears the keys, the stages, KEY_CHECK and the round keys within 64 core cycles.
   * - ``0644h``
     - ENCRYPTION_MODE
     - RW
     - bit 0: 0 (core), bit 1: 0 (mgmt)
     - bit 0 encryption on, bit 1 encryption required. A write whose bit 0 differs from the current bit asks for a change of bit 0. A change that is taken sets KEY_STATUS bit 1, waits until the engine holds no word of a frame, and then takes effect and clears bit 1, and bit 0 reads the old value until then. Bit 1 is set only, by any write with bit 1 set, at any time and whatever becomes of bit 0. The host port holds it in the mgmt domain and sets it when it issues the write, so a write that the host port drops does not set it. Only a board reset clears it. The core sees it within three core cycles.
   * - ``0648h``
     - KEY_STATUS
     - RO
     - 0 (core)
     - bit 0 key valid, bit 1 busy (a load, zeroize or change of ENCRYPTION_MODE bit 0 that was taken and has not ended, or the 32-cycle clear of the round keys after a zeroize or a power fail), bit 2 media marked encrypted, bit 3 the index holds a generation, bit 4 the valid keys have encrypted no frame since their load, bits 11:8 cause of the last refusal (table below, 0 for none)
   * - ``064Ch``
     - KEY_CHECK
     - RO
     - 0 (core)
     - key check value of the loaded keys, bytes 0 to 3 of the check block with byte 0 in bits 7:0, and 0 while KEY_STATUS bit 0 is clear
   * - ``0650h``
     - MEDIA_GENERATION
     - RO
     - 0 (core)
     - bits 15:0 media generation held by the index, 0 while KEY_STATUS bit 3 is clear
   * - ``0654h``
     - ENCRYPTED_FRAMES
     - RO
     - 0 (core)
     - frames encrypted
   * - ``0658h``
     - DECRYPTED_FRAMES
     - RO
     - 0 (core)
     - frames decrypted and queued for sending
   * - ``065Ch``
     - DECRYPTION_DROPPED
     - RO
     - 0 (core)
     - frames of encrypted recordings that the decryptor dropped, for a failed header check, an uncorrectable codeword 0 or a power fail
   * - ``0660h``
     - KEY_REFUSALS
     - RO
     - 0 (core)
     - refusals with a cause, one for each write of KEY_STATUS bits 11:8
   * - ``0664h``
     - MEDIA_NUMBER
     - RW
     - 0 (core)
     - media number that the next format or bulk erase stores in its journal page, header bytes 21 to 24. A write is taken at any time, and a read returns the value last written. A format or bulk erase takes the value, and whether it was written since the last core reset, in the cycle in which it starts.

A refused request changes nothing but the stages, as K1_STAGE gives, and the keys loaded before it stay loaded.

.. list-table:: Refusal causes in KEY_STATUS bits 11:8
   :header-rows: 1

   * - Cause
     - Refused request
     - Also reported
   * - 1
     - a load, zeroize or change of ENCRYPTION_MODE bit 0 while a recording is open or the framer's open is outstanding, and in the cycle in which the framer raises its open
     -
   * - 2
     - a load, zeroize or change of bit 0 while playback is busy, which begins in the cycle in which a start is taken, by register or by control datagram, and ends when the start is refused or PLAYBACK_STATUS bit 0 clears
     -
   * - 3
     - a taken load whose copy holds K1 equal to K2
     -
   * - 4
     - a taken load whose copy holds a stage word not written since the stages were last cleared
     -
   * - 5
     - a load, zeroize, change of bit 0 or stage write while KEY_STATUS bit 1 is set, which leaves the stages as they are
     -
   * - 6
     - a write to K1_STAGE, K2_STAGE or KEY_COMMAND, or a change of bit 0, after the power-fail input has fallen, until a core reset
     -
   * - 7
     - setting bit 0 with no valid key, an open with bit 0 set and no valid key, and a playback start for an encrypted recording with no valid key
     - FRAMER_STATUS bit 3 for an open, PLAYBACK_STATUS bit 4 for a start
   * - 8
     - clearing bit 0 while bit 1 is set, and an open with bit 0 clear while bit 1 is set or KEY_STATUS bit 2 is set
     - FRAMER_STATUS bit 3
   * - 9
     - a playback start for an encrypted recording whose stored check value differs from KEY_CHECK
     - PLAYBACK_STATUS bit 4
   * - 10
     - a load that would raise the generation past FFFFh, whatever the key state (AES-256-XTS engine, section Data unit numbers), and an encrypted open while KEY_STATUS bit 3 is clear or the index holds media number 0
     - COMMAND_RESULT bit 1 for a load, after its journal reads and with no program submitted, FRAMER_STATUS bit 3 for an open
   * - 11
     - a KEY_COMMAND value other than 1 and 2
     -

The second release also changes these registers of other blocks:

.. list-table::
   :header-rows: 1

   * - Register
     - Change
   * - COMMAND (``0010h``)
     - COMMAND 1 and 2 raise the generation or restart it at 0 (AES-256-XTS engine, section Data unit numbers). COMMAND 3 raises the generation, writes a journal page with it and can fail with cause 10. COMMAND 1 to 3 succeed when their journal page reaches one copy.
   * - FRAMER_STATUS (``0108h``)
     - bit 3 is also set by an open refused for its key, mode, generation or media number (causes 7, 8 and 10)
   * - RECORDING_ENTRY word 0 (``0410h``)
     - flags bit 3 set for an encrypted recording
   * - INDEX_FLAGS (``042Ch``)
     - bit 4 is also set by a load, format or bulk erase whose journal page reached one copy only
   * - PLAYBACK_STATUS (``0510h``)
     - bit 4 set when a start was refused for its key (causes 7 and 9), cleared by the next start

ONFI channels
~~~~~~~~~~~~~

Channel ``c`` sits at ``1000h + 100h × c``. Every register resets with the flash domain.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``00h``
     - STATUS
     - RO
     - tap 0, phase 4, not trained
     - bits 1:0 die busy, bit 2 write protect, bit 3 resetting the dies, bits 5:4 trained, bits 7:6 training failed, bits 14:8 die 0 tap, bits 17:15 die 0 phase, bits 24:18 die 1 tap, bits 27:25 die 1 phase, bit 28 bus idle
   * - ``04h``
     - TRAINING_DIE0
     - RW
     - tap 0, phase 4
     - bits 6:0 tap, bits 10:8 phase, bit 16 trained, bit 17 failed, all of die 0. A write sets the tap and phase at once and marks the die trained.
   * - ``08h``
     - TRAINING_DIE1
     - RW
     - tap 0, phase 4
     - the same for die 1
   * - ``0Ch``
     - TRAINING_WINDOW
     - RO
     - 0
     - last training: bits 10:0 window width in taps, bits 23:16 phases with at least one pass
   * - ``10h``
     - PROGRAM_CODEWORDS
     - RO
     - 0
     - codewords written
   * - ``14h``
     - READ_CODEWORDS
     - RO
     - 0
     - codewords read
   * - ``18h``
     - PREEMPTIONS
     - RO
     - 0
     - reads stopped by ``preempt`` (a stopped FLUSH is not counted)
   * - ``1Ch``
     - STATUS_POLLS
     - RO
     - 0
     - status polls issued

Flash bus timing
~~~~~~~~~~~~~~~~

These registers are counted in flash cycles of 12.5 ns and feed every channel at once. Their meaning and the settings for ONFI timing mode 4 are derived in ONFI bus timing budget, section Waits between phases.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset (flash)
     - Meaning
   * - ``1800h``
     - POLL_INTERVAL
     - RW
     - 80
     - bits 15:0 cycles between status polls of a busy die, 64 or more
   * - ``1804h``
     - WAIT_ADL
     - RW
     - 6
     - bits 7:0 wait after a program address (tADL)
   * - ``1808h``
     - WAIT_WHR
     - RW
     - 7
     - bits 7:0 wait before the first read after a command (tWHR)
   * - ``180Ch``
     - WAIT_CCS
     - RW
     - 16
     - bits 7:0 wait after E0h (tCCS)
   * - ``1810h``
     - WAIT_WB
     - RW
     - 8
     - bits 7:0 wait after a confirm command before a poll (tWB)
   * - ``1814h``
     - WAIT_RHW
     - RW
     - 8
     - bits 7:0 wait from a read to the next write cycle (tRHW)
   * - ``1818h``
     - TRAIN_MIN
     - RW
     - 16
     - bits 7:0 smallest window width in taps for a training to succeed

Ethernet transmit
~~~~~~~~~~~~~~~~~

The address registers keep their values through a reset of the eth_tx domain and are zero after configuration of the device.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``2000h``
     - LOCAL_MAC_HIGH
     - RW
     - 0 (configuration)
     - recorder MAC address bits 47:32 in bits 15:0
   * - ``2004h``
     - LOCAL_MAC_LOW
     - RW
     - 0 (configuration)
     - recorder MAC address bits 31:0
   * - ``2008h``
     - LOCAL_IP
     - RW
     - 0 (configuration)
     - recorder IPv4 address
   * - ``200Ch``
     - DEST_MAC_HIGH
     - RW
     - 0 (configuration)
     - ground station MAC address bits 47:32 in bits 15:0
   * - ``2010h``
     - DEST_MAC_LOW
     - RW
     - 0 (configuration)
     - ground station MAC address bits 31:0
   * - ``2014h``
     - DEST_IP
     - RW
     - 0 (configuration)
     - ground station IPv4 address
   * - ``2018h``
     - PORTS
     - RW
     - 0 (configuration)
     - bits 31:16 destination UDP port, bits 15:0 source and control UDP port
   * - ``201Ch``
     - PHY_CONTROL
     - RW
     - 0 (configuration)
     - bit 0 holds the PHY in reset (``phy_reset_n`` low)
   * - ``2020h``
     - MDIO_COMMAND
     - WO
     - (eth_tx)
     - bit 26 read, bits 25:21 PHY address, bits 20:16 register, bits 15:0 write data. A write starts a transfer and is ignored while one is busy.
   * - ``2024h``
     - MDIO_STATUS
     - RO
     - 0 (eth_tx)
     - bit 31 busy, bits 15:0 data of the last read
   * - ``2028h``
     - TX_DATAGRAMS
     - RO
     - 0 (eth_tx)
     - datagrams sent whole
   * - ``202Ch``
     - TX_ARP_REPLIES
     - RO
     - 0 (eth_tx)
     - ARP replies sent
   * - ``2030h``
     - TX_ABORTS
     - RO
     - 0 (eth_tx)
     - datagrams cut short by an underrun or by a malformed word sequence
   * - ``2034h``
     - TX_STATUS
     - RO
     - 0 (eth_tx)
     - bit 0 paused by a PAUSE frame

Ethernet receive
~~~~~~~~~~~~~~~~

Every register here is a read-only counter or flag and resets with the eth_rx domain. A write is acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Meaning
   * - ``3000h``
     - RX_FRAMES
     - frames with a good FCS and at least 64 bytes
   * - ``3004h``
     - RX_FCS_ERRORS
     - frames with a bad FCS, a receive error or fewer than 64 bytes
   * - ``3008h``
     - RX_CONTROL_DATAGRAMS
     - control datagrams passed to playback
   * - ``300Ch``
     - RX_ARP_REQUESTS
     - ARP requests for the recorder's address that were answered
   * - ``3010h``
     - RX_PAUSE_FRAMES
     - PAUSE frames obeyed
   * - ``3014h``
     - RX_DROPPED
     - good frames dropped, those that arrived while the queue for their action was full included
   * - ``3018h``
     - RX_STATUS
     - bit 0 addresses received from the eth_tx side

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning and side effects
   * - ``4000h``
     - RESET_HOLD
     - RW
     - 0 (mgmt)
     - one bit per domain held in reset: bit 0 word, bit 1 core, bit 2 flash, bit 3 eth_rx, bit 4 eth_tx. A set bit asserts the reset within two mgmt cycles, and a cleared bit releases it once the domain's clock is good.
   * - ``4004h``
     - CLOCK_STATUS
     - RO
     - 0 (mgmt)
     - bit 0 PLL A locked, bit 1 PLL B locked, bit 2 forwarded clock present, bit 3 RXC present, bits 15:8 forwarded-clock losses

When requests meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. Where it says that the order is free, a testbench must accept either order.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Operations of two owners on one die
     - The engine keeps one order per die. Programs go in page order, a read of a unit waits for the program of that unit, and an erase waits for every read of its block that was submitted before it. Apart from these rules the order between owners is free. Operations on different dies complete in any order.
   * - Submissions of two owners in one cycle
     - One is accepted and the other is taken by a later job, so the order of acceptance is the order between them.
   * - A submission to a busy tag
     - The submission is rejected and counted in REJECTED, and the busy operation goes on.
   * - A read of a unit whose program is in flight
     - The read waits until the program has completed, including the FLUSH that the engine issues before any read, and returns the programmed data. If the program failed, the read returns what the die holds, with the uncorrectable flag on each codeword that does not decode, and the unit enters the gap list.
   * - An owner's retire and an engine completion on one completion-bitmap word in one cycle
     - Both take effect. The retire clears its bit and the completion sets its own, and neither overwrites the other. A retire and a completion of the same tag never meet, because a tag is retired only after its completion has been accepted.
   * - An owner's retire in the cycle of a flash reset or during the engine's reset sweep
     - The retire takes effect, and the retired tag gets no ABORTED completion.
   * - A host access to a domain in reset
     - The access is dropped, status bit 2 is set in the status byte that follows, and a dropped write never executes later. In the first cycles after the reset ends, the access is either dropped with bit 2 set or executed exactly once, and which of the two happens is free.
   * - A status event and the start of a new operation on the same die
     - A poll issued before an operation started can never complete it. Its event is dropped as stale and counted in STALE_EVENTS (Tag engine, section Epochs and stale events). FAILC at the RDY of a cache program is charged to the previous program's tag.
   * - A recording open and the erase of the spare journal pair
     - The open is answered only when the ERASE has completed on dies 0 and 13, so the recording starts up to the maximum tBERS late and none of its units waits behind the ERASE. From the 64th core cycle of the wait the framer discards the stream words that arrive before the answer (Ingest, framer and striper, section Framer), and the entry's start time is the time of the request.
   * - A host stop or a power fail while a recording open waits for the spare journal erase
     - A CONTROL bit 0 write that clears the bit leaves the open waiting, and when the answer comes the framer closes the recording at once with no frame, so no unit is programmed and no entry is stored, and the next open gets the same recording number. A power fail withdraws the waiting open, and the index answers no open from the stop on, so the power-fail journal holds the recordings made before and nothing else (Recording index, section Recording).
   * - A recording close and a unit allocation that the striper still waits for
     - The index answers the close after the grant, because the unit's slot can already hold the recording's last frames. The granted unit is then the entry's last unit, and a unit granted after a power fail is reported ABORTED before the entry is stored (Recording index, section Recording).
   * - A command and a power fail
     - A COMMAND write while STATUS bit 3 is set, and a command written before the power fail that has not started, finish at once with COMMAND_RESULT bit 1 set and submit no flash operation. A command that runs when the power fail comes ends, done or failed, before the index answers the power-fail journal request, which the sequencer waits for before it drives WP_N unless its deadline passes (Power fail, section Sequence). A command that has finished its search, loop and erases still writes its journal page and ends with its usual result, also when the spare pair erase after that page is cut. A command cut before that fails and writes no journal page, and no ERASE that the power fail aborts or refuses marks a pair bad (Recording index, section Commands under a power fail).
   * - A register write during recording
     - CONTROL bit 0 falling closes the recording after padding the open unit. TIME_LOAD_LOW loads the time base at once, so the next frame's time stamp can jump. MONITOR_DIVIDER takes effect at the next frame, LINK_RATE in the next core cycle. COMMAND 4 writes the journal in lent slots, and COMMAND 1 to 3 are refused as the COMMAND register states. The flash bus timing registers and a channel's TRAINING registers act on the next wait or read they govern, so you should write them only while the flash is idle. The Ethernet addresses are used from the next datagram, and the receive side picks them up within a few cycles.
   * - A register write during playback
     - PLAYBACK_RECORDING, PLAYBACK_FIRST_FRAME and PLAYBACK_FRAME_COUNT are read only at a start, so a write takes effect at the next start. PLAYBACK_REQUEST is read for every datagram, so a write changes the request number of the datagrams that follow. A start while playback is busy is ignored, by register and by control datagram alike.
   * - A key load, zeroize or change of ENCRYPTION_MODE bit 0 and an open recording
     - The request is refused with cause 1 while a recording is open or the framer's open is outstanding, and in the cycle in which the framer raises its open. The recording goes on under the keys and mode it opened with.
   * - An open and a key load, zeroize or change of bit 0 in progress
     - The open waits until KEY_STATUS bit 1 clears and is then answered under the new key state and mode. It is encrypted if bit 0 is set and a key is valid, and refused with cause 7 if bit 0 is set and no key is valid.
   * - A key load, zeroize or change of bit 0 and frames of a closed recording still in the engine
     - The request is taken once the index has stored the close, and it waits with KEY_STATUS bit 1 set until the engine holds no word of a frame, so the last frames of the recording leave under the old keys and mode.
   * - A key load, zeroize or change of bit 0 and a playback
     - The request is refused with cause 2 while playback is busy, whether the recording played is encrypted or not. You stop the playback and wait for PLAYBACK_STATUS bit 0 to clear first.
   * - A playback start and a key load, zeroize or change of bit 0
     - A request in the cycle in which the start is taken, or later while playback is busy, is refused with cause 2. A request taken in an earlier cycle keeps KEY_STATUS bit 1 set, and for an encrypted recording the start's key check waits until bit 1 clears and then compares the stored check value with KEY_CHECK. A recording in clear starts at once.
   * - A playback start for an encrypted recording and the key state
     - With no valid key the start is refused with cause 7, and with a check value that differs from KEY_CHECK with cause 9. PLAYBACK_STATUS bit 4 is set, bit 0 stays clear and no READ is submitted. A start by control datagram is refused in the same way.
   * - A playback of a recording made in clear and loaded keys
     - The recording plays back as recorded, whatever the key state and ENCRYPTION_MODE, and its frames do not pass through the decryptor.
   * - A load with K1 equal to K2
     - The load is refused with cause 3, the stages are cleared and the keys loaded before stay loaded.
   * - A load command and an unwritten stage word
     - The load is refused with cause 4. A word counts as written from its write until the stages are next cleared, so a word written with zero counts.
   * - Two key commands, or a stage write or change of bit 0 and a request in progress
     - A KEY_COMMAND, stage write or change of bit 0 that arrives while KEY_STATUS bit 1 is set is refused with cause 5 and leaves the stages as they are. The load in progress goes on with the pair it copied when it was taken.
   * - A read of a stage register or of KEY_COMMAND
     - The read returns zero at any time, during a load included.
   * - ENCRYPTION_MODE bit 1 and a recording or playback in progress
     - Bit 1 is set at once whatever runs. A recording in clear that is open goes on in clear until it closes, and the next open with bit 0 clear is refused with cause 8. A write that sets bit 1 and also asks for a refused change of bit 0 sets bit 1 all the same.
   * - A power fail and a key load, zeroize or change of bit 0 in progress
     - The request is abandoned. Once the framer has closed the open recording, if there is one, and the engine holds no block, the keys, stages and check value clear and the round keys are cleared in 32 cycles, so KEY_STATUS bit 0 ends clear either way. Key writes after the input fell are refused with cause 6 until a core reset.
   * - A power fail and a playback of an encrypted recording
     - The decryptor stops in the first cycle of ``pf_stop``. The frame in decryption and the assembled frames not yet decrypted are dropped and counted in DECRYPTION_DROPPED, and no further frame of the recording is queued. Frames queued before the stop are sent. The keys clear only after the decryptor has stopped and the framer's last frame has left the engine.
   * - A power fail and an encrypted recording
     - The engine encrypts the frames that the framer still sends after the stop, and the striper drops them. The journal page closes the recording with its check value, which needs no key, within the timeline of Power fail, section Timeline.
   * - A core reset and a key load in progress
     - The load is lost. KEY_STATUS, KEY_CHECK, MEDIA_NUMBER, ENCRYPTION_MODE bit 0 and the expander's copy clear at once, and the stages and round keys are zero within 32 core cycles of the reset's start and stay zero while it is held (AES-256-XTS engine, section Resets). ENCRYPTION_MODE bit 1 keeps its value. KEY_STATUS bit 1 is clear at the release, and a load after it is refused with cause 4 until all sixteen stage words have been written again.
   * - A core reset and an encrypted recording
     - The recording loses its units after the last journal page, as in the first release. After the reset you load the index (COMMAND 3), which raises the generation and writes a journal page with it, and you load the keys again. Until a valid key is loaded and bit 0 set, every open is refused while ENCRYPTION_MODE bit 1 or KEY_STATUS bit 2 is set.
   * - A format or bulk erase and the generation
     - The command raises the generation that the index holds, or that the newest journal page names, by one and stores MEDIA_NUMBER in its page. A command that would start the generation at 0 keeps MEDIA_NUMBER only if it is new, and otherwise stores media number 0, on which every encrypted open is refused with cause 10 (AES-256-XTS engine, section Data unit numbers).
   * - A write of MEDIA_NUMBER and a format or bulk erase in progress
     - The command stores the value it took when it started. The write is kept for the next command and counts as written since the reset.
   * - A load, format or bulk erase and a lost journal copy
     - A command whose page reached one copy succeeds, sets INDEX_FLAGS bit 4 and leaves the index loaded with the new generation. A command whose page reached neither copy fails and leaves no generation held.
   * - A format or bulk erase and the media mark
     - The command clears KEY_STATUS bit 2 only while ENCRYPTION_MODE bits 0 and 1 are both clear. Otherwise the pages it writes keep the mark.
   * - An encrypted open and the generation or media number
     - While the index holds no generation (KEY_STATUS bit 3 clear), as after a failed load, or holds media number 0, as after a load of a first-release page, the open is refused with cause 10. You format or bulk erase the media under a media number first.
   * - An open with ENCRYPTION_MODE bit 0 clear and the media mark
     - While KEY_STATUS bit 2 is set, as after loading media that hold an encrypted recording, the open is refused with cause 8 even when bit 1 is clear.
   * - A tweak request of the decryptor and the blocks of a recording
     - The tweak takes the next free block slot of a forward round unit ahead of the next data block, within 28 cycles. The recording loses at most 7 cycles of the pair per played frame, which the engine's margin covers.
   * - The monitor and an encrypted recording
     - The monitor copies frames ahead of the engine, so monitor datagrams carry plaintext, as do playback datagrams.
   * - An erase of a block pair that holds unread data
     - Reads of the pair submitted before the erase complete first and return the old data. Reads submitted after it return erased codewords, which playback sends as FFh frames with the erased flag. For this reason COMMAND 2 is refused while CONTROL bit 2 is set, so you clear bit 2 before a bulk erase. A playback still draining its reads when bit 2 falls is not harmed, because its reads were submitted before the erase. While a format, bulk erase or load runs, every recording lookup answers not found, so a playback started during it ends at once with PLAYBACK_STATUS bit 1 set.
   * - Two channels reading the slot pool, or a channel reading while the core writes
     - Each channel reads only in its own turn, one flash cycle in eight, so channel reads never meet. A channel reads only codewords that the fill count shows as written, and a codeword's buffer is reused only after a channel has read its last word or the slot has been released.
   * - The index and the striper both needing the slot pool's write port
     - The index builds a journal page in two slots that the striper lends it, one for each copy, which take up to 128 of the 448 codeword buffers. The striper grants a free slot between two of its own units, never the one it is filling, and its own words have priority on the write port. The index writes in the cycles that the striper leaves idle, more than half of them at the full stream rate, and both wait while the pool's ``wr_ready`` is low. A slot is lent only within the late budget (Recorder specification, section Read admission, rule 5) and returns to the pool when the engine frees it after its page transfer. Fill counts that the index and the striper set in the same cycle both take effect.
   * - A playback read and a program due on one die
     - The program wins within READ_SLACK of its acceptance, by the rules of Recorder specification, sections Read admission and Read preemption, and the rest of the read follows in a later window of the die. Playback accepts the codewords of a frame in any order.
   * - READs due on more dies than READ_LIMIT
     - The READs beyond the limit wait at the head of their dies' queues, and programs on those dies go on. Which deferred die reads next is free.
   * - A write to INTERRUPT_STATUS and an interrupt event on the same bit in one cycle
     - The event wins and the bit stays set.
   * - Two host accesses in flight
     - The second is dropped. The host port carries one access at a time.
