Ethernet playback
=================

The recorder plays back earlier recordings, and a sample of the live stream, over its gigabit RGMII port as UDP datagrams to one ground station. Two modules do this. ``playback`` runs in the core domain. It looks up the recording, keeps up to sixteen unit reads in flight on owner port 1 of the tag engine, assembles each frame as its codewords arrive, and queues two datagrams per frame for the MAC. ``eth_mac`` runs in three domains. Its eth_tx side adds the Ethernet, IPv4 and UDP headers, the FCS and the gap, and answers ARP. Its eth_rx side checks every arriving frame, obeys PAUSE, passes control datagrams to ``playback``, and drops and counts everything else. It also drives the PHY's MDIO and reset pins.

Before you start playback, you must write the recorder's and the ground station's addresses and the ports (``2000h`` to ``2018h``), take the PHY out of reset and set its RGMII clock delays over MDIO. The RGMII timing budget gives the delays that the port expects.

Datagrams
---------

Every frame leaves as the two datagrams of Data formats, sections Datagrams and Decisions. The two halves of a frame are always sent back to back, and no other datagram comes between them. An ARP reply can leave between them.

The frame's own header, in the first half, carries the recording and sequence number. The sequence number of a playback frame is also ``16 × (unit − first unit of the recording) + frame index``, so you can place a second half even when its first half was lost.

The recorder never fragments and never accepts fragments.

Control datagrams
-----------------

You can start and stop playback with a control datagram (Data formats, section Control datagram) to the recorder's address and control port. It loads the playback registers as a register start does, and the start or stop takes effect in the core cycle after the bridge passes it on, as a register command does. A start datagram that meets a register start already waiting, or a busy playback, is ignored. The playback datagrams still go to the destination in the registers. To replace a running request, you send a stop and wait for the busy bit to clear before the start.

Playback
--------

A request names a recording, a first frame and a frame count. ``playback`` asks the index for the recording's first and last unit and clips the request to them. A request for the open recording plays the units allocated when it starts. Frame ``f`` lives in unit ``first unit + f div 16`` at frame index ``f mod 16``, and it takes codewords ``4 × index`` to ``4 × index + 3`` of that unit. For each unit in turn, the index maps the unit to a die, block pair and page. A gap unit is skipped and its frames are counted in ``SKIPPED_FRAMES``. A unit beyond the written media ends the request with bit 2 of ``PLAYBACK_STATUS`` set. Every other unit gets one READ submission on owner port 1 for just the codewords of the requested frames, with tag ``8 + (slot mod 8)``.

There are sixteen slots, each with a 2 KiB frame assembly buffer, and units take the slots in turn. A unit waits for its slot and for its die to have no other read of this port in flight, so every slot in flight reads a die of its own. Slots ``s`` and ``s + 8`` therefore share a tag, and a codeword or completion is matched to its slot by both its die and its tag. The codewords of a frame can arrive in any order. As soon as all four are in, the frame is queued for sending, and the slot takes the codewords of its next frame only after both datagrams have been read out. While a slot waits for that, ``rd_ready`` is low for codewords of its next frame. A PAUSE or a slow link therefore stops the read data at the owner port and never stops a die, because the tag engine and the channel preempt a read when a program is due.

Because a held codeword stops the decoder stream of every owner, ``playback`` tells the engine which of its reads would be held (``read_room``, Recorder specification, section Read admission). Every header is checked in the cycle it arrives and taken at the earliest in the next, so the port holds each header for one cycle. The bit is registered one cycle behind the slot state, so a header that is held longer because its slot's frame is full shows in its die's bit from the third cycle of the hold.

``playback`` takes a completion only while no read data is offered and no codeword is in progress, and a completion retires its slot once every frame of the read has been sent. Frames that a failed or aborted read did not deliver are counted in ``LOST_FRAMES`` and the read in ``READ_FAILURES``. A codeword cut by a flash reset fills no quarter of its frame, so that frame is never sent or decrypted and counts as lost. A codeword marked uncorrectable is sent as read, with bit 0 of byte 10 set in the datagram that holds it, and counted in ``UNCORRECTABLE``.

A stop (``PLAYBACK_CONTROL`` 2, a stop datagram, or ``CONTROL`` bit 2 cleared) lets the reads in flight complete and discards their codewords. A whole frame waiting in its slot is dropped, but a frame that the sender has already picked or begun goes out whole, both halves back to back, with its own frame index. The request ends once every slot has retired.

Frame order
~~~~~~~~~~~

Frames leave in the order in which they complete, not in sequence order. Because the slots are used in turn, unit ``n + 16`` of a request cannot start before unit ``n`` has retired, so at most sixteen consecutive non-gap units are in flight. A frame can therefore leave at most 16 × 16 − 1 = 255 frames ahead of the earliest frame of the request that has not yet arrived (FRAME_ORDER_LIMIT). Gap units are not counted, because no datagram carries their frames. A reorder window of 256 frames (512 KiB) at the ground station is enough to restore sequence order. The unit testbench measures the largest lead of every request and fails above the limit.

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
   * - Frame time on the wire
     - 17.6 µs
   * - ``LINK_RATE`` for this rate
     - 31,347
   * - Monitor at N = 8 (74,330 live frames per second)
     - 9,291 frames per second, 20.5 MB/s on the wire

Playback has sixteen slots so that every die can have a read waiting, because at sustained maximum tPROG a unit read needs two windows and takes about three rounds. Throughput and buffering, section Playback rate, gives the rate at each die timing.

The rate limiter is a token bucket that both sources share. Every core cycle adds ``LINK_RATE`` / 65,536 bytes of credit up to 70,528 bytes, the wire bytes of thirty-two frames, and a frame may start when the credit is not negative, which takes 2,204 bytes. The credit holds two units' frames so that a unit read that comes late, behind a die's program, can still go out at the rate asked for. At 40 MB/s it covers a wait of 1.6 ms, longer than the typical tPROG and tR (Recorder specification, section NAND die) that a read can wait behind its die's program. One unit of credit covers only 0.8 ms. After such a wait frames leave back to back at the line rate until the credit is spent, and no run of frames holds more than 33 frames beyond what the rate gives for its time. With a credit of two frames, the time lost behind a late read was never made up. For a rate of R MB/s of frames, you write ``LINK_RATE`` = R × 10⁶ × 2,204 / 2,048 / (90 × 10⁶) × 65,536.

PAUSE and flow control
----------------------

A PAUSE frame (MAC control opcode 0001h, to 01-80-C2-00-00-01 or to the recorder's address) holds new transmissions for its pause time in quanta of 512 bit times (512 ns at 1 Gb/s). The frame already on the wire finishes. ARP replies are held too. A pause time of zero ends the hold at once, and a new PAUSE restarts the timer. While the link is held, the datagram FIFO fills, then the send queue in ``playback`` and then the assembly buffers. ``PLAYBACK_STATUS`` bit 3 shows the hold.

Resets
------

What the other domains see of each reset is given in Recorder specification, section Resets. Each domain of ``eth_mac`` has its own register port, which answers in the first cycle after its reset ends. After an eth_tx reset the MAC drops words from the datagram FIFO until the next first word of a datagram. After an eth_rx reset it accepts only PAUSE frames until it has fetched the addresses again. After a core reset ``playback`` restarts idle with its request lost, and it drops read data and completions that arrive for a slot not in use.

Registers
---------

The registers are given in Interface, sections Playback and monitor, Ethernet transmit and Ethernet receive. An MDIO transaction takes 64 MDC periods (32.8 µs), so you should poll MDIO_STATUS bit 31 before you read the data or start the next one.

The six receive counters sit in LUT RAM and share one adder. A frame's count can be read from the fourth eth_rx cycle after its decision and the second count of the same frame from the fifth, and every register read in between delays them by a cycle. A read before then returns the count without the frame.

Ports
-----

Besides its clocks and resets, ``eth_mac`` has the ports below. The pads connect straight to the top-level ports of the same name, except that ``clk_eth_rx`` is the RXC pin through its primary clock and ``phy_mdio`` needs a BB at the top level.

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
     - bit ``d`` low while the read of owner port 1 on die ``d`` would hold ``rd_ready`` low at its next codeword (its slot holds a whole frame not yet sent, or the link is paused), high for a die without such a read, 0 while ``rst_core`` is high

Storage
-------

Slots ``2k`` and ``2k + 1`` share a 1,024 × 32 memory of two EBR, with the low bit of the slot as the top address bit, and the monitor buffer is a 512 × 32 block RAM, so ``playback`` takes seventeen EBR. A buffer word is never written in the cycle in which it is read, because a slot takes its next frame only after its frame has been read out. Each memory output is registered once more and cleared unless one of its slots is being sent or read by the decryptor, so the nine outputs are merged by an OR.

.. list-table::
   :header-rows: 1

   * - Contents
     - Size
     - Storage
   * - frame assembly buffers, two slots per memory
     - 1,024 × 32 each, eight memories
     - DP16KD, two per memory
   * - monitor buffer
     - 512 × 32
     - DP16KD
   * - unit number of each slot
     - 16 × 24
     - LUT RAM
   * - send queue
     - 4 × 34
     - LUT RAM
   * - receive counters
     - 8 × 32
     - LUT RAM
   * - clock crossing FIFOs
     - as in Recorder specification, section Clock crossings
     - LUT RAM
   * - control datagram bridge
     - 104 bits
     - flip-flops
   * - transmit header fields
     - 34 bytes
     - flip-flops copied when a frame starts, each header byte picked by its position, the local addresses and the ARP request rotated past the output

The rest of the slot state, the other counters, the address registers and the received header fields are flip-flops.

Limits
------

The codewords of one read must arrive in frame order (frame ``k`` complete before any codeword of frame ``k + 1``). The codewords within a frame may come in any order. A read whose frames arrive out of order holds ``rd_ready`` low and waits for a codeword that is behind the held one, so the port stalls. The tag engine and the decoder pool must keep that order. The recorder answers ARP but keeps no ARP cache, so the ground station's MAC address must be written to the registers.
