Ethernet playback
=================

The recorder plays back earlier recordings, and a sample of the live stream, over its gigabit RGMII port as UDP datagrams to one ground station. Two modules do this. ``playback`` runs in the core domain. It looks up the recording, keeps up to sixteen unit reads in flight on owner port 1 of the tag engine, assembles each frame as its codewords arrive, and queues two datagrams per frame for the MAC. ``eth_mac`` runs in three domains. Its eth_tx side adds the Ethernet, IPv4 and UDP headers, the FCS and the gap, and answers ARP. Its eth_rx side checks every arriving frame, obeys PAUSE, passes control datagrams to ``playback``, and drops and counts everything else. It also drives the PHY's MDIO and reset pins.

Before you start playback, you must write the recorder's and the ground station's addresses and the ports (``2000h`` to ``2018h``), take the PHY out of reset and set its RGMII clock delays over MDIO. The RGMII timing budget gives the delays that the port expects.

Datagrams
---------

Every 2,048-byte frame leaves as two UDP datagrams from the recorder's address and control port to the ground station's address and destination port. The datagram header and the playback flags in byte 10 are defined in Data formats, sections Datagrams and Decisions. The two halves of a frame are always sent back to back, and no other datagram comes between them. A monitor datagram carries zero in bytes 4 to 11.

The frame's own header, in the first half, carries the recording and sequence number. The sequence number of a playback frame is also ``16 × (unit − first unit of the recording) + frame index``, so you can place a second half even when its first half was lost.

The IPv4 header has no options, the don't-fragment bit set, a time to live of 64 and an identification that counts up by one for every datagram. The UDP checksum is zero. The recorder never fragments and never accepts fragments.

Control datagrams
-----------------

You start and stop playback by sending a control datagram, as Data formats, section Control datagram, defines it, to the recorder's address and control port (``PORTS`` bits 15:0). The playback datagrams still go to the destination in the registers. A start loads ``PLAYBACK_RECORDING``, ``PLAYBACK_FIRST_FRAME``, ``PLAYBACK_FRAME_COUNT`` and ``PLAYBACK_REQUEST`` exactly as a register start does. A start that arrives while playback is busy is ignored, so you should send a stop and wait for the busy bit to clear first.

Playback
--------

A request names a recording, a first frame and a frame count. ``playback`` asks the index for the recording's first and last unit and clips the request to them. Frame ``f`` lives in unit ``first unit + f div 16`` at frame index ``f mod 16``, and it takes codewords ``4 × index`` to ``4 × index + 3`` of that unit. For each unit in turn, the index maps the unit to a die, block pair and page. A gap unit is skipped and its frames are counted in ``SKIPPED_FRAMES``. A unit beyond the written media ends the request with bit 2 of ``PLAYBACK_STATUS`` set. Every other unit gets one READ submission on owner port 1 for just the codewords of the requested frames, with tag ``8 + (slot mod 8)``.

There are sixteen slots, each with a 2 KiB frame assembly buffer, and units take the slots in turn. A unit waits for its slot and for its die to have no other read of this port in flight, so every slot in flight reads a die of its own. Slots ``s`` and ``s + 8`` therefore share a tag, and a codeword or completion is matched to its slot by both its die and its tag. The codewords of a frame can arrive in any order. As soon as all four are in, the frame is queued for sending, and the slot takes the codewords of its next frame only after both datagrams have been read out. While a slot waits for that, ``rd_ready`` is low for codewords of its next frame. A PAUSE or a slow link therefore stops the read data at the owner port and never stops a die, because the tag engine and the channel preempt a read when a program is due.

Because a held codeword stops the decoder stream of every owner, ``playback`` tells the engine which of its reads would be held (``read_room``). Bit ``d`` is low while the slot reading die ``d`` holds a whole frame that has not gone out, or while the link is paused, and high for a die that has no read of this port. Every header is checked in the cycle it arrives and taken at the earliest in the next, so the port holds each header for one cycle. The bit is registered one cycle behind the slot state, and a header that is held longer because its slot's frame is full shows in its die's bit from the third cycle of the hold. The engine can use it to issue no READ, and no FLUSH for one, on a die whose bit is low, so that a read does not take a window, or make a unit late, while its owner cannot take its data.

``playback`` takes a completion only while no read data is offered and no codeword is in progress, and a completion retires its slot once every frame of the read has been sent. Frames that a failed or aborted read did not deliver are counted in ``LOST_FRAMES`` and the read in ``READ_FAILURES``. A codeword marked uncorrectable is sent as read, with bit 0 of byte 10 set in the datagram that holds it, and counted in ``UNCORRECTABLE``.

Frame order
~~~~~~~~~~~

Frames leave in the order in which they complete, not in sequence order. Because the slots are used in turn, unit ``n + 16`` of a request cannot start before unit ``n`` has retired, so at most sixteen consecutive non-gap units are in flight. A frame can therefore leave at most 16 × 16 − 1 = 255 frames ahead of the earliest frame of the request that has not yet arrived (FRAME_ORDER_LIMIT). Gap units are not counted, because no datagram carries their frames. A reorder window of 256 frames (512 KiB) at the ground station is enough to restore sequence order. The unit testbench and the top-level checker measure the largest lead of every request and fail above 255.

Monitor
-------

With ``CONTROL`` bit 1 set and ``MONITOR_DIVIDER`` at N (1 or more), the monitor copies every Nth frame that the framer hands to the striper into its own 2 KiB buffer, without ever holding ``frame_ready``. When the buffer still holds the previous monitor frame, the due frame is dropped and counted. Monitor frames share the link with playback frames. The sender takes the sixteen slots and the monitor in turn, one frame each, so a monitor frame that is ready waits for at most sixteen playback frames besides the one on the wire.

Link budget
-----------

Each datagram takes 1,102 bytes of wire time: 8 bytes of preamble, 14 of Ethernet header, 20 of IPv4 header, 8 of UDP header, 1,036 of datagram, 4 of FCS and 12 of gap. A frame therefore costs 2,204 bytes, and the link carries at most 116.2 MB/s of frames.

.. list-table::
   :header-rows: 1

   * - Quantity at 40 MB/s of playback
     - Value
   * - Frames
     - 19,531 per second
   * - Datagrams
     - 39,063 per second
   * - Wire rate
     - 43.0 MB/s, 34 % of the link
   * - Unit reads
     - 1,221 per second
   * - Flash reads, parity included
     - 43.0 MB/s
   * - Frame time on the wire
     - 17.6 µs
   * - ``LINK_RATE`` for this rate
     - 31,347
   * - Monitor at N = 8 (74,330 live frames per second)
     - 9,291 frames per second, 20.5 MB/s on the wire

The number of slots is set by sustained maximum tPROG. There a die reads at most every other stripe round, in a window of about 35 codewords, so a unit read needs two windows and takes about three rounds. With eight slots only the eight dies of the units in flight had a read waiting, and no read ran at all for more than half of the recording. Sixteen slots put a read on every die, so that each round's windows can be used. Because the slots are taken in turn, one slow read (for example on a die that a journal page has put behind) still holds back every unit after it. Throughput and buffering, section Playback rate, gives the rate at each die timing and what limits it.

The rate limiter is a token bucket that both sources share. Every core cycle adds ``LINK_RATE`` / 65,536 bytes of credit up to 4,408 bytes, and a frame may start when the credit is not negative, which takes 2,204 bytes. For a rate of R MB/s of frames, you write ``LINK_RATE`` = R × 10⁶ × 2,204 / 2,048 / (90 × 10⁶) × 65,536. A value of 0 turns the limiter off.

PAUSE and flow control
----------------------

A PAUSE frame (MAC control opcode 0001h, to 01-80-C2-00-00-01 or to the recorder's address) holds new transmissions for its pause time in quanta of 512 bit times (512 ns at 1 Gb/s). The frame already on the wire finishes. ARP replies are held too. A pause time of zero ends the hold at once, and a new PAUSE restarts the timer. While the link is held, the datagram FIFO fills, then the send queue in ``playback`` and then the assembly buffers. ``PLAYBACK_STATUS`` bit 3 shows the hold.

Resets
------

Each domain of ``eth_mac`` has its own reset, and each has a register port of its own that answers in the first cycle after its reset ends. What the other domains see is given in Recorder specification, section Resets. Within the unit, a reset does the following.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - eth_tx
     - The MAC drops words from the datagram FIFO until the next first word of a datagram. The transmit counters and any pause in progress are cleared.
   * - eth_rx
     - The frame being received is dropped, and every receive counter is cleared. After the line has gone idle, the MAC accepts only PAUSE frames until it has fetched the addresses again from the eth_tx side.
   * - core
     - ``playback`` and its slots restart idle, and the request in progress is lost. Read data and completions that arrive afterwards for a slot that is not in use are dropped.

Registers
---------

Playback and monitor registers sit in the core register space. Any address from ``0500h`` to ``05FFh`` that is not listed reads as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - ``0500h``
     - PLAYBACK_RECORDING
     - RW
     - bits 15:0 recording number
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
     - bit 0 busy, bit 1 recording not found, bit 2 end of media reached, bit 3 link paused, bits 31:8 frames sent
   * - ``0514h``
     - MONITOR_DIVIDER
     - RW
     - bits 15:0 N, 0 for no monitor
   * - ``0518h``
     - PLAYBACK_REQUEST
     - RW
     - bits 15:0 request number
   * - ``051Ch``
     - LINK_RATE
     - RW
     - bits 19:0 credit per core cycle in 1/65,536 bytes, 0 for no limit
   * - ``0520h``
     - UNCORRECTABLE
     - RO
     - uncorrectable codewords in this request
   * - ``0524h``
     - LOST_FRAMES
     - RO
     - frames that failed reads did not deliver in this request
   * - ``0528h``
     - SKIPPED_FRAMES
     - RO
     - frames of gap units in this request
   * - ``052Ch``
     - MONITOR_STATUS
     - RO
     - bits 15:0 monitor frames sent, bits 31:16 monitor frames dropped
   * - ``0530h``
     - READ_FAILURES
     - RO
     - completions other than OK in this request

A start clears the frames-sent count and the four request counters. Playback also stops when ``CONTROL`` bit 2 is cleared, and it starts only while that bit is set.

The transmit registers answer on the eth_tx register port.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - ``2000h``, ``2004h``
     - LOCAL_MAC_HIGH, LOCAL_MAC_LOW
     - RW
     - recorder MAC address bits 47:32 and 31:0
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
   * - ``201Ch``
     - PHY_CONTROL
     - RW
     - bit 0 holds the PHY in reset (``phy_reset_n`` low)
   * - ``2020h``
     - MDIO_COMMAND
     - WO
     - bit 26 read, bits 25:21 PHY address, bits 20:16 register, bits 15:0 write data; ignored while busy
   * - ``2024h``
     - MDIO_STATUS
     - RO
     - bit 31 busy, bits 15:0 data of the last read
   * - ``2028h``
     - TX_DATAGRAMS
     - RO
     - datagrams sent whole
   * - ``202Ch``
     - TX_ARP_REPLIES
     - RO
     - ARP replies sent
   * - ``2030h``
     - TX_ABORTS
     - RO
     - datagrams cut short by an underrun or a malformed word sequence
   * - ``2034h``
     - TX_STATUS
     - RO
     - bit 0 paused

The registers from ``2000h`` to ``201Ch`` are zero after configuration and keep their values through a reset of the eth_tx domain. An MDIO transaction takes 64 MDC periods (32.8 µs), and you should poll ``MDIO_STATUS`` bit 31 before you read the data or start the next one.

The receive counters answer on the eth_rx register port. They count up from zero after a reset of the eth_rx domain and ignore writes.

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
     - control datagrams passed to ``playback``
   * - ``300Ch``
     - RX_ARP_REQUESTS
     - ARP requests for the recorder's address that were answered
   * - ``3010h``
     - RX_PAUSE_FRAMES
     - PAUSE frames obeyed
   * - ``3014h``
     - RX_DROPPED
     - good frames dropped, including any that arrived while the queue for the same action was full
   * - ``3018h``
     - RX_STATUS
     - bit 0 addresses received from the eth_tx side

Ports
-----

``eth_mac`` has three groups of ports besides its clocks and resets. The pads connect straight to the top-level ports of the same name, except that ``clk_eth_rx`` is the RXC pin through its primary clock and ``phy_mdio`` needs a BB at the top level.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``tx_reg_*``
     - in, out
     - 
     - eth_tx
     - register port for ``2000h`` to ``2FFFh``
   * - ``rx_reg_*``
     - in, out
     - 
     - eth_rx
     - register port for ``3000h`` to ``3FFFh``
   * - ``datagram_valid``, ``datagram_ready``
     - in, out
     - 1
     - core
     - datagram words from ``playback``
   * - ``datagram_data``, ``datagram_first``, ``datagram_last``
     - in
     - 32, 1, 1
     - core
     - 259 words per datagram, first and last marked
   * - ``command_valid``, ``command_ready``
     - out, in
     - 1
     - core
     - control datagram to ``playback``
   * - ``command_code``, ``command_recording``, ``command_first_frame``, ``command_frame_count``, ``command_request``
     - out
     - 8, 16, 32, 32, 16
     - core
     - control datagram fields
   * - ``tx_paused``
     - out
     - 1
     - core
     - PAUSE hold, synchronized
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - in
     - 4, 1
     - eth_rx
     - receive pads
   * - ``rgmii_txc``, ``rgmii_txd``, ``rgmii_tx_ctl``
     - out
     - 1, 4, 1
     - eth_tx
     - transmit pads
   * - ``phy_mdc``, ``phy_mdio_out``, ``phy_mdio_oe``, ``phy_mdio_in``, ``phy_reset_n``
     - out, out, out, in, out
     - 1
     - eth_tx
     - PHY management

``playback`` takes the core register bus, ``playback_enable`` and ``monitor_enable`` (``CONTROL`` bits 2 and 1), the index ports ``rec_query_*`` and ``map_*``, owner port 1 of the tag engine (``sub_*``, ``cpl_*``, ``rd_*``), the framer's ``frame_*`` stream as an observer, and the ``command_*``, ``datagram_*`` and ``tx_paused`` ports of ``eth_mac``. It gives the tag engine one port of its own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Domain
     - Meaning
   * - ``read_room``
     - out
     - 16
     - core
     - bit ``d`` low while the read of owner port 1 on die ``d`` would hold ``rd_ready`` low at its next codeword (its slot holds a whole frame not yet sent, or the link is paused), high for a die without such a read, registered one cycle behind the slot state, 0 while ``rst_core`` is high

Storage
-------

Each assembly buffer and the monitor buffer is a 512 × 32 block RAM, so ``playback`` takes seventeen EBR. A buffer is never written in the cycle in which the same word is read, because a slot takes the codewords of its next frame only after its frame has been read out. Its output is registered once more in the fabric and cleared unless its slot is being sent, so the seventeen outputs are merged by an OR. Tables that are read by a single index at a time are held in LUT RAM.

.. list-table::
   :header-rows: 1

   * - Contents
     - Size
     - Storage
   * - frame assembly buffers, one per slot
     - 512 × 32 each
     - DP16KD
   * - monitor buffer
     - 512 × 32
     - DP16KD
   * - unit number of each slot
     - 16 × 24
     - LUT RAM
   * - send queue
     - 4 × 34
     - LUT RAM
   * - clock crossing FIFOs
     - as under Clock crossings
     - LUT RAM
   * - transmit header
     - 42 bytes
     - shift register, loaded when a frame starts

The rest of the slot state, the counters, the address registers and the received header fields are flip-flops, because many of them are compared or updated in the same cycle.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Kind
   * - datagram words
     - core
     - eth_tx
     - ``async_fifo``, 34 bits, 16 entries
   * - ARP requests
     - eth_rx
     - eth_tx
     - ``async_fifo``, 80 bits, 4 entries
   * - PAUSE times
     - eth_rx
     - eth_tx
     - ``async_fifo``, 16 bits, 4 entries
   * - control datagrams
     - eth_rx
     - core
     - ``async_fifo``, 104 bits, 4 entries
   * - addresses and control port
     - eth_tx
     - eth_rx
     - ``handshake_bridge`` answer, 96 bits, fetched again continuously
   * - PAUSE hold
     - eth_tx
     - core
     - ``sync_bit``
   * - MDIO input
     - pad
     - eth_tx
     - ``sync_bit``

Limits
------

The codewords of one read must arrive in frame order (frame ``k`` complete before any codeword of frame ``k + 1``). The codewords within a frame may come in any order. A read whose frames arrive out of order holds ``rd_ready`` low and waits for a codeword that is behind the held one, so the port stalls. The tag engine and the decoder pool must keep that order. The recorder answers ARP but keeps no ARP cache, so the ground station's MAC address must be written to the registers.
