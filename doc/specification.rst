Recorder specification
======================

The recorder takes a sensor stream of 150 MB/s on four LVDS lanes with a forwarded clock, cuts it into time-stamped frames of 2,048 bytes and stripes the frames in 32 KiB units over sixteen NAND dies on eight ONFI channels. Every 512-byte codeword carries 39 bytes of BCH parity. A gigabit RGMII port plays earlier recordings back at up to 40 MB/s while recording goes on, and the board's management processor reaches every register through a QSPI port. The design targets an LFE5U-85F-8BG381 with a 90 MHz core clock.

Data moves through the units in this order:

1. ``lvds_ingest`` captures the lanes on the bit and word clocks, aligns them and hands 32-bit words to the core through the ingest FIFO.
2. ``framer`` builds frames and stamps them from the 10 MHz time base.
3. ``striper`` asks ``recording_index`` for the next unit, writes it codeword by codeword into buffers of ``slot_pool`` under one of its 16 unit slots, and submits a PROGRAM to ``tag_engine``.
4. ``tag_engine`` queues the operations of every die, issues descriptors to the eight ``onfi_channel`` instances and routes completions and read data back to their owners.
5. Each channel reads its unit straight from the slot through its BCH encoder onto the bus. Read data goes through the channel's read buffer to ``bch_decoder_pool`` and back through the engine.
6. ``playback`` reads units for the ground station and ``eth_mac`` sends each frame as two UDP datagrams.
7. ``host_port`` and ``register_bus`` carry register accesses, ``clock_reset`` owns every reset, and ``power_fail`` closes down the flash when the supply fails.

The unit boundaries, records and handshakes are fixed in Unit interfaces. What you see at the ports and registers is specified in Interface. Throughput and buffer sizes are derived in Throughput and buffering.

Device budget
-------------

The LFE5U-85F has 83,640 LUT4 in 41,820 slices, 208 DP16KD block RAMs (EBR, 18 Kbit each) and four PLLs. The recorder uses two PLLs and no multiplier. The table holds the estimates of the specification, and the EBR column splits them as the design does. The channels' write buffers live in the slot pool, so 112 of the 120 EBR that the estimate gives the elastic buffer and the channels together sit in the pool, and each channel keeps one EBR for its read buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - EBR (estimate)
     - EBR (design split)
     - Clocks
   * - LVDS ingest, deskew, framing, time stamps
     - 1
     - 2,500
     - 8
     - 10
     - word, core
   * - Elastic stream buffer and striper
     - 1
     - 1,500
     - 48
     - 112
     - core, flash
   * - ONFI channel, page buffer, BCH encoder
     - 8
     - 20,800
     - 72
     - 8
     - flash
   * - Tag engine and completion bitmap
     - 1
     - 4,500
     - 8
     - 8
     - core, flash
   * - BCH decoder
     - 2
     - 9,000
     - 4
     - 4
     - flash
   * - Recording index and bad-block table
     - 1
     - 1,800
     - 6
     - 6
     - core
   * - Gigabit MAC, playback and monitor framing
     - 1
     - 3,000
     - 8
     - 8
     - eth_rx, eth_tx, core
   * - Register bus, host port, power-fail sequencer
     - 1
     - 1,400
     - 0
     - 0
     - mgmt, core
   * - First release
     -
     - 44,500 (53 %)
     - 154 (74 %)
     - 156 (75 %)
     -
   * - AES-256-XTS engine (second release)
     - 1
     - 10,000
     - 0
     - 0
     - core
   * - Second release
     -
     - 54,500 (65 %)
     - 154 (74 %)
     - 156 (75 %)
     -

These counts are estimates. A unit that needs more is built at its real size and the difference is recorded in its run record, and no unit is padded or cut to match the table. The recording index needs more EBR than its estimate because each of its tables has a second read port (see Recording index, section Resources and timing). The ingest needs two more for the block hold that keeps each block until the sync word after it has checked (see Ingest, framer and striper, section Block hold and ingest FIFO).

Latest measured whole design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``make resources`` to measure the design against this table. It synthesizes each row out of context with the same ``synth_ecp5 -nowidelut`` as the whole design, scales one ONFI channel by eight, and sets the whole design beside the sum of the rows and against the device. A CCU2C counts as two LUTs, because it fills both LUT4 of a slice. The measured figures are kept in the run records (Unit resources against the estimates, and the place and route records of the whole recorder) and in robin-ssr, section Status, not in this chapter.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - bit (``clk_bit``)
     - 150 MHz
     - forwarded LVDS clock on the bank 6 pair PCLKT6_0, through ECLKSYNCB
     - IDDRX2F gearing only
   * - word (``clk_word``)
     - 75 MHz
     - CLKDIVF dividing the bit clock by 2
     - lane capture, delay training, bit slip, lane alignment, ingest FIFO write side
   * - core (``clk_core``)
     - 90 MHz
     - PLL A, CLKOP
     - framer, time base, striper, slot pool write side, tag engine, index, playback, register bus, power fail
   * - flash (``clk_flash``)
     - 80 MHz
     - PLL A, CLKOS
     - ONFI channels, BCH encoders and decoders, slot pool read side
   * - eth_rx (``clk_eth_rx``)
     - 125 MHz
     - PHY RXC on the bank 6 pin PCLKT6_1
     - RGMII receive and frame parser
   * - eth_tx (``clk_eth_tx``)
     - 125 MHz
     - PLL B, CLKOP
     - MAC transmit, RGMII transmit, MDIO
   * - mgmt (``clk_mgmt``)
     - 50 MHz
     - oscillator on ULC_GPLL1T_IN (pin A6, bank 0), also the reference of both PLLs
     - QSPI host port, reset controller, clock monitors

The mgmt clock comes straight from the oscillator because the reset controller and the clock monitors must run before either PLL locks.

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - Feedback
     - PFD
     - VCO
     - Outputs
   * - A
     - 5
     - 9
     - CLKOP
     - 10 MHz
     - 720 MHz
     - CLKOP_DIV 8 (90 MHz), CLKOS_DIV 9 (80 MHz)
   * - B
     - 2
     - 5
     - CLKOP
     - 25 MHz
     - 625 MHz
     - CLKOP_DIV 5 (125 MHz)

PLL A divides the 50 MHz reference by 5 and multiplies by 9 in the CLKOP feedback loop, so CLKOP runs at 90 MHz and the VCO at 8 × 90 = 720 MHz. CLKOS divides the same VCO by 9 for 80 MHz. PLL B makes 125 MHz from a 625 MHz VCO. Every CPHASE is its divider less one, so no output is shifted.

The forwarded clock enters on a clock-capable pair and drives the edge clock through ECLKSYNCB. CLKDIVF divides the edge clock by 2 for the word clock, so IDDRX2F delivers four bits per lane per word cycle, 16 bits in all. The mgmt domain controls both primitives. It stops the edge clock with ECLKSYNCB STOP and holds CLKDIVF in reset while the forwarded clock is absent, and it restarts them in the order given in Host port and register bus, section Forwarded-clock monitor.

The word clock is the only divided clock. Every word-domain register and the write side of the ingest FIFO take ``clk_word`` itself at their boundary, and only IDDRX2F sees both the bit and the word clock.

Every pair of clocks is treated as asynchronous, core and flash included, although both come from PLL A.

The whole-design timing of each place and route is in its run record under runs/, and the README gives the latest figures with the commit they come from.

Pins and banks
--------------

The board fixes the banks. The flash channels run at the flash I/O voltage of 1.8 V, so they share no bank with the LVDS lanes on the left side or with the 3.3 V management pins. You can check the rules below against the generated table.

- Bank 0 (top left, 3.3 V) holds the oscillator, the QSPI port, the interrupt, the power-fail input and output, the board reset and the status LEDs.
- Banks 1, 2, 3 and 7 (1.8 V) hold two flash channels each, channels 0 and 1 in bank 1, 2 and 3 in bank 2, 4 and 5 in bank 3, and 6 and 7 in bank 7.
- Every channel keeps its 16 pins in one bank: DQ[7:0], CLE, ALE, WE_N, RE_N, WP_N, CE_N[1:0] and one RB_N wired-OR between its two dies.
- Bank 6 (left lower, 2.5 V) holds the forwarded clock and the four lanes as LVDS pairs with 100 Ω termination, the RGMII port with RXC on a PCLK pin, MDC, MDIO and the PHY reset.
- Bank 8 holds the configuration flash and nothing else.

The design has 163 single-pin ports on 168 of the package's 205 user pins, because the forwarded clock and the four lanes each take the complement pin of their pair. The flash takes 128 pins, LVDS 10, Ethernet and its management 15 (12 RGMII, MDC, MDIO and the PHY reset) and bank 0 another 15. The specification's count of 14 for Ethernet leaves out the PHY reset.

.. list-table:: Pins by bank
   :header-rows: 1

   * - Bank
     - VCCIO
     - Pins used
     - Pins in the bank
   * - 0
     - 3.3 V
     - 15
     - 27
   * - 1
     - 1.8 V
     - 32
     - 33
   * - 2
     - 1.8 V
     - 32
     - 34
   * - 3
     - 1.8 V
     - 32
     - 33
   * - 6
     - 2.5 V
     - 25
     - 33
   * - 7
     - 1.8 V
     - 32
     - 32
   * - 8
     - 3.3 V
     - 0
     - 13
   * - Total
     -
     - 168
     - 205

The flash banks have four spare pins among them, so no flash signal can be added without moving a channel. The pinout is frozen at the first release, and the second release moves no pin and no channel.

The table below is generated by ``flow/pinplan.py`` from the Trellis database and is not edited by hand. ``make pinplan`` regenerates it together with ``constraints/robin_top.lpf``, and the generator stops with an error if a pin is used twice, a port lands outside its bank or a channel spans two banks.

.. include:: generated/pinout.rst

Resets
------

Each domain has its own active-high reset, asserted asynchronously and released by a ``sync_reset`` in its own clock. The reset controller in the mgmt domain requests each one. A domain leaves reset when its clock source is good and its RESET_HOLD bit is clear (see Host port and register bus, section Clocks and resets).

No port accepts a transfer while the logic behind it is in reset. Every ``*_ready`` and ``*_valid`` of a unit in reset is held low, and the host port drops a register access to a domain in reset. Every dual-clock FIFO, every bridge and the slot pool have a two-sided reset. A reset of either side holds the write side not ready and the read side not valid until both sides are out of reset, and both sides then restart from empty. A reset of one side alone never leaves the other side with a stale pointer.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it clears
     - What the other domains see
     - How it recovers
   * - bit and word
     - Lane training, bit slip, lane alignment and the write side of the ingest FIFO. The bit domain has no reset of its own. The mgmt domain stops ECLKSYNCB and holds CLKDIVF in reset whenever the word reset comes from a lost clock.
     - The block hold and the ingest FIFO empty, and their unread words are lost. ``link_locked`` falls in the core, and the framer pads the open unit with fill frames and closes the recording as closed by clock loss. The index writes the journal.
     - The lanes train again, on training blocks if the source sends them and otherwise on the data sync words at mid-range taps. A new recording opens on the next stream start while CONTROL bit 0 is set.
   * - core
     - Framer, time base, striper, tag engine contexts and completion bitmap, index tables, playback, register bus and every core register, power-fail sequencer.
     - No completion is reported for the operations that were outstanding, because their owners are reset too. Each channel drops its descriptors without events, lets the bus cycle in flight end, waits until each die's array is idle, sends FFh to both dies and refuses descriptors until both are ready. The slot pool, the ingest FIFO and the Ethernet FIFOs empty on both sides. A datagram in flight ends on the wire with a bad FCS.
     - The open recording is not closed and its units after the last journal are lost. The index starts empty, so you must load it (COMMAND 3) before you record again. Core registers return to their reset values. Registers in the other domains keep theirs.
   * - flash
     - Channels, trained delay taps and phases, flash timing registers, decoders, read buffers and the flash side of the engine.
     - The engine completes every operation outstanding on any channel with status ABORTED to its owner and frees its slot. The program in a die's cache chain is kept, and the FLUSH after the RESET completes it with its real result. The striper reports each aborted unit, and the index puts it in the gap list. Each channel waits until each die's array is idle before it sends FFh to both dies and takes a descriptor, so FFh never cuts short a program that has already returned its OP_DONE.
     - Every die is reset, and the engine trains it before any other descriptor, because the trained taps and phases are lost. Recording goes on with the next unit and the gap is recorded.
   * - eth_rx
     - Receive MAC, its counters and its copy of the addresses.
     - The message and command FIFOs empty. PAUSE, ARP and control datagrams are not seen during the reset. Transmission goes on.
     - The MAC waits for an idle line, fetches the addresses again from the eth_tx side and then accepts frames.
   * - eth_tx
     - Transmit MAC, pause timer, MDIO transfer, transmit counters.
     - The frame on the wire is cut short and the ground station drops it. The datagram FIFO empties on both sides, and playback goes on with the next whole datagram. ``tx_paused`` falls.
     - The addresses, ports and PHY control keep their values, so the link stays up.
   * - mgmt
     - Host port, reset controller, clock monitors, RESET_HOLD.
     - Every other domain is reset too, because the reset controller requests all of them while it is in reset.
     - ``board_reset_n`` releases the mgmt domain, and each domain follows as its clock becomes good.

The host port sees each domain's reset through a view that asserts with the request and releases three mgmt cycles after the domain's own reset has released. An access in the first cycles after a release is therefore either dropped with status bit 2 set or executed exactly once, never held and executed later. The core-only and flash-only aborts are described in section Scheduling and recovery rules below.

.. _spec-crossings:

Clock crossings
---------------

Every signal that crosses between clocks goes through one of four structures:

- ``sync_bit``: two flip-flops on a single bit, the first named ``*_meta``. The host port's reset view uses three.
- ``sync_reset``: asynchronous assertion and release after two edges of the receiving clock.
- ``handshake_bridge``: a four-phase request and acknowledge, each level through ``sync_bit``, with the request and response data held still while it crosses.
- ``async_fifo``: Gray-coded pointers through ``sync_bit`` on every bit, with a two-sided reset.

nextpnr does not honour ``set_false_path`` and does not time paths between unrelated clocks. ``flow/report.py`` therefore reads every routed arc between flip-flops on different clocks from the post-route netlist. An arc fails when it does not end in one of the crossing structures above, or when its routed delay exceeds one period of the faster of its two clocks. The bound keeps the skew across a Gray pointer or a bridge's data word below one receiving cycle, so the receiver never samples a word that is half old and half new.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
     - Bound
   * - pins
     - mgmt
     - ``board_reset_n``
     - ``sync_reset``
     - none (pin)
   * - pins
     - mgmt
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io[3:0]``
     - ``sync_bit`` each
     - none (pin)
   * - PLLs
     - mgmt
     - ``pll_a_locked``, ``pll_b_locked``
     - ``sync_bit`` each
     - none (PLL output)
   * - word
     - mgmt
     - 4-bit Gray count of word cycles
     - ``sync_bit`` each
     - 13.3 ns
   * - eth_rx
     - mgmt
     - 4-bit Gray count of RXC cycles
     - ``sync_bit`` each
     - 8.0 ns
   * - mgmt
     - word, core, flash, eth_rx, eth_tx
     - reset requests
     - ``sync_reset`` in each domain
     - one period of the faster clock
   * - word, core, flash, eth_rx, eth_tx
     - mgmt
     - domain resets (reset view)
     - ``sync_bit``, three stages
     - one period of the faster clock
   * - mgmt
     - bit, word
     - ``eclk_stop``, ``clkdiv_reset``
     - ECLKSYNCB STOP and CLKDIVF RST, sequenced 16 mgmt cycles apart
     - not a data path
   * - mgmt
     - core
     - host register access and its answer
     - ``handshake_bridge``
     - 11.1 ns
   * - core
     - mgmt
     - ``interrupt_pending``
     - ``sync_bit``
     - 11.1 ns
   * - core
     - flash, eth_tx, eth_rx
     - register access and its answer
     - ``handshake_bridge`` each
     - 11.1, 8.0, 8.0 ns
   * - flash, eth_tx, eth_rx
     - core
     - remote reset view
     - ``sync_reset`` each
     - 11.1, 8.0, 8.0 ns
   * - word
     - core
     - link words with start and gap flags
     - ``async_fifo``, 34 bits by 1,024
     - 13.3 ns
   * - word
     - core
     - ``locked``, lock-lost toggle
     - ``sync_bit`` each
     - 13.3 ns
   * - word
     - core
     - ingest status snapshot
     - ``handshake_bridge``
     - 13.3 ns
   * - word, core
     - core, word
     - ingest FIFO hold
     - ``sync_reset`` on each side
     - 13.3 ns
   * - core
     - flash
     - slot fill counts, sixteen of 7 bits
     - Gray code, one step per cycle, ``sync_bit`` each
     - 12.5 ns
   * - flash
     - core
     - codewords read, for early buffer return
     - ``async_fifo``, 10 bits by 16
     - 11.1 ns
   * - core
     - flash
     - slot data and codeword map
     - dual-clock EBR, read only after its fill count has crossed
     - 12.5 ns
   * - core, flash
     - flash, core
     - slot pool hold
     - ``sync_reset`` on each side
     - 12.5 ns
   * - core
     - flash
     - descriptors, one FIFO per channel
     - ``async_fifo``
     - 12.5 ns
   * - flash
     - core
     - events, one FIFO per channel, and decoded read data
     - ``async_fifo``
     - 12.5 ns
   * - core
     - flash
     - ``preempt[15:0]``, and the core reset as ``peer_reset``
     - ``sync_bit`` each
     - 12.5 ns
   * - flash
     - core
     - the flash reset, for the engine's abort
     - ``sync_bit``
     - 12.5 ns
   * - core
     - flash
     - ``write_protect``
     - ``sync_bit``
     - 12.5 ns
   * - pin
     - core
     - ``power_fail_n``
     - ``sync_bit``
     - none (pin)
   * - core
     - eth_tx
     - datagram words
     - ``async_fifo``, 34 bits by 16
     - 8.0 ns
   * - eth_rx
     - eth_tx
     - ARP requests
     - ``async_fifo``, 80 bits by 4
     - 8.0 ns
   * - eth_rx
     - eth_tx
     - PAUSE requests
     - ``async_fifo``, 16 bits by 4
     - 8.0 ns
   * - eth_rx
     - core
     - control datagrams
     - ``async_fifo``, 104 bits by 4
     - 8.0 ns
   * - eth_tx
     - eth_rx
     - addresses and control port
     - ``handshake_bridge``
     - 8.0 ns
   * - eth_tx
     - core
     - ``paused``
     - ``sync_bit``
     - 8.0 ns
   * - pin
     - eth_tx
     - MDIO input
     - ``sync_bit``
     - none (pin)
   * - pin
     - flash
     - RB_N of each channel
     - two flip-flops in ``onfi_channel``
     - none (pin)

The rows for descriptors, events, decoded data, ``preempt``, ``peer_reset`` and the engine's view of the flash reset belong to the tag engine. They are taken from its RTL, with descriptor and event FIFOs of four entries and a decoded-data FIFO of 16 entries of 34 bits.

Data formats
------------

The link, frame, codeword, page, stripe map, journal and datagram formats are defined in Data formats. The points that the reference model had to settle are listed there in section Decisions.

NAND die
--------

The die model and every throughput figure use the values below. Every one of them is assumed, because no part has been chosen, and each must be checked against the data sheet of the part on the board.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Status
   * - Interface
     - ONFI asynchronous, timing mode 4 (25 ns cycle), CE_N don't-care during data input and output
     - assumed
   * - Organization
     - 256 Gbit, 2 planes, 2,048 blocks per plane, 512 pages per block, 16,384 + 2,208 byte pages
     - assumed
   * - tR
     - 75 µs maximum
     - assumed
   * - tPROG
     - 1.3 ms typical, 2.6 ms maximum
     - assumed
   * - tBERS
     - 3.8 ms typical, 10 ms maximum
     - assumed
   * - Operations
     - two-plane program and read, cache program, read status enhanced (78h), reset
     - assumed

Power fail, clock loss and boot
-------------------------------

Power fail
~~~~~~~~~~

When ``power_fail_n`` falls, the recorder stops taking data, issues no new program except the index's, lets the programs in flight finish, writes the journal page to both copies at once, drives every WP_N low and raises ``power_fail_done``. Under ``pf_quiesce`` the engine raises ``preempt`` for every die that is reading or erasing, so reads end at a codeword boundary and an ERASE already on the bus is aborted (see Tag engine, section Power fail). The sequence, its parameters and its worst-case timeline against the 10 ms of hold-up are derived in Power fail, sections Sequence and Timeline. The timeline assumes that the journal gets its two slots, one for each copy, at once. At power fail the striper fills the rest of its open unit with zeros and stops, so the unit's PROGRAM can finish and slots free within one unit transfer while dies 0 and 13 are still busy. The recording then ends at its last whole unit (see Recording index, section Closing on power fail). The engine flushes an index program as soon as its OP_DONE arrives with no program behind it, so the journal's result is known when its program ends and not at the idle flush.

Clock loss
~~~~~~~~~~

The mgmt domain watches the word clock through its Gray count. It declares the forwarded clock lost in either of two cases:

- the count has not moved for 100 mgmt cycles (2 µs), or
- a window of 64 mgmt cycles (1.28 µs), which should hold 96 word cycles, holds fewer than 93.

The second test catches a dropout that is too short for the first. A dropout of 0.99 µs is 149 bit-clock cycles, or 298 bits per lane, so the word boundary moves by two bits while the clock is back within 2 µs. It removes 74 word cycles, at least 37 of them from one window.

On a loss the word domain is held in reset, and the core sees ``link_locked`` fall. The framer pads the open unit with fill frames, sets the last flag and closes the recording as closed by clock loss, and the index writes the journal. While the clock is lost, the mgmt domain keeps restarting ECLKSYNCB and CLKDIVF and counts the word cycles after each restart. Once four windows in a row are good (5.1 µs), it releases the word domain, and a new recording opens once the lanes are aligned. No other domain is reset.

The ingest also checks the sync word at the start of every block of 1,024 link words, and passes a block on only after the sync word after it has checked. A missing sync word drops the block before it and the block that it starts, and the next frame carries the gap flag. A second miss in a row ends the lock, which closes the recording in the same way. This catches a slip of the word boundary that leaves the clock count within its window.

Boot
~~~~

At power-up the device loads from address 0 of the configuration flash. ``ecppack --bootaddr`` only sets the address that the device loads from at its next reconfiguration, so it cannot by itself give a golden image with fallback, and neither image is packed with it. The configuration flash therefore uses the ECP5 dual-boot layout. The recorder image sits at address 0 and is rewritten by every update. The golden image sits at a fixed upper address that no update touches. The flow writes a jump to the golden image in the last page of the flash, where the configuration logic looks after a failed load. The addresses, the jump frame, the image builder and its test are given in Configuration flash and boot.

The layout was to be taken from the ECP5 and ECP5-5G sysCONFIG Usage Guide. A search of the available reference material did not find the guide's dual-boot section, so no section of it is cited, and the layout is not yet checked against it. No device has booted the image.

External interface timing
-------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ONFI, eight channels at 40 MT/s
     - ONFI bus timing budget
   * - RGMII at 125 MHz
     - RGMII timing budget
   * - LVDS, four lanes at 300 Mb/s
     - LVDS and QSPI timing budgets, section LVDS lanes
   * - QSPI at 10 MHz
     - LVDS and QSPI timing budgets, section QSPI host port
   * - MDIO
     - RGMII timing budget, section MDIO
   * - power-fail input, LEDs, interrupt, board reset
     - asynchronous, synchronized on entry or driven from a flip-flop, no budget needed

.. _spec-rules:

Scheduling and recovery rules
-----------------------------

The rules below are what the throughput figures and the design review rely on. The tag engine and the channels implement the first two, the index the third, the mgmt domain the fourth and sixth, and the engine and the channels the fifth.

Read admission
~~~~~~~~~~~~~~

A read runs only in a window of its die, as Throughput and buffering, section Read windows, derives. The engine keeps these rules:

1. A FLUSH that ends a die's cache chain for a waiting READ is issued ahead of the die's next unit if ASSUMED_TR and four codeword times still fit before that unit is due, counted from the later of two times: now, or the predicted end of the die's array program (ASSUMED_TPROG after its last program OP_DONE). It is also issued once ASSUMED_TPROG_TYPICAL has passed since that OP_DONE, if the same times fit from now. Such a FLUSH can still be running when the unit becomes due, and rule 4 then applies to it as to a read. Once the unit is due and is the die's only queued PROGRAM, a striper's accepted after the READ, the FLUSH is issued if ASSUMED_TPROG, ASSUMED_TR and four codeword times fit within READ_SLACK of the unit's acceptance and the late budget allows. The unit is then late from that FLUSH, and the READ goes ahead of it. Otherwise the READ waits, and the die keeps its cache chain.
2. A READ is issued on an idle die with no program result pending, while fewer than READ_LIMIT dies read, and only if ASSUMED_TR and four codeword times fit before the window closes. The window closes READ_SLACK after the die's next unit is due, which is the striper's last PROGRAM plus one unit time (215 µs) for every die between.
3. If a striper PROGRAM is already queued on the die and was accepted after the READ, the READ may still go first, if the PROGRAM has waited less than READ_SLACK minus ASSUMED_TR and four codeword times and the late budget allows one more late unit. The die's unit is then late.
4. When a striper PROGRAM arrives for a die that is reading, no other PROGRAM is queued on the die, and every ERASE accepted before it has ended, the unit is late and ``preempt`` rises READ_SLACK after the PROGRAM's acceptance, if the late budget allows. The same holds for a die that runs a FLUSH for a READ, if the predicted end of its array program, ASSUMED_TR and four codeword times also come within READ_SLACK of the acceptance, because a FLUSH that cannot end in time would make the unit late for no read. A READ whose FLUSH ends before that deadline goes ahead of the unit. Otherwise, and for every PROGRAM of the index or the host, ``preempt`` rises at once. A die that is late already keeps its first deadline.
5. The late budget is LATE_LIMIT units (4). Late units and journal slots lent to the index count against it until their last codeword has left the pool. A lend waits until the budget has room for it, and while a lend waits no new unit becomes late.
6. A playback READ, and the FLUSH for it, is not issued while the playback has no room for the die's next codeword (``read_room``), so a PAUSE from the ground station makes no unit late.

A READ whose window does not come stays queued, and the playback slows. Recording never waits for a read beyond READ_SLACK and the codeword in progress.

Read preemption
~~~~~~~~~~~~~~~

When ``preempt`` rises for a reading die, the channel stops the read at the next codeword boundary and returns READ_PREEMPTED with the first codeword not delivered, and the engine keeps the rest of the READ at the head of the die's queue. A read that waits for read buffer space, because its owner is not draining (for example during a long PAUSE from the ground station), ends at once, and so does a reissued read that has not yet captured a codeword. READ_PREEMPTED may therefore name the READ's own first codeword, and the READ then restarts unchanged. The delivered-codeword count survives every preemption, so the READ completes after exactly its original count.

A FLUSH issued for a READ is preempted by the same rules. It only polls 78h, so the channel ends it between two polls and answers ABORTED, and the die is left as it was. The engine keeps the die's cache chain with its program result pending, as before the FLUSH, and the due PROGRAM runs next as a cache program whose OP_DONE carries that result. A FLUSH issued under ``pf_quiesce``, or one that ends the chain of an index program, is never preempted, and ``preempt`` stays low for a FLUSH while ``pf_quiesce`` is high.

While ``pf_quiesce`` is high the engine issues no READ or ERASE, raises ``preempt`` for every die that is reading, and raises it for every die that is erasing, which the channel takes as an abort of the ERASE. A queued ERASE completes ABORTED without being issued, so the programs queued behind it, the index's journal page among them, can run. An owner must not program a block pair whose ERASE ended ABORTED, as after a flash reset.

Bulk erase
~~~~~~~~~~

Bulk erase is an explicit host command (COMMAND 2) and never part of starting a recording. It is refused while a recording is open. A new recording starts at the next erased unit after the last one, and recording stops with media full when no erased unit is left.

Short forwarded-clock dropout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A dropout that removes more than a few word cycles from a 1.28 µs window is a clock loss (see Clock loss above), even when the clock is back before the 2 µs stop test would fire. A shorter slip of the word boundary is caught by the sync-word check. Either way the open recording is closed and a new one opens after realignment.

Aborts on a core-only or flash-only reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the core or the flash domain alone ends every outstanding operation on both sides, and every die is reset before it takes new work. On a flash reset the engine completes every busy operation with status ABORTED, except the program in each die's cache chain, which the FLUSH after the RESET completes. It empties the queues of every die, moves every die's epoch on and sends RESET and then TRAIN as the first two descriptors to each die. An owner must not build on an ERASE that a flash reset aborted. On a core reset the engine and every owner are reset together, so no completion is reported. Each channel drops its descriptors without events and resets both dies with FFh, and the engine issues only RESETs and TRAINs until every die has completed its RESET and a drain of 91 µs has passed, which clears codewords from before the reset out of the decoders. In both cases no status or event from before the reset can complete an operation issued after it. The details are in Tag engine, section Resets.

RXC monitor
~~~~~~~~~~~

The mgmt domain counts RXC through its Gray count. When the count has not moved for 50 mgmt cycles (1 µs), it asserts the eth_rx reset, so a register access to the eth_rx block is dropped at once instead of waiting on a clock that does not run. The reset is released after RXC has run for 255 mgmt cycles (5.1 µs).
