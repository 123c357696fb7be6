Unit interfaces
===============

The recorder's units meet at the modules, ports, handshakes and packed records below. A boundary is changed here before the RTL on either side changes.

Conventions
-----------

The RTL is Verilog-2005 with ``default_nettype none``. There is one module per file, and the file carries the module's name. Every unit lives in its own folder under ``rtl/``, and shared pieces live in ``rtl/common/``. Packed records are defined once, in ``rtl/include/robin_defs.vh``, and every unit takes its field positions from there.

Inside a module the domain's reset is used synchronously, and a module on two clocks takes both resets.

A stream is a ``*_valid``, ``*_ready`` and payload group, and a transfer happens on a rising edge where both are high. The payload must stay stable while valid is high and ready is low. Byte order follows Data formats.

Clock and reset names
---------------------

Each domain of Recorder specification, section Clocks, has a clock ``clk_<domain>`` and a reset ``rst_<domain>``, for example ``clk_eth_rx`` and ``rst_eth_rx``. The bit domain has no reset.

``robin_top`` gives every unit on the core and flash clocks its own copy of ``rst_core`` and ``rst_flash``, and the register bus and the MAC their own copies of ``rst_eth_tx`` and ``rst_eth_rx`` (``reset_copies``). Each copy is a flip-flop set asynchronously by the synchronizer's output and cleared on the next edge, so every unit of a domain leaves reset on the same edge, one cycle after the synchronizer. The tag engine takes six core copies (Tag engine, section Core reset). The host port's view of the core and flash resets follows the synchronizers, so it still releases after every copy.

Module map
----------

.. list-table::
   :header-rows: 1

   * - Module
     - Folder
     - Domains
     - Contents
   * - ``robin_top``
     - ``rtl/top``
     - all
     - pads, PLLs, ECLKSYNCB and CLKDIVF, unit instances
   * - ``clock_reset``
     - ``rtl/host``
     - mgmt
     - reset controller, forwarded-clock and RXC monitors, power-up sequence
   * - ``sync_bit``, ``sync_reset``, ``async_fifo``, ``fifo_bank``, ``handshake_bridge``
     - ``rtl/common``
     - two
     - synchronizers and crossings
   * - ``skid_buffer``
     - ``rtl/common``
     - one
     - register slice of a stream
   * - ``lvds_ingest``
     - ``rtl/ingest``
     - word, core
     - IDDRX2F and DELAYF lanes, delay training, bit slip, lane alignment, block hold, ingest FIFO
   * - ``framer``
     - ``rtl/ingest``
     - core
     - time base, frame builder, recording open and close
   * - ``slot_pool``
     - ``rtl/stripe``
     - core, flash
     - 448 codeword buffers behind 16 unit slots, fill levels, early return, channel read turns
   * - ``striper``
     - ``rtl/stripe``
     - core
     - slot filling, unit allocation, program submission
   * - ``tag_engine``
     - ``rtl/tag``
     - core, flash
     - 512 contexts, completion bitmap, descriptor and event FIFOs, read router
   * - ``onfi_channel``
     - ``rtl/onfi``
     - flash
     - sequencer for two dies, BCH encoder, read buffer, pad cells
   * - ``bch_encoder``
     - ``rtl/bch``
     - flash
     - inline parity at 4 bits per cycle
   * - ``bch_decoder_pool``
     - ``rtl/bch``
     - flash
     - two decoders and the channel arbiter
   * - ``recording_index``
     - ``rtl/index``
     - core
     - recording table, bad-block table, grown-defect and gap lists, unit map, journal
   * - ``eth_mac``
     - ``rtl/eth``
     - eth_rx, eth_tx, core
     - RGMII, MAC, ARP, UDP, PAUSE, control datagrams, MDIO
   * - ``playback``
     - ``rtl/eth``
     - core
     - unit reads, frame assembly, monitor tap, datagram queue
   * - ``host_port``
     - ``rtl/host``
     - mgmt, core
     - QSPI slave, status byte, bridge to the core register bus
   * - ``register_bus``
     - ``rtl/host``
     - core, flash, eth_rx, eth_tx
     - address decode and domain bridges
   * - ``power_fail``
     - ``rtl/host``
     - core
     - power-fail sequencer

Shared crossings
----------------

The behaviour of each structure, its reset included, is given in Recorder specification, sections Clock crossings and Resets.

``sync_bit #(STAGES=2)``: ``clk``, ``d``, ``q``.

``sync_reset``: ``clk``, ``reset_in`` (asynchronous, active high), ``reset_out``.

``async_fifo #(WIDTH, DEPTH_LOG2)``: write side ``wr_clk``, ``wr_reset``, ``wr_valid``, ``wr_ready``, ``wr_data``; read side ``rd_clk``, ``rd_reset``, ``rd_valid``, ``rd_ready``, ``rd_data`` (first-word fall-through); ``wr_level`` and ``rd_level`` in entries.

``fifo_bank #(WIDTH)``: eight dual-clock FIFOs of two entries each in one LUT RAM. Write side ``wr_clk``, ``wr_reset``, ``wr_valid``, ``wr_channel``, ``wr_ready[7:0]``, ``wr_data``, one channel written at a time. Read side ``rd_clk``, ``rd_reset``, ``rd_valid[7:0]``, ``rd_ready[7:0]``, ``rd_data`` (eight words). The pointers cross as in ``async_fifo``, with the same two-sided reset. Each channel's head is loaded into a register of its own from the shared read port, one channel a cycle, so ``rd_valid`` rises one read cycle after the entry's pointer has crossed (more when several channels wait), and falls for at least one cycle after each pop.

``handshake_bridge #(REQ_WIDTH, RSP_WIDTH)``: source side ``src_clk``, ``src_reset``, ``src_valid``, ``src_ready``, ``src_data``, ``src_rsp_valid``, ``src_rsp_data``, ``src_dropped``; destination side ``dst_clk``, ``dst_reset``, ``dst_valid``, ``dst_ready``, ``dst_data``, ``dst_rsp_valid``, ``dst_rsp_data``. An access in flight when either side is reset ends on the source side with ``src_dropped`` instead of a response.

Recording path
--------------

LVDS ingest
~~~~~~~~~~~

``lvds_ingest`` takes the four lane pads, ``clk_bit`` (ECLK), ``clk_word`` (SCLK) and ``rst_word``. It holds each block of aligned link words until the sync word after it has checked, and then passes the block into its ingest FIFO at the link's pace. Its core-side ports are given in Ingest, framer and striper, section Core-side ports.

Framer
~~~~~~

``framer`` reads the ingest stream and writes frames as a stream of 512 words per frame (``frame_valid``, ``frame_ready``, ``frame_data[31:0]``, ``frame_first``, ``frame_last``). It keeps the 48-bit time base (``time_load``, ``time_load_value``, ``time_now``). Recording control:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``record_enable``
     - in
     - host wants to record (register)
   * - ``stop_request``
     - in
     - power fail: stop at once, no padding
   * - ``open_valid``, ``open_ready``, ``open_time``
     - out, in, out
     - ask the index to open a recording
   * - ``open_number``, ``open_media_full``
     - in
     - recording number, or refusal
   * - ``close_valid``, ``close_ready``, ``close_reason``, ``close_time``, ``close_frames``
     - out, in, out
     - the last frame of a recording has been emitted
   * - ``recording``
     - out
     - a recording is open

The causes of a close and the padding that goes with each are given in Ingest, framer and striper, section Framer.

Slot pool
~~~~~~~~~

``slot_pool`` holds the codeword buffers of the 16 unit slots. Its ports and its write, read and return rules are given in Ingest, framer and striper, section Slot pool.

Register slices
~~~~~~~~~~~~~~~

Eight streams pass through a ``skid_buffer`` in ``robin_top``, and the striper's completions through two, so that neither their valid nor their ready runs combinationally from one unit through another. Each slice adds one ``clk_core`` cycle of latency, holds two words and passes one word per cycle.

.. list-table::
   :header-rows: 1

   * - Slice
     - From
     - To
     - Payload
   * - ``frame_slice``
     - ``framer``
     - ``xts_engine``
     - ``frame_data``, ``frame_first``, ``frame_last``
   * - ``cipher_slice``
     - ``xts_engine``
     - ``striper``
     - ``frame_data``, ``frame_first``, ``frame_last``
   * - ``striper_completion_slice``, ``striper_completion_near_slice``
     - tag engine, owner 0 completions
     - ``striper``
     - ``cpl_data``
   * - ``index_completion_slice``
     - tag engine, owner 2 completions
     - ``recording_index``
     - ``cpl_data``
   * - ``playback_submission_slice``
     - ``playback``
     - tag engine, owner 1 submissions
     - ``sub_data``
   * - ``playback_read_slice``
     - tag engine, owner 1 read data
     - ``playback``
     - ``rd_data``, ``rd_header``, ``rd_last``
   * - ``playback_completion_slice``
     - tag engine, owner 1 completions
     - ``playback``
     - ``cpl_data``
   * - ``map_slice``
     - ``playback``
     - ``recording_index``
     - ``map_unit``

The framer takes the ingest stream through a ``skid_buffer`` of its own (``stream_slice``), because its decision to take or drop a word reads the word's start flag, which comes straight from the ingest FIFO's block RAM. The playback's monitor sees the words that the striper takes one cycle late, from registers in ``robin_top``, so the striper's ready reaches no logic of the playback. The index takes its read port (``rd_valid``, ``rd_data``, ``rd_header``, ``rd_last``) through registers of its own before any logic reads it, since its ``rd_ready`` is always high, so the read router's valid, which comes from the decoder FIFO's pointers, reaches no logic of the index in the same cycle. The striper takes ``pf_stop`` through a register of its own, a cycle after the framer. The MAC registers the address, data and strobe of both of its register ports in its own clock before decoding them, so each access is acknowledged one cycle later than the MAC alone would.

``skid_buffer #(WIDTH, GATE_READY)`` has ``clk``, ``reset``, ``in_valid``, ``in_ready``, ``in_data`` and ``out_valid``, ``out_ready``, ``out_data``. Its ready and valid each come from a flip-flop, gated low during ``reset``. The striper takes its completions through two slices in a row, so that one can be placed beside the engine and the other beside the striper, whose release pick is deep. The three completion slices next to the engine set ``GATE_READY`` to 0, so that their ``in_ready`` is the flip-flop alone and the owner's reset reaches none of the engine's lane RAMs. That ready stays high in reset, the exception of Recorder specification, section Resets. The common unit suite checks that such a word never leaves the slice. Because the engine counts a codeword as delivered when the slice takes it, a completion can reach the playback before the last words of the read, and the playback holds it back as Ethernet playback, section Playback, describes.

Striper
~~~~~~~

``striper`` takes the frame stream, asks the index for the next unit (``alloc_valid``, ``alloc_ready``, ``alloc_unit[23:0]``, ``alloc_die[3:0]``, ``alloc_block_pair[10:0]``, ``alloc_page[8:0]``, ``alloc_media_full``), fills a free slot as the pool's ``wr_ready`` allows, from the request on, and submits a PROGRAM on owner port 0 as soon as the first codeword is in and the unit is granted. It learns of freed slots from ``slot_free_valid``, ``slot_free_id[3:0]`` and of each unit's outcome from its completions, and reports each unit to the index (``unit_done_valid``, ``unit_done_unit``, ``unit_done_status``). It lends slots to the index (``slot_grant_id[3:0]``) and releases slots to the pool on ``release_valid`` (Ingest, framer and striper, section Striper). It exports ``free_slots[4:0]`` and ``lowest_free_slots[4:0]`` for the registers, and ``lent_units[1:0]``, the slots lent now, for the tag engine's late budget.

Tag engine
----------

Owner ports
~~~~~~~~~~~

Four owners submit operations: 0 striper, 1 playback, 2 index, 3 host diagnostics. Owner ``o`` uses tags ``8*o`` to ``8*o+7`` on every die, so an owner always knows its tag at submission.

.. list-table::
   :header-rows: 1

   * - Port (per owner)
     - Dir
     - Width
     - Meaning
   * - ``sub_valid``, ``sub_ready``
     - in, out
     - 1
     - submission handshake
   * - ``sub_data``
     - in
     - 64
     - ``SUB_*`` record
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - 1
     - completion handshake
   * - ``cpl_data``
     - out
     - 32
     - ``CPL_*`` record
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1
     - read data
   * - ``rd_data``, ``rd_header``, ``rd_last``
     - out
     - 32, 1, 1
     - one ``RDH_*`` header word, then 128 data words, ``rd_last`` on the final one

Accepting a completion retires the tag and clears its bit in the completion bitmap.

A codeword whose final word has ``rd_header`` and ``rd_last`` both high was cut by a flash reset, and its READ ends ABORTED after it. Its words from the cut on are zero, and the owner must discard the codeword whole. A header never otherwise comes inside a codeword, so the pair needs no wire of its own.

Channel ports
~~~~~~~~~~~~~

The engine owns a descriptor FIFO (core to flash, two entries) and an event FIFO (flash to core, four entries) for each channel. On the flash side each channel sees ``desc_valid``, ``desc_ready``, ``desc_data[63:0]`` and ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``, and a per-die ``preempt[1:0]`` level, synchronized to flash. A channel holds at most one descriptor per die, and the engine issues the next descriptor for a die only after the previous one's OP_DONE, READ_PREEMPTED or ABORTED event.

The engine also takes the decoder pool's flash-side output stream (``dec_valid``, ``dec_ready``, ``dec_data[31:0]``, ``dec_header``, ``dec_last``), carries it to the core through its own FIFO and routes each codeword to the owner named in its header.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Op
     - Code
     - Bus sequence
     - Events
   * - PROGRAM
     - 1
     - 80h, address (plane 0), 32 codewords, 11h, wait ready, 81h, address (plane 1), 32 codewords, 15h, poll 78h until RDY
     - DATA_DONE after the last byte, then OP_DONE with the status byte
   * - FLUSH
     - 2
     - poll 78h until ARDY
     - OP_DONE, in which SR[0] is the result of the die's last program, or ABORTED without a result when ``preempt`` rises
   * - READ
     - 3
     - per plane touched: 00h, address, 30h, poll until RDY, then 05h, column, E0h and 551 bytes per codeword
     - OP_DONE after the last codeword has left the read buffer, or READ_PREEMPTED
   * - ERASE
     - 4
     - 60h, row (plane 0), D1h, 60h, row (plane 1), D0h, poll until ARDY
     - OP_DONE
   * - RESET
     - 5
     - FFh, poll until RDY
     - OP_DONE
   * - TRAIN
     - 6
     - 90h 20h and repeated ONFI signature reads at each delay tap and sample phase
     - OP_DONE; status byte holds the chosen tap, bit 7 set on failure
   * - CHECK_MARKER
     - 7
     - page read of page 0 of both blocks, marker byte at column 16,384
     - OP_DONE; status bit 0 set if either block is marked bad

How the engine resolves program results from FAILC and FLUSH is given in Tag engine, section Program results and FAILC, and how ``preempt`` ends a read in Recorder specification, section Read preemption.

Packed records
~~~~~~~~~~~~~~

The field positions are in ``rtl/include/robin_defs.vh``.

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - op
   * - 59
     - chip enable (die within the channel)
   * - 58:54
     - tag
   * - 53:50
     - epoch
   * - 49:48
     - owner
   * - 47:37
     - block pair
   * - 36:28
     - page
   * - 27:24
     - slot
   * - 23:18
     - first codeword
   * - 17:11
     - codeword count (1 to 64)
   * - 10:0
     - zero

.. list-table:: Event (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind: 1 DATA_DONE, 2 OP_DONE, 3 READ_PREEMPTED, 4 ABORTED
   * - 27:25
     - channel
   * - 24
     - chip enable
   * - 23:19
     - tag
   * - 18:15
     - epoch
   * - 14:7
     - status byte
   * - 6:1
     - next codeword (READ_PREEMPTED)
   * - 0
     - zero

.. list-table:: Submission (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:61
     - op (PROGRAM, READ, ERASE, RESET, TRAIN, CHECK_MARKER)
   * - 60:57
     - die
   * - 56:52
     - tag
   * - 51:41
     - block pair
   * - 40:32
     - page
   * - 31:29
     - slot
   * - 28:23
     - first codeword
   * - 22:16
     - codeword count
   * - 15:0
     - zero

.. list-table:: Completion (32 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - die
   * - 27:23
     - tag
   * - 22:20
     - status: 0 OK, 1 FAIL, 2 ABORTED, 3 MARKED_BAD, 4 REJECTED
   * - 19:12
     - status byte from the die
   * - 11:0
     - zero

.. list-table:: Read header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - owner
   * - 29:26
     - die
   * - 25:21
     - tag
   * - 20:15
     - codeword within the unit
   * - 14
     - uncorrectable
   * - 13
     - erased (Reference model, section Decoder behaviour)
   * - 12:8
     - corrected bit errors (0 to 24)
   * - 7:0
     - zero

ONFI channel
------------

``onfi_channel #(CHANNEL)`` runs on ``clk_flash`` and ``rst_flash``. Besides the descriptor, event and preempt ports above and the read ports of the slot pool, it has:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cw_valid``, ``cw_ready``
     - out, in
     - 1
     - a codeword streamed to the decoder pool, one byte per transfer
   * - ``cw_data``
     - out
     - 8
     - 551 bytes in bus order
   * - ``cw_first``, ``cw_last``
     - out
     - 1
     - first and last byte of the codeword
   * - ``cw_info``
     - out
     - 24
     - header word bits [31:8] without the status fields, valid with ``cw_first``
   * - ``write_protect``
     - in
     - 1
     - drive WP_N low and refuse PROGRAM and ERASE
   * - ``cfg_*``
     - in
     - 
     - timing and training registers from the flash register bridge
   * - ``nand_dq``
     - inout
     - 8
     - DQ pads
   * - ``nand_cle``, ``nand_ale``, ``nand_we_n``, ``nand_re_n``, ``nand_wp_n``
     - out
     - 1
     - control pads
   * - ``nand_ce_n``
     - out
     - 2
     - chip enables
   * - ``nand_rb_n``
     - in
     - 1
     - wired-OR ready/busy

The channel instantiates its own pad cells: a BB on each DQ pin, a DELAYF and an IDDRX1F on each DQ input, and output registers on every output.

BCH decoder pool
----------------

``bch_decoder_pool`` takes the eight channels' codeword streams (``cw_valid[7:0]``, ``cw_ready[7:0]``, ``cw_data[8*8-1:0]``, ``cw_first[7:0]``, ``cw_last[7:0]``, ``cw_info[8*24-1:0]``), grants a whole codeword at a time to a free decoder, and writes each decoded codeword as one read header word and 128 data words to ``dec_*``.

Index
-----

``recording_index`` runs in the core and answers:

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
   * - unit allocation (striper)
     - ``alloc_*`` as above
   * - unit outcome (striper)
     - ``unit_done_valid``, ``unit_done_unit[23:0]``, ``unit_done_status[2:0]``
   * - recording open and close (framer)
     - ``open_*``, ``close_*`` as above
   * - unit map (playback)
     - ``map_valid``, ``map_ready``, ``map_unit[23:0]``; ``map_done``, ``map_die``, ``map_block_pair``, ``map_page``, ``map_gap``, ``map_beyond``
   * - recording lookup (playback)
     - ``rec_query_valid``, ``rec_query_number[15:0]``; ``rec_answer_valid``, ``rec_first_unit``, ``rec_last_unit``, ``rec_found``
   * - flash access
     - owner port 2 of the tag engine
   * - journal request (power fail)
     - ``journal_request``, ``journal_done``

Playback and Ethernet
---------------------

The ports of ``playback`` and ``eth_mac`` are given in Ethernet playback, section Ports.

Register bus
------------

The core register bus carries one access at a time on ``reg_valid`` (one cycle), ``reg_write``, ``reg_addr[15:0]`` (byte address, 32-bit aligned) and ``reg_wdata[31:0]``. Every block answers with ``reg_ack`` (one cycle) and ``reg_rdata``. ``register_bus`` splits the address space as Interface, section Register map, gives it, and the host port answers the mgmt block itself.

Power fail
----------

``power_fail`` takes ``power_fail_core`` (synchronized) and drives ``pf_stop`` (framer ``stop_request``, and the striper stops allocating), ``pf_quiesce`` (tag engine), ``journal_request`` (index), ``write_protect`` (every channel) and ``pf_done``. It also takes ``journal_done`` from the index and gives ``pf_state`` to the registers. What each step does is given in Power fail, section Sequence.
