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

The unit boundaries and records are fixed in Unit interfaces, the formats on the link, the flash and the Ethernet port in Data formats, and what you see at the ports and registers in Interface. Throughput and buffer sizes are derived in Throughput and buffering.

Device budget
-------------

The LFE5U-85F has 83,640 LUT4, 208 DP16KD block RAMs (EBR) and four PLLs. The recorder uses two PLLs and no multiplier. The table holds the estimates of the specification.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUTs
     - EBR
     - Clocks
   * - LVDS ingest, deskew, framing, time stamps
     - 1
     - 2,500
     - 8
     - word, core
   * - Elastic stream buffer and striper
     - 1
     - 1,500
     - 48
     - core, flash
   * - ONFI channel, page buffer, BCH encoder
     - 8
     - 20,800
     - 72
     - flash
   * - Tag engine and completion bitmap
     - 1
     - 4,500
     - 8
     - core, flash
   * - BCH decoder
     - 2
     - 9,000
     - 4
     - flash
   * - Recording index and bad-block table
     - 1
     - 1,800
     - 6
     - core
   * - Gigabit MAC, playback and monitor framing
     - 1
     - 3,000
     - 8
     - eth_rx, eth_tx, core
   * - Register bus, host port, power-fail sequencer
     - 1
     - 1,400
     - 0
     - mgmt, core
   * - First release
     -
     - 44,500 (53 %)
     - 154 (74 %)
     -
   * - AES-256-XTS engine (second release)
     - 1
     - 10,000
     - 0
     - core
   * - Second release
     -
     - 54,500 (65 %)
     - 154 (74 %)
     -

A unit that needs more than its estimate is built at its real size, and no unit is padded or cut to match the table. The channels' write buffers live in the slot pool, so 112 of the 120 EBR that the estimate gives the elastic buffer and the channels sit in the pool, and each channel keeps one EBR for its read buffer. Playback needs one EBR for each of its seventeen frame buffers, more than the Ethernet row gives (Ethernet playback, section Storage), and the ingest needs two more for the block hold (Ingest, framer and striper, section Block hold and ingest FIFO).

``make resources`` synthesizes each row out of context with the same ``synth_ecp5 -nowidelut`` as the whole design, scales one ONFI channel by eight, and sets the whole design beside the sum of the rows. A CCU2C counts as two LUTs, because it fills both LUT4 of a slice. The measured figures are in the run records and in robin-ssr, section Status. At the release candidate e1d0c1f the whole design takes 56,554 LUT equivalents and 165 EBR, and after packing 63,031 of the 83,640 logic cells (75 %). The second release's 10,000 LUTs of AES would bring the logic cells to about 87 % and leave about 10,600 free, with the EBR unchanged at 79 % (run record Release runs of e1d0c1f).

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
     - lane capture and alignment, ingest FIFO write side
   * - core (``clk_core``)
     - 90 MHz
     - PLL A, CLKOP
     - framer, striper, slot pool write side, tag engine, index, playback, register bus, power fail
   * - flash (``clk_flash``)
     - 80 MHz
     - PLL A, CLKOS
     - ONFI channels, BCH, slot pool read side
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
     - oscillator on pin A6 (ULC_GPLL1T_IN), reference of both PLLs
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

Every CPHASE is its divider less one, so no output is shifted.

IDDRX2F delivers four bits per lane in every word cycle. The word clock is the only divided clock. Every word-domain register and the write side of the ingest FIFO take ``clk_word`` itself at their boundary, and only IDDRX2F sees both the bit and the word clock.

Every pair of clocks is treated as asynchronous, core and flash included, although both come from PLL A.

Pins and banks
--------------

The flash channels run at 1.8 V, so they share no bank with the LVDS lanes on the left side or with the 3.3 V management pins.

- Bank 0 (3.3 V) holds the oscillator, the QSPI port, the interrupt, the power-fail input and output, the board reset and the status LEDs.
- Banks 1, 2, 3 and 7 (1.8 V) hold channels 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
- Every channel keeps its 16 pins in one bank: DQ[7:0], CLE, ALE, WE_N, RE_N, WP_N, CE_N[1:0] and one RB_N wired-OR between its two dies.
- Bank 6 (left lower, 2.5 V) holds the forwarded clock and the four lanes as LVDS pairs with 100 Ω termination, the RGMII port with RXC on a PCLK pin, MDC, MDIO and the PHY reset.
- Bank 8 holds the configuration flash and nothing else.

The design uses 168 of the package's 205 user pins: 128 for the flash, 10 for LVDS, 15 for Ethernet (12 RGMII, MDC, MDIO and the PHY reset) and 15 in bank 0. The specification's count of 14 for Ethernet leaves out the PHY reset.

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

The flash banks have four spare pins among them, so no flash signal can be added without moving a channel. The pinout is frozen at the first release.

The table below is generated by ``flow/pinplan.py`` from the Trellis database. ``make pinplan`` regenerates it together with ``constraints/robin_top.lpf``, and the generator stops with an error if a pin is used twice, a port lands outside its bank or a channel spans two banks.

.. include:: generated/pinout.rst

Floorplan
---------

The constraints place pins, I/O standards and clocks and nothing else. ``constraints/robin_top.lpf`` holds no region or group, so nextpnr places every unit itself (``--placer static``, committed seed 4). ``flow/committed_seed`` holds the committed seed for ``flow/pnr.sh``, ``flow/seeds.sh`` and the Makefile. ``make seeds`` fails when the committed seed does not route or misses a clock, hold, crossing or pin, and only the other three seeds can be classified against a listed closure miss. The figure is seed 4 of the run record Recording index: failed load, cut search reads and media numbers, which meets every clock. ``flow/report.py`` draws it with one dot per tile. x runs from 0 at the left edge to 126 at the right, and y from 0 at the top edge to 95 at the bottom, in nextpnr's tile coordinates. The dark rows are the block RAM rows.

.. figure:: ../runs/2027-01-01-index-faults/placement.png

   Placement of seed 4. The colours are those of the table below. Grey is the register bus, host port, power-fail sequencer, reset trees and slices.

The pins fix the frame of the floorplan:

- Bank 0 (QSPI, the 50 MHz clock, power fail and the LEDs) lies on the top edge at x 4 to 18.
- Bank 1 (channels 0 and 1) lies on the top edge at x 69 to 121.
- Banks 2 and 3 (channels 2 to 5) lie on the right edge at y 11 to 92.
- Bank 7 (channels 6 and 7) lies on the left edge at y 11 to 44.
- Bank 6 (the LVDS lanes at y 47 to 56 and RGMII at y 47 to 86) lies on the left edge below bank 7.

The table is generated by ``flow/floorplan.py`` from the unit table that ``flow/report.py`` writes beside the picture. A unit's region is the third of the device that holds the centre of its logic cells.

.. include:: generated/floorplan.rst

Each unit lands where its pins and its block RAM pull it:

- Channels 1 to 5 sit in the upper and middle right against banks 1 to 3, and channels 0, 6 and 7 in the upper centre below the top edge. Seven of the channels' eight read-buffer EBR are in the row at y 70, below their logic, and one is in the row at y 22.
- The slot pool's 114 EBR take 47 in the row at y 22, 50 at y 46 and 17 at y 70, because no smaller part of the device holds them (Ingest, framer and striper, section Slot pool). Its logic sits in the upper centre, with the striper to its lower left.
- The tag engine takes the upper left, between bank 7 and channels 6 and 7.
- The two BCH decoders spread along the bottom of the device, most of it on the right.
- The ingest, the framer and the Ethernet MAC sit on the left beside bank 6, where the LVDS and RGMII pins are, with the MAC below the ingest and playback in the lower left. The recording index sits in the centre, right of the framer, with six of its seven EBR in the row at y 70.
- The engine sits in the lower right and the decryptor in the lower centre, and all 32 of their EBR are in the bottom row at y 82.

No unit is constrained to a region. Regions for the engine, the decryptor, the decoders and the block RAM rows were tried on the second release and did not help the router (run record Closure attempts of the second release).

The seeds that fail show where the routes are long. On seed 1 of the same record the core misses at 87.2 MHz from the striper's current slot into the reset input of ``release_slot``, 11.46 ns with 7.91 ns of wire, and on seed 3 at 89.2 MHz from a core reset leaf into the enable of the engine's ``copy_complete``, 11.21 ns with 9.02 ns of wire. The worst core path of seed 4 is the striper's, 10.56 ns with 7.23 ns of wire, and its worst flash path runs from the write-protect synchronizer into channel 4, 11.18 ns with 9.53 ns of wire. The figures of each seed are in the run record.

Resets
------

Each domain has its own active-high reset, asserted asynchronously and released by a ``sync_reset`` in its own clock. The reset controller in the mgmt domain releases a domain when its clock source is good and its RESET_HOLD bit is clear (Host port and register bus, section Clocks and resets).

No port accepts a transfer while the logic behind it is in reset. Every ``*_ready`` and ``*_valid`` of a unit in reset is held low, and the host port drops a register access to a domain in reset. The three completion slices between the tag engine and its owners are the one exception. Their ``in_ready`` stays high in reset, because the engine and the slices reset on the same edge, the engine offers no completion after that edge, and both sides drop a completion handed over in the first reset cycle (Tag engine, section Core reset). Every dual-clock FIFO, every bridge and the crossings of the slot pool have a two-sided reset. A reset of either side holds the write side not ready and the read side not valid until both sides are out of reset, and both sides then restart from empty.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain
     - What it clears
     - What the other domains see
     - How it recovers
   * - bit and word
     - Lane training, bit slip, lane alignment, the block hold and the write side of the ingest FIFO. The bit domain has no reset of its own, and after a lost clock ECLKSYNCB and CLKDIVF are held as well.
     - Every word that reached the block hold before the clock stopped is read out of the hold and the ingest FIFO by the core (Ingest, framer and striper, section Clock loss). ``link_locked`` then falls, the framer pads the open unit and closes the recording as closed by clock loss, and the index writes the journal.
     - The lanes train again, on training blocks if the source sends them and otherwise on the data sync words at the last trained taps, which the reset keeps (tap 64 on every lane before the first training). A new recording opens on the next stream start while CONTROL bit 0 is set.
   * - core
     - Every core unit and core register.
     - No completion is reported for the operations that were outstanding, because their owners are reset too. Each channel drops its descriptors without events and resets both dies (ONFI channel, section Resets). The slot pool, the ingest FIFO and the Ethernet FIFOs empty on both sides. A datagram in flight ends on the wire with a bad FCS.
     - The engine resets and trains every die before other work (Tag engine, section Core reset). The open recording is not closed and its units after the last journal are lost. The index starts empty, so you must load it (COMMAND 3) before you record again, and the load places the next unit past every unit of the lost recording that reached flash (Recording index, section Load after a cut recording). Registers in the other domains keep their values.
   * - flash
     - Channels with their trained taps and phases, flash timing registers, decoders and the flash side of the engine.
     - The engine completes every outstanding operation with status ABORTED, apart from the program in a die's cache chain (Tag engine, section Flash reset). The striper reports each aborted unit, and the index puts it in the gap list when it is next idle, after any journal page in progress, so a playback started before that reads the unit.
     - Every die is reset and trained again, because the trained taps and phases are lost. Recording goes on with the next unit and the gap is recorded.
   * - eth_rx
     - Receive MAC, its counters and its copy of the addresses.
     - The receive FIFOs and the control datagram bridge empty, and PAUSE, ARP and control datagrams are not seen. Transmission goes on.
     - The MAC waits for an idle line and fetches the addresses again from the eth_tx side (Ethernet playback, section Resets).
   * - eth_tx
     - Transmit MAC, pause timer, MDIO transfer, transmit counters.
     - The frame on the wire is cut short, the datagram FIFO empties, and playback goes on with the next whole datagram. ``tx_paused`` falls.
     - The addresses, ports and PHY control keep their values, so the link stays up.
   * - mgmt
     - Host port, reset controller, clock monitors, RESET_HOLD.
     - Every other domain is reset too.
     - ``board_reset_n`` releases the mgmt domain, and each domain follows as its clock becomes good.

What a host access sees in the first cycles after a domain's release is given in Interface, section When requests meet.

.. _spec-crossings:

Clock crossings
---------------

Every signal that crosses between clocks goes through one of five structures, or through the slot pool or the ``dual_clock_ram`` of ``ingest_hold``, which are dual-clock EBR with their pointers crossed by the structures below:

- ``sync_bit``: two flip-flops on a single bit, the first named ``*_meta`` and fed straight from a flip-flop of the sending domain, a pin or a PLL lock output. The host port's reset view uses three.
- ``sync_reset``: asynchronous assertion and release after two edges of the receiving clock.
- ``handshake_bridge``: a four-phase request and acknowledge, each level through ``sync_bit``, with the request and response data held still while it crosses.
- ``async_fifo``: Gray-coded pointers through ``sync_bit`` on every bit, with a two-sided reset.
- ``fifo_bank``: eight FIFOs of two entries in one LUT RAM, with the pointers and reset of ``async_fifo`` for each, and a register for each head, which is loaded only after its pointer has crossed.

nextpnr does not time paths between unrelated clocks, so ``flow/report.py`` reads every routed arc between flip-flops on different clocks from the post-route netlist. An arc fails when it neither starts nor ends in one of the structures above, the slot pool or ``dual_clock_ram``, when it reaches the first flip-flop of a ``sync_bit`` through logic or from a LUT RAM, or when its routed delay exceeds one period of the faster of its two clocks (11.1 ns between core and flash, for example). Logic ahead of a synchronizer can pass a glitch of its inputs, such as a state decode caught between two codes, into the receiving domain. The bound keeps the skew across a Gray pointer or a bridge's data word below one receiving cycle. A cell counts as part of a structure when the RTL file that defined it is that structure's own, and by its instance name only when synthesis took it from a library map such as the LUT RAM's, because a flip-flop elsewhere can take its name from a synchronizer's port net. The ``report`` stage of CI runs the check on the planted cases in ``tests/cases/crossings`` and fails unless the renamed flip-flop, a library cell outside every structure, an arc over its bound and the two arcs into a synchronizer through logic and from a LUT RAM are each reported.

Because the routed check comes late, ``flow/check_syncs.py`` applies the synchronizer rule to the synthesized netlist in the ``syncs`` stage of CI. It finds each ``sync_bit`` instance from the netlist's scope cells and fails every first flip-flop whose input is driven by logic, naming the flip-flops and pins behind that logic. A ``sync_reset`` is not judged, because its input asserts the reset asynchronously and is the OR of the resets it combines. The ``report`` stage also synthesizes ``tests/cases/crossings/syncs.v`` and fails unless the check passes its good module and reports both synchronizers of its bad one, one fed from a decode of a two-bit state and one from an inverted pin. Inputs from pins and PLL lock outputs have no bound, and ``eclk_stop`` and ``clkdiv_reset`` are not data paths.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Structure
   * - pins
     - mgmt
     - ``board_reset_n``
     - ``sync_reset``
   * - pins
     - mgmt
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io[3:0]``
     - ``sync_bit`` each
   * - PLLs
     - mgmt
     - ``pll_a_locked``, ``pll_b_locked``
     - ``sync_bit`` each
   * - word
     - mgmt
     - 4-bit Gray count of word cycles
     - ``sync_bit`` each
   * - eth_rx
     - mgmt
     - 4-bit Gray count of RXC cycles
     - ``sync_bit`` each
   * - mgmt
     - word, core, flash, eth_rx, eth_tx
     - reset requests
     - ``sync_reset`` in each domain
   * - word, core, flash, eth_rx, eth_tx
     - mgmt
     - domain resets (reset view)
     - ``sync_bit``, three stages
   * - mgmt
     - bit, word
     - ``eclk_stop``, ``clkdiv_reset``
     - ECLKSYNCB STOP and CLKDIVF RST, sequenced 16 mgmt cycles apart
   * - mgmt
     - core
     - host register access and its answer
     - ``handshake_bridge``
   * - core
     - mgmt
     - ``interrupt_pending``
     - ``sync_bit``
   * - core
     - flash, eth_tx, eth_rx
     - register access and its answer
     - ``handshake_bridge`` each
   * - flash, eth_tx, eth_rx
     - core
     - remote reset view
     - ``sync_reset`` each
   * - word
     - core
     - link words with start and gap flags
     - ``dual_clock_ram`` in ``ingest_hold``, 34 bits by 2,048, with Gray-coded pointers through ``sync_bit`` on every bit, as in ``async_fifo``
   * - word
     - core
     - ``ingest_hold`` write pointer and word-clock toggle, read only after the toggle has been still for three core cycles
     - ``sync_bit`` each
   * - word
     - core
     - ``locked``, lock-lost toggle
     - ``sync_bit`` each
   * - word
     - core
     - ingest status snapshot
     - ``handshake_bridge``
   * - word, core
     - core, word
     - ``ingest_hold`` clear request and word reset view
     - ``sync_reset`` on each side
   * - core
     - flash
     - slot fill counts, sixteen of 7 bits
     - Gray code, one step per cycle, ``sync_bit`` each
   * - flash
     - core
     - codewords read, for early buffer return
     - ``async_fifo``, 10 bits by 16
   * - core
     - flash
     - slot data and codeword map
     - dual-clock EBR, read only after its fill count has crossed
   * - core, flash
     - flash, core
     - slot pool hold
     - ``sync_reset`` on each side
   * - core
     - flash
     - descriptors, one FIFO per channel
     - ``fifo_bank``, 50 bits by 2 for each channel
   * - flash
     - core
     - events, one FIFO per channel
     - ``async_fifo``, 28 bits by 4
   * - flash
     - core
     - decoded read data
     - ``async_fifo``, 34 bits by 16
   * - core
     - flash
     - ``preempt[15:0]``, and the core reset as ``peer_reset``
     - ``sync_bit`` each
   * - flash
     - core
     - the flash reset, for the engine's abort
     - ``sync_bit``
   * - core
     - flash
     - ``write_protect``
     - ``sync_bit``
   * - pin
     - core
     - ``power_fail_n``
     - ``sync_bit``
   * - core
     - eth_tx
     - datagram words
     - ``async_fifo``, 34 bits by 16
   * - eth_rx
     - eth_tx
     - ARP requests
     - ``async_fifo``, 80 bits by 4
   * - eth_rx
     - eth_tx
     - PAUSE requests
     - ``async_fifo``, 16 bits by 4
   * - eth_rx
     - core
     - control datagrams
     - ``handshake_bridge``, 104 bits
   * - eth_tx
     - eth_rx
     - addresses and control port
     - ``handshake_bridge``
   * - eth_tx
     - core
     - ``paused``
     - ``sync_bit``
   * - pin
     - eth_tx
     - MDIO input
     - ``sync_bit``
   * - pin
     - flash
     - RB_N of each channel
     - two flip-flops in ``onfi_channel``

NAND die
--------

The die model and every throughput figure use the values below. Every one is assumed, because no part has been chosen, and must be checked against the data sheet of the part on the board.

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
   * - Reset (FFh)
     - 5 µs idle or reading, 10 µs programming, 500 µs erasing
     - assumed, the ONFI maximum
   * - Operations
     - two-plane program and read, cache program, read status enhanced (78h), reset
     - assumed

Power fail, clock loss and boot
-------------------------------

Power fail
~~~~~~~~~~

When ``power_fail_n`` falls, the recorder finishes the programs in flight, writes the journal to both copies, drives every WP_N low and raises ``power_fail_done`` within the 10 ms of hold-up. The sequence and its timeline are in Power fail, the engine's part in Tag engine, section Power fail, and the end of the open recording in Recording index, section Closing on power fail.

Clock loss
~~~~~~~~~~

The mgmt domain watches the word clock through its Gray count. It declares the forwarded clock lost in either of two cases:

- the count has not moved for 100 mgmt cycles (2 µs), or
- a window of 64 mgmt cycles (1.28 µs), which should hold 96 word cycles, holds fewer than 93.

The second test catches a dropout that is too short for the first. A dropout of 0.99 µs is 149 bit-clock cycles, or 298 bits per lane, so the word boundary moves by two bits while the clock is back within 2 µs. It removes 74 word cycles, at least 37 of them from one window.

On a loss the word domain is held in reset, which closes the open recording as the reset table above describes. While the clock is lost, the mgmt domain keeps restarting ECLKSYNCB and CLKDIVF (Host port and register bus, section Forwarded-clock monitor) and counts the word cycles after each restart. Once four windows in a row are good (5.1 µs), it releases the word domain, and a new recording opens once the lanes are aligned. No other domain is reset.

The ingest also drops a block whose sync word missed and ends the lock at a second miss in a row (Ingest, framer and striper, section LVDS ingest), which closes the recording in the same way. This catches a slip of the word boundary that leaves the clock count within its window.

RXC monitor
~~~~~~~~~~~

When the Gray count of RXC has not moved for 50 mgmt cycles (1 µs), the mgmt domain asserts the eth_rx reset, so a register access to the eth_rx block is dropped at once instead of waiting on a stopped clock. The release is given in Host port and register bus, section Clocks and resets.

Boot
~~~~

The device loads the recorder image from address 0 of the configuration flash and falls back to a golden image through a jump in the last page. The layout and its open points are in Configuration flash and boot.

External interface timing
-------------------------

A figure marked *assumed* in these budgets comes from no data sheet of a part on the board and must be checked when the board exists.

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

The throughput figures rely on the rules below, which the tag engine and the channels keep.

Read admission
~~~~~~~~~~~~~~

A read runs only in a window of its die, as Throughput and buffering, section Read windows, derives. The engine keeps these rules:

1. A FLUSH that ends a die's cache chain for a waiting READ is issued ahead of the die's next unit if ASSUMED_TR and four codeword times still fit before that unit is due, counted from the later of two times: now, or the predicted end of the die's array program (ASSUMED_TPROG after its last program OP_DONE). It is also issued once ASSUMED_TPROG_TYPICAL has passed since that OP_DONE, if the same times fit from now. Such a FLUSH can still be running when the unit becomes due, and rule 4 then applies to it as to a read. Once the unit is due and is the die's only queued PROGRAM, a striper's accepted after the READ, the FLUSH is issued if ASSUMED_TPROG, ASSUMED_TR and four codeword times fit within READ_SLACK of the unit's acceptance and the late budget allows. The unit is then late from that FLUSH, and the READ goes ahead of it. Otherwise the READ waits, and the die keeps its cache chain.
2. A READ is issued on an idle die with no program result pending, while fewer than READ_LIMIT dies read, and only if ASSUMED_TR and four codeword times fit before the window closes. The window closes READ_SLACK after the die's next unit is due.
3. If a striper PROGRAM is already queued on the die and was accepted after the READ, the READ may still go first, if the PROGRAM has waited less than READ_SLACK minus ASSUMED_TR and four codeword times and the late budget allows one more late unit. The die's unit is then late.
4. When a striper PROGRAM arrives for a die that is reading, no other PROGRAM is queued on the die, and every ERASE accepted before it has ended, the unit is late and ``preempt`` rises READ_SLACK after the PROGRAM's acceptance, if the late budget allows. The same holds for a die that runs a FLUSH for a READ, if the predicted end of its array program, ASSUMED_TR and four codeword times also come within READ_SLACK of the acceptance, because a FLUSH that cannot end in time would make the unit late for no read. A READ whose FLUSH ends before that deadline goes ahead of the unit. Otherwise, and for every PROGRAM of the index or the host, ``preempt`` rises at once. A die that is late already keeps its first deadline.
5. The late budget is LATE_LIMIT units (4). Late units and journal slots lent to the index count against it until their last codeword has left the pool. A lend waits until the budget has room for it, and while a lend waits no new unit becomes late. A journal page needs two lent slots, so below a LATE_LIMIT of 2 a lend is also granted while no unit is late and fewer than two slots are lent. At every setting, no more than LATE_LIMIT units are late because of reads.
6. A playback READ, and the FLUSH for it, is not issued while the playback has no room for the die's next codeword (``read_room``), so a PAUSE from the ground station makes no unit late.

A READ whose window does not come stays queued, and the playback slows. Recording never waits for a read beyond READ_SLACK and the codeword in progress.

Read preemption
~~~~~~~~~~~~~~~

When ``preempt`` rises for a reading die, the channel stops the read and returns READ_PREEMPTED with the first codeword not delivered (ONFI channel, section Reads). The engine keeps the rest of the READ at the head of the die's queue, and the READ completes after exactly its original count of codewords.

A FLUSH issued for a READ is preempted by the same rules (ONFI channel, section Stopping a FLUSH). The die keeps its cache chain with the program result pending, and the due PROGRAM runs next as a cache program whose OP_DONE carries that result. A FLUSH issued under ``pf_quiesce``, or one that ends the chain of an index program, is never preempted.
