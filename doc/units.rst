Unit interfaces
===============

This chapter fixes the boundaries between the recorder's units: the module names, their ports, the handshakes between them and the packed records that cross clock domains. Each unit is built and tested against this chapter alone, so a change here must be made before the RTL on either side changes.

Conventions
-----------

The RTL is Verilog-2005 with ``default_nettype none``. There is one module per file, and the file carries the module's name. Every unit lives in its own folder under ``rtl/``, and shared pieces live in ``rtl/common/``. Packed records are defined once, in ``rtl/include/robin_defs.vh``, and every unit takes its field positions from there.

Every clock domain has its own active-high reset, asserted asynchronously and released synchronously by the reset controller. Inside a module the reset is used synchronously. A module on two clocks takes both resets.

A stream is a ``*_valid``, ``*_ready`` and payload group. A transfer happens on a rising edge where both are high. The payload must stay stable while valid is high and ready is low. A port whose logic is in reset holds its ready and valid low.

A 32-bit data word carries four stream bytes, the first byte in bits [31:24]. All multi-byte fields in the recorder's formats are big-endian.

Clock and reset names
---------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - Frequency
   * - bit
     - ``clk_bit``
     - (none, IDDRX2F gearing only)
     - 150 MHz
   * - word
     - ``clk_word``
     - ``rst_word``
     - 75 MHz
   * - core
     - ``clk_core``
     - ``rst_core``
     - 90 MHz
   * - flash
     - ``clk_flash``
     - ``rst_flash``
     - 80 MHz
   * - eth_rx
     - ``clk_eth_rx``
     - ``rst_eth_rx``
     - 125 MHz
   * - eth_tx
     - ``clk_eth_tx``
     - ``rst_eth_tx``
     - 125 MHz
   * - mgmt
     - ``clk_mgmt``
     - ``rst_mgmt``
     - 50 MHz

``robin_top`` gives every unit on the core and flash clocks its own copy of ``rst_core`` and ``rst_flash``. Each copy is a flip-flop set asynchronously by the synchronizer's output and cleared on the next edge, so a unit enters reset with the domain and leaves it one cycle after the synchronizer releases, on the same edge as every other unit of its domain. The host port's view of the core and flash resets follows the synchronizers, so it still releases after every copy.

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
   * - ``sync_bit``, ``sync_reset``, ``async_fifo``, ``handshake_bridge``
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

``sync_bit #(STAGES=2)``: ``clk``, ``d``, ``q``. Two flops, the first named ``*_meta`` so that the flow finds it.

``sync_reset``: ``clk``, ``reset_in`` (asynchronous, active high), ``reset_out``. Asserts at once and releases after two ``clk`` edges.

``async_fifo #(WIDTH, DEPTH_LOG2)``: write side ``wr_clk``, ``wr_reset``, ``wr_valid``, ``wr_ready``, ``wr_data``; read side ``rd_clk``, ``rd_reset``, ``rd_valid``, ``rd_ready``, ``rd_data`` (first-word fall-through); ``wr_level`` and ``rd_level`` in entries. Pointers cross in Gray code through ``sync_bit`` pairs. A reset of either side holds the write side not ready and the read side not valid until both sides are out of reset, and both pointers then restart from zero. A reset of one side alone never leaves the other side with stale pointers.

``handshake_bridge #(REQ_WIDTH, RSP_WIDTH)``: source side ``src_clk``, ``src_reset``, ``src_valid``, ``src_ready``, ``src_data``, ``src_rsp_valid``, ``src_rsp_data``, ``src_dropped``; destination side ``dst_clk``, ``dst_reset``, ``dst_valid``, ``dst_ready``, ``dst_data``, ``dst_rsp_valid``, ``dst_rsp_data``. A four-phase toggle handshake carries one request and its response. A reset of either side clears both ends, and an access in flight at that moment ends on the source side with ``src_dropped`` instead of a response.

Recording path
--------------

LVDS ingest
~~~~~~~~~~~

``lvds_ingest`` takes the four lane pads, ``clk_bit`` (ECLK), ``clk_word`` (SCLK) and ``rst_word``. It holds each block of aligned link words until the sync word after it has checked, and then passes the block into its ingest FIFO at the link's pace. Its core side is:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core``
     - in
     - 1
     - read side of the ingest FIFO
   * - ``stream_valid``, ``stream_ready``
     - out, in
     - 1
     - stream handshake
   * - ``stream_data``
     - out
     - 32
     - four stream bytes
   * - ``stream_start``
     - out
     - 1
     - first word after a (re)alignment
   * - ``link_locked``
     - out
     - 1
     - lanes aligned, synchronized to core
   * - ``lock_lost``
     - out
     - 1
     - one-cycle core pulse when lock is lost without a clock stop
   * - ``status``
     - out
     - 32
     - delay taps, slips, lane offsets, sync errors, for the registers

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

A recording is closed by ``record_enable`` falling, by ``link_locked`` falling, by ``lock_lost`` or by ``stop_request``. Except on ``stop_request``, the framer pads the open unit (16 frames) with fill frames, sets the last flag on the final frame and then raises ``close_valid``.

Slot pool
~~~~~~~~~

``slot_pool`` holds 448 codeword buffers of 512 bytes, mapped to the codewords of 16 unit slots. The core side has one write port (``wr_en``, ``wr_ready``, ``wr_slot[3:0]``, ``wr_addr[12:0]``, ``wr_data[31:0]``), and a word is taken when ``wr_en`` and ``wr_ready`` are high. ``wr_ready`` comes from the pool's spare-buffer register alone. It is low for one cycle after the first word of every codeword, while the spare is refilled, and while no buffer is free, at any word of a codeword. Codeword fill levels are set through ``fill_set`` (``fill_slot[3:0]``, ``fill_count[6:0]``, 0 to 64) for the striper's units and through ``lent_fill_set`` (``lent_fill_slot[3:0]``, ``lent_fill_count[6:0]``) for slots lent to the index. The two ports may be used in the same cycle. ``release_valid`` with ``release_slot[3:0]`` ends a slot's use, and ``release_done`` with ``release_done_slot[3:0]`` says that its buffers are back and the slot can be reused. ``free_buffers[8:0]``, ``buffer_wait`` and ``return_stale`` feed the striper's registers. The flash side gives each slot's fill count, synchronized, as ``slot_fill_flash[16*7-1:0]``. Channel ``c`` may raise ``ch_rd_en[c]`` only while ``ch_rd_turn[c]`` is high, one flash cycle in eight, with ``ch_rd_slot[4c+3:4c]`` and ``ch_rd_addr[13c+12:13c]``, and gets ``ch_rd_data[32c+31:32c]`` exactly ``POOL_READ_LATENCY`` (6) flash cycles later. A request outside the turn is ignored and counted in ``turn_faults[15:0]``. A codeword's buffer is returned as soon as a channel has read its last word.

Register slices
~~~~~~~~~~~~~~~

Five streams pass through a ``skid_buffer`` in ``robin_top``, so that neither their valid nor their ready runs combinationally from one unit through another. Each slice adds one ``clk_core`` cycle of latency, holds two words and passes one word per cycle.

.. list-table::
   :header-rows: 1

   * - Slice
     - From
     - To
     - Payload
   * - ``frame_slice``
     - ``framer``
     - ``striper`` and the playback's monitor tap
     - ``frame_data``, ``frame_first``, ``frame_last``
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

``skid_buffer #(WIDTH)`` has ``clk``, ``reset``, ``in_valid``, ``in_ready``, ``in_data`` and ``out_valid``, ``out_ready``, ``out_data``. Its ready and its valid each come from a flip-flop, gated low while ``reset`` is asserted. Because the engine counts a codeword as delivered when the slice takes it, a completion can reach the playback while the last words of the read are still in the read slice. The playback holds ``cpl_ready`` low during a codeword and while read data waits, so it still sees the read data first.

Striper
~~~~~~~

``striper`` takes the frame stream, asks the index for the next unit (``alloc_valid``, ``alloc_ready``, ``alloc_unit[23:0]``, ``alloc_die[3:0]``, ``alloc_block_pair[10:0]``, ``alloc_page[8:0]``, ``alloc_media_full``), fills a free slot as the pool's ``wr_ready`` allows, and submits a PROGRAM on owner port 0 as soon as the first codeword is in. It learns of freed slots from ``slot_free_valid``, ``slot_free_id[3:0]`` and of each unit's outcome from its completions, and reports each unit to the index (``unit_done_valid``, ``unit_done_unit``, ``unit_done_status``). It lends slots to the index (``slot_grant_id[3:0]``) and sends the pool one ``release_valid`` for each slot freed by the engine, dropped at allocation or taken back from the index. It exports ``free_slots[4:0]`` and ``lowest_free_slots[4:0]`` for the registers, and ``lent_units[1:0]``, the slots lent now, for the tag engine's late budget. A unit whose PROGRAM completes ABORTED before its ``slot_free`` has its slot released then.

Tag engine
----------

Owner ports
~~~~~~~~~~~

Four owners submit operations: 0 striper, 1 playback, 2 index, 3 host diagnostics. Owner ``o`` uses tags ``8*o`` to ``8*o+7`` on every die, so an owner always knows its tag at submission. The engine rejects, and counts, a submission whose tag is still busy.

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

Accepting a completion retires the tag and clears its bit in the completion bitmap. Read data for a codeword arrives before the completion of its READ.

Channel ports
~~~~~~~~~~~~~

The engine owns a descriptor FIFO (core to flash) and an event FIFO (flash to core) for each channel. On the flash side each channel sees ``desc_valid``, ``desc_ready``, ``desc_data[63:0]`` and ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``, and a per-die ``preempt[1:0]`` level, synchronized to flash. A channel holds at most one descriptor per die, and the engine issues the next descriptor for a die only after the previous one's OP_DONE, READ_PREEMPTED or ABORTED event.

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

A program with cache (15h) returns at RDY, when the die has taken the data into its array. SR[1] (FAILC) at that point is the result of the previous program on the die, and the engine charges it to that program's tag. The result of a die's last program is known only after the next PROGRAM or a FLUSH, so a program's completion waits for one of them. The engine issues a FLUSH before any READ or ERASE on a die, at the close of a recording and on power fail.

When ``preempt`` is set for a die whose READ is running, the channel stops at the next codeword boundary and returns READ_PREEMPTED with the index of the first codeword not delivered. The engine sets ``preempt`` when a PROGRAM is waiting for a die that is reading, and later reissues the rest of the read.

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
   * - 27:25
     - slot
   * - 24:19
     - first codeword
   * - 18:12
     - codeword count (1 to 64)
   * - 11:0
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
     - erased (at most 24 zero bits, data returned as FFh)
   * - 12:8
     - corrected bit errors (0 to 24)
   * - 7:0
     - zero

ONFI channel
------------

``onfi_channel #(CHANNEL)`` runs on ``clk_flash`` and ``rst_flash``. Besides the descriptor, event, preempt and slot-pool ports above, it has:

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

``playback`` runs in the core. It takes a request from the registers or from a control datagram (recording number, first frame, frame count), maps units through the index, keeps up to sixteen unit reads in flight, one on each die, through owner port 1, and hands each complete frame to ``eth_mac`` as a datagram request. It also taps every Nth frame of the framer's output for the monitor. ``eth_mac`` sends each 2,048-byte frame as two UDP datagrams and gives back ``tx_paused`` and control datagrams.

Register bus
------------

The core register bus carries one access at a time: ``reg_valid`` (one cycle), ``reg_write``, ``reg_addr[15:0]`` (byte address, 32-bit aligned), ``reg_wdata[31:0]``; every block answers with ``reg_ack`` (one cycle) and ``reg_rdata``. ``register_bus`` decodes bits [15:12]: 0 core, 1 flash, 2 eth_tx, 3 eth_rx. The mgmt block (4) is answered by the host port itself. Within the core space, bits [11:8] select the unit: 0 global, 1 ingest and framer, 2 striper, 3 tag engine, 4 index, 5 playback and monitor, 6 AES keys (write-only, reserved in the first release).

Power fail
----------

``power_fail`` takes ``power_fail_core`` (synchronized) and drives ``pf_stop`` (framer ``stop_request``, striper stops allocating), ``pf_quiesce`` (engine issues no new READ, PROGRAM or ERASE, flushes every die, ends reads and aborts erases), ``journal_request``, ``write_protect`` and ``pf_done``. It returns ``pf_state`` for the registers.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bank
     - Meaning
   * - ``clk_50m``
     - in
     - 1
     - 0
     - 50 MHz oscillator, mgmt clock and PLL reference
   * - ``board_reset_n``
     - in
     - 1
     - 0
     - reset of the whole recorder from the management processor
   * - ``qspi_sck``, ``qspi_cs_n``
     - in
     - 1
     - 0
     - host port clock and select
   * - ``qspi_io``
     - inout
     - 4
     - 0
     - host port data
   * - ``host_irq_n``
     - out
     - 1
     - 0
     - interrupt, active low
   * - ``power_fail_n``
     - in
     - 1
     - 0
     - power-fail warning, active low
   * - ``power_fail_done``
     - out
     - 1
     - 0
     - index written, flash protected
   * - ``led``
     - out
     - 4
     - 0
     - status LEDs
   * - ``lvds_clk``
     - in
     - 1
     - 6
     - forwarded clock, LVDS pair (P pin named)
   * - ``lvds_data``
     - in
     - 4
     - 6
     - lanes, LVDS pairs
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``
     - in
     - 1
     - 6
     - RGMII receive
   * - ``rgmii_rxd``
     - in
     - 4
     - 6
     - RGMII receive data
   * - ``rgmii_txc``, ``rgmii_tx_ctl``
     - out
     - 1
     - 6
     - RGMII transmit
   * - ``rgmii_txd``
     - out
     - 4
     - 6
     - RGMII transmit data
   * - ``phy_mdc``, ``phy_reset_n``
     - out
     - 1
     - 6
     - PHY management
   * - ``phy_mdio``
     - inout
     - 1
     - 6
     - PHY management data
   * - ``nand_dq``
     - inout
     - 64
     - 1, 2, 3, 7
     - channel ``c`` on bits [8c+7:8c]
   * - ``nand_cle``, ``nand_ale``, ``nand_we_n``, ``nand_re_n``, ``nand_wp_n``
     - out
     - 8
     - 1, 2, 3, 7
     - bit ``c`` for channel ``c``
   * - ``nand_ce_n``
     - out
     - 16
     - 1, 2, 3, 7
     - bit ``2c + e`` for chip enable ``e`` of channel ``c``
   * - ``nand_rb_n``
     - in
     - 8
     - 1, 2, 3, 7
     - bit ``c`` for channel ``c``

Channels 0 and 1 are in bank 1, 2 and 3 in bank 2, 4 and 5 in bank 3, and 6 and 7 in bank 7.

Host protocol
-------------

The QSPI port runs in SPI mode 0 with every phase on all four lines, high nibble first, ``qspi_io[3]`` carrying the most significant bit of each nibble. SCK is at most 10 MHz because the mgmt clock samples it.

.. list-table::
   :header-rows: 1

   * - Access
     - Host sends
     - Recorder returns
   * - write
     - ``02h``, address (16 bits), data (32 bits)
     - nothing; the outcome is in the next status byte
   * - read
     - ``0Bh``, address (16 bits), six dummy clocks
     - status byte, then data (32 bits)
   * - status
     - ``05h``, six dummy clocks
     - status byte

The write is issued when its last nibble has been sampled. The status byte has bit 0 set when the read data is valid, bit 1 set when the previous access was dropped, bit 2 set when the target domain is in reset, bit 3 set when an interrupt is pending, and bits 7:4 fixed at ``Ah``.

Register map, first cut
-----------------------

Each unit owns its own block and documents its registers in the interface document. These addresses are fixed now because the testbench uses them.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - ``0000h``
     - ID
     - RO
     - ``52535352h`` ("RSSR")
   * - ``0008h``
     - CONTROL
     - RW
     - bit 0 record enable, bit 1 monitor enable, bit 2 playback enable
   * - ``000Ch``
     - STATUS
     - RO
     - bit 0 recording, bit 1 link locked, bit 2 media full, bit 3 power fail active, bit 4 command busy
   * - ``0010h``
     - COMMAND
     - WO
     - 1 format (marker scan, bad-block table, journal erase), 2 bulk erase, 3 load index, 4 write journal
   * - ``0014h``
     - COMMAND_RESULT
     - RO
     - bit 0 done, bit 1 failed, bits 15:8 last command
   * - ``0018h``, ``001Ch``
     - TIME_LOAD_HIGH, TIME_LOAD_LOW
     - WO
     - time base bits 47:32 and 31:0; writing the low word loads both
   * - ``0020h``, ``0024h``
     - TIME_NOW_HIGH, TIME_NOW_LOW
     - RO
     - time base; reading the high word latches the low word
   * - ``0400h``
     - NEXT_UNIT
     - RO
     - next unit to be allocated
   * - ``0404h``
     - NEXT_RECORDING
     - RO
     - number the next recording will get
   * - ``0408h``
     - RECORDING_SELECT
     - RW
     - recording table entry shown at ``0410h`` to ``041Ch``
   * - ``0410h`` to ``041Ch``
     - RECORDING_ENTRY
     - RO
     - number and flags, first unit, last unit, frame count
   * - ``0500h``
     - PLAYBACK_RECORDING
     - RW
     - recording number to play
   * - ``0504h``
     - PLAYBACK_FIRST_FRAME
     - RW
     - first frame
   * - ``0508h``
     - PLAYBACK_FRAME_COUNT
     - RW
     - frames to play, 0 for all
   * - ``050Ch``
     - PLAYBACK_CONTROL
     - WO
     - 1 start, 2 stop
   * - ``0510h``
     - PLAYBACK_STATUS
     - RO
     - bit 0 busy, bits 31:8 frames sent
   * - ``0514h``
     - MONITOR_DIVIDER
     - RW
     - monitor sends every Nth frame
   * - ``2000h``, ``2004h``
     - LOCAL_MAC_HIGH, LOCAL_MAC_LOW
     - RW
     - recorder MAC address bits 47:32, 31:0
   * - ``2008h``
     - LOCAL_IP
     - RW
     - recorder IPv4 address
   * - ``200Ch``, ``2010h``
     - DEST_MAC_HIGH, DEST_MAC_LOW
     - RW
     - ground station MAC address
   * - ``2014h``
     - DEST_IP
     - RW
     - ground station IPv4 address
   * - ``2018h``
     - PORTS
     - RW
     - bits 31:16 destination UDP port, bits 15:0 source and control UDP port
   * - ``4000h``
     - RESET_HOLD
     - RW
     - bit per domain held in reset: 0 word, 1 core, 2 flash, 3 eth_rx, 4 eth_tx
   * - ``4004h``
     - CLOCK_STATUS
     - RO
     - bit 0 PLL A locked, bit 1 PLL B locked, bit 2 forwarded clock present, bit 3 RXC present, bits 15:8 forwarded-clock loss count
