AES-256-XTS engine
==================

The second release encrypts the recording with AES-256 in XTS mode, as IEEE Std 1619 defines it. ``xts_engine`` runs in the core domain between ``framer`` and ``striper``, so the slot pool, the channels and the flash only ever hold ciphertext. It contains two forward round units, the key expander, the round keys and the registers of the block ``0600h`` to ``06FFh``. ``xts_decryptor`` sits in ``playback`` with one inverse round unit and decrypts each played frame before it is queued, so the datagrams and the ground station see the same plaintext frames as in the first release.

Each frame's 2,016-byte payload is one XTS data unit of 126 AES blocks, so no ciphertext stealing is needed. The 32-byte frame header stays in clear, because the index, playback and the ground station find frames by it. Pins, banks, flash channels, clocks and rates are those of the first release.

Recording with encryption
-------------------------

You prepare an encrypted recording in this order:

1. Write 1 to ENCRYPTION_MODE bit 1 if the flight must record only with encryption. The bit stays set until the board is reset.
2. Write the eight words of K1 to K1_STAGE and the eight words of K2 to K2_STAGE, in any order.
3. Write 1 to KEY_COMMAND. When KEY_STATUS bit 1 has cleared, bit 0 shows that the keys are loaded, and KEY_CHECK holds their check value (section Data unit and tweak). Compare it with the value your own key tools computed for the pair.
4. Write 1 to ENCRYPTION_MODE bit 0 and wait until KEY_STATUS bit 1 has cleared.
5. Load the index (COMMAND 3). On new media you write the media set's number to MEDIA_NUMBER and format the media (COMMAND 1) instead (section Data unit numbers).
6. Set CONTROL bit 0.

Every recording that opens while ENCRYPTION_MODE bit 0 is set is encrypted. The engine passes each frame's header through with flag bit 3 set and the media generation in bytes 19 and 20, and encrypts the 126 payload blocks. The index marks the recording's entry as encrypted and keeps the key check value in it. A recording that opens with bit 0 clear is recorded in clear as in the first release, and the engine then passes its frames through unchanged. A change of bit 0 is taken only while no recording is open or outstanding, and it waits until the engine holds no word of a frame, so every frame of a recording is treated as the mode was at its open.

The keys and the mode can change only while no recording is open or outstanding and playback is not busy. When the flight is over, you clear CONTROL bits 0 and 2, wait until PLAYBACK_STATUS bit 0 is clear and write 2 to KEY_COMMAND to zeroize the keys. To clear the keys during a recording, you hold the core in reset with RESET_HOLD bit 1, which zeroes them within 32 core cycles (section Resets). As after any core reset, the open recording then loses its units after the last journal page.

Encryption protects the media. The monitor copies frames ahead of the engine and playback sends decrypted frames, so the Ethernet port carries plaintext as in the first release.

Data unit and tweak
-------------------

K1 is the data key and K2 the tweak key, 32 bytes each. The 512-bit XTS key of IEEE Std 1619 is K1 followed by K2. The data unit is frame bytes 32 to 2,047, and block ``j`` (0 to 125) is payload bytes ``16j`` to ``16j + 15``, which are frame words ``8 + 4j`` to ``11 + 4j``. Byte 0 of a block is bits 31:24 of its first word, as in all frame words. Fill frames and the zero bytes past a short payload are encrypted like any payload.

The data unit number of a frame is the 128-bit integer

``(media number << 64) | (generation << 48) | (recording number << 32) | sequence number``

with the 32-bit media number and the 16-bit media generation that the index holds (section Data unit numbers), the recording number of header bytes 4 and 5 and the 32-bit sequence number of header bytes 6 to 9. The frame header carries the generation but not the media number, which the engine takes from the index for recording and playback alike. The number is encoded as 16 bytes, least significant byte first. Frame 5 of recording 6 under generation 2 on media number ``1234_5678h`` has the number ``1234_5678_0002_0006_0000_0005h`` and the bytes ``05 00 00 00 06 00 02 00 78 56 34 12`` followed by four zero bytes.

The tweak of a frame is T = AES-256-Encrypt(K2, number). Block ``j`` uses T multiplied by α to the power ``j`` in GF(2^128). The engine gets each value from the one before it by shifting the 16 bytes left by one bit as a little-endian integer (bit 7 of byte ``k`` moves to bit 0 of byte ``k + 1``) and, when bit 7 of byte 15 was set, XORing 87h into byte 0. A block P becomes AES-256-Encrypt(K1, P ⊕ T·α^j) ⊕ T·α^j, and decryption applies AES-256-Decrypt with K1 between the same two XORs.

The key check value is the XTS encryption under (K1, K2) of one zero block as block 0 of the reserved data unit number 2^128 − 1 (16 bytes of FFh). That is C = AES-256-Encrypt(K1, T) ⊕ T with T = AES-256-Encrypt(K2, 16 × FFh), and the check value is bytes 0 to 3 of C read as a 32-bit value with byte 0 in bits 7:0. A frame's number is below 2^96, so the reserved number never encrypts data. The value depends on both keys, so a pair that differs from the recording's in K2 alone fails the playback check as well.

Data unit numbers
-----------------

A data unit number must never be used twice under one key pair, because two frames encrypted with one tweak show which of their blocks are equal. The media number keeps media sets apart, the generation keeps apart the loads, formats and bulk erases of one set, and the recording and sequence numbers keep apart the frames in between.

You must never use one key pair with one media number on two media sets. A set can keep its number at a format or bulk erase that raises its generation, and because both commands store the register, you write the number to MEDIA_NUMBER before each of them. It counts as a new set, which needs a new number, whenever its generation starts again at 0 and whenever an image of the first release has formatted it. The recorder refuses what it can tell from the journal (below), but it cannot know the numbers of other media sets, so this choice is yours and your key tools'.

A format or bulk erase stores the value of MEDIA_NUMBER in its journal page, which is 0 unless you wrote the register since the last core reset, and the index then holds that number. A load takes the number from the page it loads and never changes it. An encrypted open is refused with cause 10 while the index holds no generation or holds media number 0 (Interface, section AES keys). The media number and the generation are written whatever the key state, so a host that records only in clear also writes MEDIA_NUMBER before it formats new media.

The generation is kept in the journal page. The index holds a generation after a load, format or bulk erase that succeeded since its reset (KEY_STATUS bit 3, MEDIA_GENERATION), and these commands change it as follows:

- A format or bulk erase raises the generation by one. If the index holds none, as after a core reset or a failed load, the command first searches the journal as a load does and raises the generation of the newest page. A bulk erase with no index loaded also reads that page whole and takes its bad-block table and grown defects, and it fails with no erase where no page can be read whole (Recording index, section Commands).
- Where neither copy holds a valid page, as on new media, or where the generation would pass FFFFh, a format or bulk erase starts the generation again at 0. It keeps the value of MEDIA_NUMBER only if the register was written since the last core reset with a value that differs from the media number of every journal page header that the index has read or written since that reset, the command's own search included. Otherwise it stores media number 0, on which every encrypted open is refused with cause 10, so a host that records in clear formats new media as in the first release, and media that are to be encrypted need a format with a new media number. The index keeps these numbers in a list of 512 distinct values, and once a further value has been seen since the reset, every restart stores media number 0.
- A load (COMMAND 3) raises the generation of the page it loads by one and writes a journal page with the new generation before it finishes. A load that would raise the generation past FFFFh fails with cause 10, because a load cannot change the media number, and you then format the media under a new number.

No open is answered while a format, bulk erase or load runs (COMMAND 1 to 3, Recording index, section Recording), so every frame encrypted after a load carries a generation that is already on flash. A later load, after a core reset or a missed power-fail journal, raises it again, and no data unit number of the recordings made since the earlier load can repeat, whatever recording numbers they had. The recording numbers stay consecutive as in the first release. Advancing the recording number at a load instead would not be enough, because two recordings can open while one close journal waits for its results (Recording index, section Journal), and a core reset after them would give the second number again.

An encrypted open needs no journal page of its own, so an open after a clock loss is answered as in the first release. A recording number cannot repeat within one generation, even where it wraps past FFFFh, because every open takes one of the table's 64 entries and only a format or bulk erase clears the table, and both raise the generation or restart it under a new media number.

A load reads codeword 0 of every page of the journal pairs on both dies, and codeword 32 of a page whose codeword 0 reads erased, up to each pair's first page that reads erased in both, and takes the page with the highest sequence number found on either die. It reads that page whole from a die whose copy has no uncorrectable codeword, and it fails if both copies have one. Every programmed page that comes after the newest valid page in the order in which the journal writes its pages counts as newer, because it can hold a raised generation, an old page on a die whose erase of the pair failed (Recording index, section Journal) included. The load raises the generation by one more for each such page. It writes its own page at the first page position after every programmed page of either die. This search replaces the die-0-first search of Recording index, section Commands, for the second release.

A load, format or bulk erase whose page reaches one copy only succeeds, sets INDEX_FLAGS bit 4 as a failed copy does in the first release, and leaves the index loaded with the new generation. A command that fails for a failed journal pair erase (INDEX_FLAGS bit 9) also holds the new generation when its page reached a copy. One whose page reaches neither copy fails and leaves no generation held. The pages written after it still carry the generation that it took, with the media number and the mark, so no page lists an encrypted recording without them, while every encrypted open stays refused with cause 10 until a later load, format or bulk erase stores a generation. A load that fails before its write writes no page.

A format erases pairs 0 and 1 on dies 0 and 13 before it writes page 0, as in the first release (Recording index, section Commands). A power fail or a core reset between the erases and the page, or a page that reaches neither copy, leaves the media with no journal, and the next format then starts the generation again at 0. That restart keeps a media number only if it is new by the rules above, so the format keeps the order of the first release.

The second release writes a journal page only while its index is loaded, and so only while it holds a generation or has taken one that no page stored. Every such page has the magic ``52h 53h 4Ah 32h`` (RSJ2 in ASCII) in place of the magic RSJN (``52h 53h 4Ah 4Eh``) and header of Data formats, section Index journal page, that the first release writes. The first release's load does not accept RSJ2. An image of the first release, such as the golden image after a fallback (Configuration flash and boot, section Layout), therefore finds no valid page on such media, refuses every recording, writes no journal and can take the media only with a format. The second release loads pages of both magics. A first-release page gives generation 0, media number 0 and no mark, so its load gives generation 1, and an encrypted recording on such media needs a format or bulk erase that stores a media number first.

The index marks the media as encrypted (journal header byte 20, KEY_STATUS bit 2) once an encrypted recording has opened or ENCRYPTION_MODE bit 1 has been set, and it takes the mark from the page it loads. A format or bulk erase clears the mark only while ENCRYPTION_MODE bits 0 and 1 are both clear. While the mark is set, an open in clear is refused with cause 8, so media that hold encrypted recordings take no recording in clear after a board reset has cleared bit 1 or the keys have been lost.

Formats
-------

The second release fills these fields, which are zero in the first release, and changes the journal magic:

.. list-table::
   :header-rows: 1

   * - Where
     - Bytes
     - Content
   * - frame header
     - 18, bit 3
     - set in an encrypted frame
   * - frame header
     - 19 and 20
     - generation of an encrypted frame, big-endian like the other header fields
   * - recording table entry
     - flags, bit 3
     - set for a recording made with encryption on
   * - recording table entry
     - 28 to 31
     - key check value of an encrypted recording, big-endian
   * - journal page header
     - 0 to 3
     - magic ``52h 53h 4Ah 32h`` in every page that the second release writes
   * - journal page header
     - 18 and 19
     - media generation, big-endian
   * - journal page header
     - 20, bit 0
     - media marked encrypted
   * - journal page header
     - 21 to 24
     - media number, big-endian

Journal header bytes 25 to 31 stay reserved and zero. The field layouts around these bytes are in Data formats, sections Frame and Index journal page.

Rate and buffering
------------------

The engine must encrypt the frame stream of Throughput and buffering, section Stream rates, with room to spare after a stall.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Arithmetic
     - Value
   * - Frames from the framer
     - 149.85 MB/s / 2,016 bytes
     - 74,330 frames/s, 152.2 MB/s of frames, 1.69 bytes per core cycle
   * - Core cycles between frames
     - 90 MHz / 74,330
     - 1,211 (13.45 µs)
   * - Encryptions per frame
     - 126 blocks and one tweak
     - 127
   * - One round unit
     - 14 rounds at one round per cycle
     - 14 cycles per block
   * - Two round units
     - 127 / 2, rounded up, × 14 cycles
     - 896 cycles (9.96 µs), 205.7 MB/s of frames, 35 % above the stream
   * - Frames back to back
     - 896 + 28 cycles, while three slots wait for the frame's tweak
     - about 924 cycles (10.27 µs), 199.5 MB/s, 31 % above the stream
   * - Engine busy at the full stream rate
     - 924 / 1,211
     - 76 %
   * - Playback tweaks at 40 MB/s
     - 19,531 frames/s × 7 cycles
     - 0.15 % of the pair

The engine does not start a frame's tweak before the previous frame's last block has been issued, which costs the 28 cycles of the second last row and keeps the order of the output simple.

The first release's buffers hold the stream as follows:

- The framer fills one half of its two-frame buffer while the other half goes out. Sending a frame takes at most 924 cycles and filling one takes 1,211, so the framer does not wait for the engine at the stream rate, and the ingest FIFO stays nearly empty.
- A stall beyond the engine stops it in mid-frame. If the engine has sent τ cycles of a frame (τ ≤ 924), the filling half holds τ cycles of the next frame. After the stall the engine needs at most 924 − τ cycles to finish its frame, while the filling half has room for 1,211 − τ cycles, so the framer adds 1,211 − 924 = 287 cycles to a stall whatever τ is. The ingest FIFO adds 2,448 cycles (27.2 µs), and the stream can stall for 2,735 cycles (30.4 µs) without losing a word.
- An allocation is no such stall. While the index allocates a unit, the striper writes the unit's words into the claimed slot and holds back only its last word (Ingest, framer and striper, section Striper). The unit's first 8,191 words take at least 15 frame times (202 µs) at the stream rate, so an allocation can wait 202 + 30.4 = 232 µs from the first word of its unit before a word is lost. In a continuous stream that word follows the last word of the unit before. The longest wait of normal operation is one unit map, about 3,600 cycles (40 µs, Recording index, section Unit map), and a map followed by a pair walk of 360 cycles takes about 44 µs, so at least 188 µs of the margin is left.
- A waiting unit keeps its words in the pool instead of the framer, and its transfer starts at the grant. A wait of 44 µs leaves 44 µs × 35 MB/s = 1.5 KiB, or three buffers, more in the unit at the end of its fill than the bound of Throughput and buffering, section Buffer pool, counts, which its margin of 78 buffers covers.
- After a stall the backlog drains at 199.5 − 152.2 = 47.3 MB/s, against 360 − 152.2 = 207.8 MB/s when the framer fed the striper directly.
- The engine holds no codeword buffer and sends frames at no more than 199.5 MB/s, below the framer's 360 MB/s, so a unit fills no faster than before. The bound of 114 buffers and the margin of 78 in Throughput and buffering, section Buffer pool, hold unchanged.
- The drain after a clock loss reads 5 words in 12 core cycles (150 MB/s of stream), below the engine's 2,016 bytes in 924 cycles (196 MB/s), so the framer still takes every word (Ingest, framer and striper, section Clock loss).

The engine takes the frame stream through an input FIFO of 32 words and gives it to the striper through an output FIFO of 32 words, both in LUT RAM. A block enters a round unit only when the output FIFO has room for it and for the blocks in flight, so a stall at the striper never stops a block inside a round. The engine therefore holds at most 80 words of a frame. In clear mode the words pass through both FIFOs at one word per cycle.

Round units
-----------

A round unit keeps its S-box in block RAM. Each DP16KD is read as 2,048 × 9 on both ports, with the table in its lowest 256 words, so it gives two lookups per cycle and eight EBR serve the sixteen lookups of a round. The tables are loaded with the bitstream and never written. ShiftRows is wiring ahead of the table addresses, and MixColumns and the round key XOR are logic between the table outputs and the next addresses.

The table's address and output registers split a round into two stages. Each unit carries two blocks at once, one in each stage, so a block takes 28 cycles for its 14 rounds and the unit completes one block every 14 cycles. The first round takes P ⊕ T·α^j ⊕ K0 as its addresses, the last round leaves out MixColumns, and its output is XORed with K14 and T·α^j. The two units give four block slots. Blocks are issued to them in turn and leave in the same order, because every block takes the same 28 cycles.

At each frame the engine takes the recording number and sequence number from header words 1 and 2, adds the generation and media number that the index holds, and issues the tweak under K2 to the next free slot. Each block's T·α^j travels beside it through the unit, and the next value is formed as the block is issued. A tweak request from the decryptor takes the next free slot in the same way and has priority over the next data block.

The inverse unit in ``xts_decryptor`` has the same two stages and two blocks with the straight inverse cipher: InvShiftRows, InvSubBytes from an inverse table in eight more EBR, the round key XOR and InvMixColumns, with K1's round keys in reverse order from K14 to K0. Its logic stage holds InvMixColumns, the longest path of the engine. If its out-of-context run misses 120 MHz, a third stage with three blocks interleaved keeps 14 cycles per block.

.. list-table:: Resources, estimated
   :header-rows: 1

   * - Part
     - EBR
     - LUTs
   * - two forward round units, S-box tables
     - 16
     -
   * - two forward round units, round keys (section Round keys)
     - 8
     -
   * - inverse round unit
     - 8
     -
   * - engine in all
     - 32
     - about 4,000 to 5,000, against the specification's 10,000

With the 165 EBR of the release candidate e1d0c1f the design comes to 197 of 208 (95 %), and its 63,031 logic cells to about 68,000 of 83,640 (81 %) (Recorder specification, section Device budget). The 52 S-boxes (32 forward, 16 inverse and the expander's four) would take about 130 LUT4 each in logic, about 6,800 in all, and bring the engine to about 11,500 LUTs and the design to about 89 % of the logic cells, well above the 75 % at which the core clock met on two seeds of four. That is why the tables are in block RAM.

The first release already takes 56,554 LUT equivalents against its 44,500. With the engine at 4,000 to 5,000, the second release comes to 60,554 to 61,554 against the specification's 54,500, which is 6,054 to 7,054 over. The design is neither padded nor cut to meet that figure. These figures are estimates from this arithmetic, and no run has made them.

Round keys
----------

The engine takes each register write into its own registers and judges it in the next cycle, against the recording and playback state of the write's cycle, so the register bus decode and the cross-domain start of a playback datagram stay off the 512 enables of the key copy. KEY_STATUS bit 1 and ``key_busy`` are set in the judging cycle for a key command or mode write, so no open and no playback key check is taken in between, and the register that held the written word is cleared in the cycle after. A load that is taken copies the sixteen stage words, with their written marks, into the key expander's own register in the next cycle and clears the stages at the same edge. Causes 3 and 4 are checked on that copy, so a later write or command cannot change the pair being loaded. The expander computes the 15 round keys of K1 and then of K2 with the AES-256 key schedule, one word at a time, and clears its copy when it has finished. It takes its SubWord lookups from four ports of the first forward unit's tables, which is possible because a load starts only when the engine holds no word of a frame and playback is not busy.

The expander writes each round key to one copy in each forward unit and one copy in the decryptor:

.. list-table:: Round-key copies
   :header-rows: 1

   * - Copy
     - Entries
     - Memory
   * - each forward unit
     - K1 at 0 to 14, K2 at 16 to 30
     - four DP16KD, each 512 × 36 with one write and one read port
   * - ``xts_decryptor``
     - K1 at 0 to 14 of 16
     - LUT RAM 128 bits wide, 32 TRELLIS_DPR16X4

A forward unit reads its copy one cycle ahead, at the round that the block entering the table address register will have, and holds the key in a register for one more cycle before the XOR. The block RAM's slow output therefore never reaches the round logic, and the unit still uses one key per cycle. The read is held in any cycle with a write, because writes come only during a load or a clear, when no block needs a key. The forward copies were LUT RAM before, 128 TRELLIS_DPR16X4 that pack into about six logic cells each. The decryptor's copy stays in LUT RAM, because block RAM for it would take four more EBR.

Neither block RAM nor LUT RAM has a reset, so a zeroize and a power fail write zeros over all 32 entries of every copy in 32 cycles with KEY_STATUS bit 1 set, and a core reset clears them as section Resets gives. KEY_STATUS bit 0 falls at the start of every clear, and no round unit reads a copy until a load has written it.

Playback
--------

A playback request for a recording made in clear runs as in the first release, whatever keys are loaded, and its frames do not pass through the decryptor. Playback counts as busy from the cycle in which a start is taken, by register or by control datagram, until the start is refused or its request ends, so no key command or mode change can meet the start's key check. For an encrypted recording (entry flag bit 3) the start is refused with cause 7 when no key is valid and with cause 9 when the entry's check value differs from KEY_CHECK. A refused start sets PLAYBACK_STATUS bit 4, leaves bit 0 clear and submits no READ. The check waits while KEY_STATUS bit 1 is set.

Once the four codewords of a frame of an encrypted recording are in their slot's assembly buffer, the slot waits for the decryptor, which takes frames in the order in which they completed. It checks that the decoder did not report codeword 0 as uncorrectable, and that the header holds the sync word and flag bit 3, the requested recording number and the sequence number ``16 × (unit − first unit) + frame index``. A frame that fails the check, such as an erased page or a header past correction, is dropped and counted in DECRYPTION_DROPPED, so neither of its datagrams is sent. For any other frame the decryptor asks the recording engine for the tweak of the number in the header, generation from bytes 19 and 20 included, and the engine adds the media number that the index holds. It reads the 504 payload words from the assembly buffer, decrypts the 126 blocks, writes them back, clears flag bit 3 and bytes 19 and 20 and queues the frame. The slot holds no codeword of its next frame until both datagrams have been read out, so the buffer is free for this. The datagram flags of byte 10 are kept, so an uncorrectable codeword 1, 2 or 3 is still flagged (Data formats, section Decisions). The decryptor makes no check of the generation, so a miscorrection of codeword 0 that changes byte 19 or 20 sends a frame of noise with no flag.

The decryptor needs 126 × 14 = 1,764 cycles for the blocks, 28 for the tweak and at most 28 to wait for a free forward slot, at most 1,820 cycles (20.2 µs) per frame or 101.3 MB/s of frames. That is above the 74 MB/s that the decoders deliver (Throughput and buffering, section Playback rate), so playback keeps the rates of the first release. A frame waits for at most fifteen others before its own decryption, 16 × 20.2 µs = 324 µs in all, which the rate limiter's credit of 1.6 ms covers (Ethernet playback, section Link budget). Frames still leave in the order in which they complete, and the lead bound of Ethernet playback, section Frame order, is unchanged.

The keys stay valid for the whole request unless the power fails (section Power fail), because key commands are refused while playback is busy. A frame is queued only after its decryption has finished under a valid key, so neither ciphertext nor a frame decrypted under cleared keys leaves as plaintext.

Registers
---------

``xts_engine`` answers the block ``0600h`` to ``06FFh`` on the core register bus as unit 6, which the first release left unanswered. Its registers, the refusal causes with what each refusal reports, and the registers of other blocks that the second release changes are given in Interface, section AES keys. The outcome wherever a key request meets another request is in Interface, section When requests meet.

Resets
------

Every part of the engine is in the core domain, except ENCRYPTION_MODE bit 1 in the mgmt domain. The engine's frame ports hold their ready and valid low during ``rst_core``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - Engine and keys
     - Recording in progress
   * - core
     - The engine and the decryptor reset and drop the frames in them. KEY_STATUS, KEY_CHECK, MEDIA_NUMBER, ENCRYPTION_MODE bit 0 and the expander's copy clear at once, and the stages and round keys during the reset, as given below. Bit 1 keeps its value.
     - Its units after the last journal page are lost, as Recorder specification, section Resets, gives. You load the index, which raises the generation and writes a journal page with it, load the keys again and set bit 0. Until then an open is refused while bit 1 is set or the loaded media are marked.
   * - mgmt
     - Every other domain resets too, so the keys clear as at a core reset, and bit 1 clears.
     - As at a core reset. The media mark still refuses an open in clear after the next load.
   * - flash
     - Not affected, the keys stay loaded.
     - It goes on. Units that the reset aborts enter the gap list, and frames that aborted reads do not deliver count in LOST_FRAMES, not in DECRYPTION_DROPPED.
   * - word
     - Not affected.
     - It closes by clock loss with every received word encrypted (section Clock loss). The next recording opens under the same keys once the lanes are aligned, as in the first release.
   * - eth_rx
     - Not affected.
     - Not affected. Control datagrams are not seen during the reset.
   * - eth_tx
     - Not affected.
     - Not affected. The decrypted frames in the datagram FIFO are lost, and playback goes on with the next whole datagram.

The round-key copies are block RAM and LUT RAM, which have no reset. While ``rst_core`` is high, the engine writes zero to one entry of every copy in each cycle, at the address of a 5-bit counter that runs freely and that the core reset does not reset (its initial value is 0 from the bitstream). All 32 entries of every copy are therefore zero within 32 core cycles of the reset's start, and they stay zero for as long as the reset is held. The stages and the expander's copy are registers, which are zero from the second cycle of the reset. The clear needs the core clock, so while that clock is stopped, as while PLL A is unlocked, the keys stay in the RAMs until it runs again.

A core reset lasts longer than the clear. A release by RESET_HOLD needs a second host write, which takes at least 14 SCK periods (1.4 µs, 126 core cycles), and a release after a board reset or a loss of PLL A waits until PLL A has been locked for 256 mgmt cycles (5.1 µs), with the core clock running (Host port and register bus, section Clocks and resets). KEY_STATUS bit 1 is therefore clear at the release, and no clear runs after it. A key write in the first cycles after the release is dropped with status bit 2 or executed once (Host port and register bus, section Dropped accesses). A load executed then is refused with cause 4 at once, because the reset has cleared the stages.

Power fail
----------

At a power fail the engine acts in this order:

1. In the first cycle of ``pf_stop`` the decryptor stops. The frame it is decrypting and the assembled frames of an encrypted recording not yet decrypted are dropped and counted in DECRYPTION_DROPPED, and no further encrypted frame is queued. Frames already queued are sent, and frames of a recording in clear go on as before.
2. The recording engine goes on encrypting the frames that the framer still sends, which the striper drops after the stop (Recording index, section Closing on power fail). The zeros that the striper writes into the rest of its open unit hold no data.
3. Once the framer has closed the open recording, if there is one, and the engine holds no block, the engine clears the keys, the stages, the expander's copy and KEY_CHECK, and clears the round keys in 32 cycles. KEY_STATUS bit 0 falls. A load, zeroize or change of ENCRYPTION_MODE bit 0 that was waiting is abandoned.
4. Key writes are refused with cause 6 until a core reset. A stage write whose access falls in the cycle of the stop's rise is refused with cause 6 like the rest, but its word still lands in its stage, because the stage enables take the stop from the engine's own register of it; no load can follow the stop, and step 3 clears that word with the other stages.

The decryptor has to stop first, because codewords of a played frame can stay in a channel's read buffer and the decoders for about 41 µs after the stop (three codewords of 13.8 µs, Throughput and buffering, section BCH decoders). That is longer than the engine takes to drain, and a decryptor still running when the keys cleared would send such a frame under a good header. The engine holds at most 80 words at the framer's close and passes them within 3 µs, because the striper takes all words after the stop. The keys are therefore clear within about 0.51 ms of the input falling, the close taking at most 0.5 ms (Power fail, section Sequence). The journal holds the check value stored at the open and needs no key, so the timeline of Power fail, section Timeline, stays at 8.70 ms.

Clock loss
----------

When the forwarded clock is lost, the core drains the block hold and the ingest FIFO, and the framer pads the open unit with fill frames and closes the recording, as Ingest, framer and striper, section Clock loss, describes. The engine encrypts these frames like any other, so the encrypted recording that closes holds every word received before the stop. The next recording opens under the same keys with the next recording number once the lanes are aligned, and its frames differ from the previous recording's in their data unit numbers by that number.

Key secrecy
-----------

The engine keeps the keys secret with these rules:

- K1_STAGE and K2_STAGE are write-only and read as zero, and KEY_COMMAND is write-only.
- No path leads from a key, a stage word or a round key to a readable register, the journal, the flash or the Ethernet port. KEY_CHECK is the only value derived from the keys that you can read.
- The stages are cleared by every load command except one refused with cause 5, by a zeroize, a power fail and a core reset. The expander's copy is cleared at the end of every load, by a power fail and by a core reset, and the round keys by a zeroize, a power fail and a core reset.
- The journal page and the recording table hold the check value, the generation, the media number and the media mark, never a key.
- The K1 and K2 comparison reports only the refusal.

You keep the keys outside the recorder and load them for each flight. Playing back a recording needs the key pair it was made with, and the pair may be used again on other media only under the rule of section Data unit numbers.

Ports
-----

``xts_engine`` takes the frame stream from ``frame_slice`` and gives it through ``cipher_slice`` to ``striper`` with the same signals as the framer (Unit interfaces, section Framer). The monitor copies the words that the engine takes, so it still sees the plaintext. Its other ports are these:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``required``
     - in
     - 1
     - ENCRYPTION_MODE bit 1 from the host port through a ``sync_bit``
   * - ``encrypt_on``, ``key_valid``, ``key_busy``, ``check_value``
     - out
     - 1, 1, 1, 32
     - key state for the index's open decisions, the start checks of playback and the recording's entry, with ``key_busy`` as KEY_STATUS bit 1
   * - ``media_register``, ``media_register_written``
     - out
     - 32, 1
     - MEDIA_NUMBER, and a one-cycle pulse for each write of it, for the index's format and bulk erase
   * - ``generation``, ``generation_held``, ``media_number``, ``media_marked``
     - in
     - 16, 1, 32, 1
     - from the index
   * - ``recording_busy``, ``playback_busy``
     - in
     - 1
     - an open is outstanding or a recording open, and playback is busy from the cycle in which a start is taken
   * - ``refusal_valid``, ``refusal_cause``
     - in
     - 1, 4
     - refusals of the index and of playback, for KEY_STATUS
   * - ``tweak_valid``, ``tweak_ready``, ``tweak_number``
     - in, out, in
     - 1, 1, 64
     - tweak request of the decryptor, the number's bits 63:0, to which the engine adds ``media_number`` in bits 95:64
   * - ``tweak_done``, ``tweak_value``
     - out
     - 1, 128
     - the tweak, with a one-cycle ``tweak_done``
   * - ``round_key_write``, ``round_key_address``, ``round_key_data``
     - out
     - 1, 4, 128
     - writes of the decryptor's copy of K1's round keys
   * - ``frames_decrypted``, ``frames_dropped``
     - in
     - 32, 32
     - the decryptor's counters, read as DECRYPTED_FRAMES and DECRYPTION_DROPPED
   * - ``pf_stop``, ``framer_closed``
     - in
     - 1
     - power fail and the framer's close, for the clear
   * - ``reg_*``
     - in, out
     -
     - core register bus, block ``06h``

Verification
------------

The engine, the decryptor and the index's part are built. ``tests/unit/crypt`` runs the unit suite below, ``tests/unit/index`` runs the index cases of ``tb_index_crypt``, and the CI set runs the scenarios ``encrypted``, ``encrypted_leak``, ``encrypted_reset``, ``encrypted_refused`` and ``encrypted_load`` and records ``rate_short`` encrypted. ``make rate`` records every full-rate run encrypted (run record Full-rate runs with encryption), with ``rate_maximum`` as a listed miss (Design review, DR-46 and DR-61).

The release checks include the engine, as the run record Verification of the second release gives for the RTL of 464adfa. Line coverage counts ``rtl/crypt`` with the other units, and that run gave 98.8 % of its 768 lines and 97.9 % of the whole RTL. The netlist test runs ``encrypted_load`` beside ``configure`` and ``record_playback`` and first checks that 16 DP16KD of the netlist hold the forward table and 8 the inverse one. The four-state run ``icarus_reset`` samples the controls and status words of ``xts_engine`` and ``xts_decryptor``. The planted fault M6 of ``tests/mutation/table.tsv`` lies in ``rtl/crypt/xts_core.v`` and is checked by the ``crypt`` suite. A check below that names none of these suites or scenarios is planned, not yet run. Each must be seen to fail once on a copy with a planted fault, for example α without the 87h, a header left unpatched, the round-key clear left out or a decryptor that goes on after ``pf_stop``.

.. list-table:: Unit suite of the engine
   :header-rows: 1

   * - Case
     - What is checked
   * - known answers
     - the forward and inverse units and the expander against the AES-256 example of FIPS 197, and the tweak and block path against the XTS-AES-256 vectors of IEEE Std 1619, typed into a file in ``tests/cases``
   * - frames against the model
     - 2,000 frames with random keys, media numbers, generations, recording and sequence numbers, fill frames and short payloads, word for word against the reference model, with α carries out of byte 15
   * - rate
     - frames back to back with random stalls at the output, at most 924 cycles a frame without stalls, and no word lost or out of order
   * - clear mode
     - frames passed unchanged at one word per cycle
   * - key load
     - the check value against the model, refusals for K1 equal to K2, an unwritten word and busy, each with its cause and the old keys kept, every stage address read as zero before and after, and the end within 512 cycles of the end of its wait
   * - repeated load
     - a load taken with the output stalled and a second KEY_COMMAND 1 issued 20, 200 and 2,000 cycles later, and once inside the expansion. KEY_CHECK must equal the model's value for the staged pair, and bits 11:8 must read 5.
   * - refusals
     - every key write against an open, an outstanding open, a playback, a load in progress and a power fail, a load in the cycle of an open, and a change of bit 0 in the cycle of an open, refused with cause 1
   * - mode change after a close
     - a write of bit 0 in every cycle from the stored close to 200 cycles after it, in both directions. Every block of the last frame must match the model for its own recording's mode, and KEY_STATUS bit 1 must be set while the change waits.
   * - playback start
     - a KEY_COMMAND 1 with another pair staged, a KEY_COMMAND 2 and a change of bit 0, each swept over every cycle from 5 before to 20 after a start, by register and by control datagram. Each trial must refuse the command with cause 2 or give the start's check the new key state, and every datagram must equal the model's plaintext.
   * - resets
     - a core reset in mid-load and mid-frame, and KEY_COMMAND 1 swept over cycles 0 to 40 after the release, where KEY_STATUS bit 1 must read clear and bits 11:8 must read 4. The four-state run after reset is the top-level scenario ``icarus_reset``.
   * - reset hold
     - the core reset held for 10,000 core cycles after keys were loaded. Every entry of the three copies and every stage word must read zero from 32 cycles after the reset's start until the release.
   * - power fail
     - the decryptor stopped in the first cycle, dropped frames counted, the keys cleared only after the framer's close with the engine empty, and a waiting mode change abandoned
   * - decryptor
     - header checks, tweak requests against a full recording engine, and at least 101 MB/s of frames
   * - damaged codeword 0
     - the decoder stand-in returns codeword 0 of an encrypted frame as uncorrectable, once with bits flipped only in byte 19 and once with none in the header. The frame must be dropped and counted, and neither datagram sent. A third trial with a clean status and byte 20 changed sends noise and is listed as a known miss, because the decryptor checks no generation.
   * - no key bit readable
     - keys of distinct patterns loaded, and every address of the core register space read and searched for any key word

The index suite (``tests/unit/index``) gets these planned cases for the second release:

.. list-table:: Index suite
   :header-rows: 1

   * - Case
     - What is checked
   * - media number and restart
     - COMMAND 1 on a blank stand-in without a write of MEDIA_NUMBER, with a write of a value that a page read since the reset holds, and with a fresh value. The first two must complete with media number 0 in header bytes 21 to 24, after which an encrypted open is refused with cause 10, and the third must start generation 0 with the value in those bytes. The same three for a bulk erase on a page at generation FFFFh, and a load of that page, which must fail with cause 10.
   * - interrupted format
     - a power-fail request, and separately a core reset, after each ERASE and PROGRAM completion of COMMAND 1. After the reset, COMMAND 3 followed by COMMAND 1 must give a generation above every generation that the stand-in holds under the media number in use, or media number 0.
   * - first-release load
     - the index of the release candidate e1d0c1f against a stand-in that holds a page with the second release's magic. COMMAND 3 must fail, no PROGRAM may be submitted, and INDEX_FLAGS bit 7 must stay clear. The second release's index must load a first-release page to generation 1 and write its page with the new magic.
   * - stale copy
     - a load raises generation g to g + 1 at page N, and a core reset follows. With codeword 0 of die 0's page N uncorrectable, the next load must give a generation above g + 1 and write its page after N, and likewise with page N uncorrectable on both dies.
   * - one copy
     - the stand-in fails every PROGRAM on die 13's journal pair. COMMAND 3 must finish with a generation held and INDEX_FLAGS bit 4 set, and an encrypted open must be answered. After a core reset, the next load must raise the generation past the page that only die 0 holds.
   * - load after a core reset
     - COMMAND 3 on a page whose next recording is 12. NEXT_RECORDING must read 12 and MEDIA_GENERATION the page's generation plus one.

The top-level testbench gets encrypted scenarios that check the following, each against the reference model:

- A recording and its playback with encryption required. Every frame on flash equals the model's ciphertext and every datagram the model's plaintext.
- Two blank media images, each formatted with its own media number and recorded under one key pair. The checker collects the data unit number of every frame on both images and fails on any repeat. An encrypted open before the format, and a format without a written media number, must be refused with cause 10.
- A recording, a core reset, a load and a second recording. No data unit number appears twice on flash. A format after a core reset raises the generation, and a format with both journal copies unreadable is refused until a new media number is written.
- Encryption required, keys loaded, a core reset and a load. Every open is refused until the keys are loaded again, and no frame in clear reaches flash.
- RESET_HOLD bit 1 set during an encrypted recording and held for 10,000 core cycles. Before the release, the testbench reads every entry of the three copies and fails on any bit that is not zero.
- A power fail during a playback at 40 MB/s at maximum die timings, run as ``rate_power_fail``. Every sent frame equals the model's plaintext, DECRYPTED_FRAMES counts the frames sent, DECRYPTION_DROPPED counts at most one frame for each of the 16 playback slots, and ``power_fail_done`` rises within 10 ms.
- A key pair that differs in K2 alone. The playback is refused with cause 9.
- A recording in clear played back while keys are loaded. It plays as recorded.
- An encrypted open at recording number FFFFh, which is answered, and a write of bit 0 in the cycle of an open, which is refused with cause 1, both judged against the refusal table of Interface, section AES keys.
- Two clock dropouts within one close journal's program time, then a core reset and a load. No data unit number of the frames before the reset is used again after it.
- A reset of each domain alone during an encrypted recording and playback, with an access in the first cycle after each reset, and a clock dropout in which each recording ends at the last word received.

The full-rate runs of ``make rate`` format the media under a media number, load the keys and set ENCRYPTION_MODE bit 0 before their first recording, so every frame of the set is encrypted on flash and decrypted in playback. They are judged on the bars of the first release's rate set (Verification, section Scenarios): no stream word lost, LOWEST_FREE_BUFFERS at 78 or more, the playback rates and the power fail within 10 ms. At maximum tPROG the playback must also reach the 27.11 MB/s of release 1.0. ``rate_power_fail`` fails the power during a playback at 40 MB/s and checks the frames sent and DECRYPTION_DROPPED, and ``rate_clock_loss`` checks that each recording that a forwarded-clock loss closes ends with the last word received. ``rate_hold_3600`` and ``rate_hold_3950`` hold every fourth allocation until 3,600 and 3,950 cycles after the last word of a unit, both well inside the 232 µs of section Rate and buffering, so GAPS must stay at 0 in both. Each round unit is placed and routed alone at 120 MHz, and the second release is placed and routed on four seeds. ``make resources`` sets the engine beside its estimate and the whole design beside the specification's 54,500 LUTs, and reports a listed miss while the design is above it.
