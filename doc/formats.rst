Data formats
============

These formats are shared by the RTL, the reference model in ``model/`` and the testbench. Multi-byte fields are big-endian, and a 32-bit word carries four stream bytes with the first in bits [31:24].

LVDS link
---------

Lane ``L`` carries byte ``L`` of each 32-bit link word, most significant bit first. The link is organized in blocks of 1,024 link words. Word 0 of every block is a sync word, and words 1 to 1,023 are either stream data or training words.

.. list-table::
   :header-rows: 1

   * - Word
     - Lane bytes (lanes 0 to 3)
     - Meaning
   * - data sync
     - ``47h 47h 47h 47h``
     - words 1 to 1,023 of this block carry 4,092 stream bytes
   * - training sync
     - ``B8h B8h B8h B8h``
     - words 1 to 1,023 of this block are training words
   * - training word
     - ``0Fh 0Fh 0Fh 0Fh``
     - eight distinct rotations, so one lane aligns on its own

The source sends training blocks for at least 1 ms after its clock starts and whenever it has no data, and data blocks otherwise. How the receiver trains, locks and relocks on these blocks is described in Ingest, framer and striper, section LVDS ingest.

Frame
-----

A frame is 2,048 bytes: a 32-byte header and 2,016 payload bytes (504 words).

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - sync word ``52h 53h 53h 46h`` ("RSSF")
   * - 4 to 5
     - recording number
   * - 6 to 9
     - frame sequence number within the recording, from 0
   * - 10 to 15
     - time stamp, 48 bits in 100 ns ticks, taken when the frame's first payload word leaves the ingest FIFO, about one block time after it arrived on the link
   * - 16 to 17
     - payload length in bytes (0 to 2,016)
   * - 18
     - flags: bit 0 fill, bit 1 gap, bit 2 last, bit 3 encrypted
   * - 19 to 20
     - media generation of an encrypted frame (AES-256-XTS engine, section Data unit and tweak), zero in a frame recorded in clear
   * - 21 to 31
     - zero

A fill frame has length 0 and a zero payload. The gap flag is set on the first frame after stream bytes were lost inside a recording. The last flag is set on the final frame of a recording, which can be a fill frame. Payload bytes past the length are zero. Every frame of a recording, fill frames included, takes the next sequence number.

Codeword
--------

A codeword is 512 data bytes and 39 parity bytes of a binary BCH code over GF(2^13) with t = 24, shortened to n = 4,408 bits and k = 4,096 bits.

- The field is built on p(x) = x^13 + x^4 + x^3 + x + 1, and α is a root of p(x).
- The generator g(x) is the least common multiple of the minimal polynomials of α^1 to α^48, of degree 312.
- The 4,408 bits are taken in bus order: byte 0 first, and within a byte bit 7 first. Bit ``i`` in that order is the coefficient of x^(4407 − i).
- The data bits are the coefficients of x^4407 down to x^312. The parity is the remainder of the data polynomial divided by g(x), and its coefficient of x^311 is bit 7 of parity byte 0.
- The decoder's status and corrected count for each codeword follow Reference model, section Decoder behaviour.

Page
----

A page of 16,384 + 2,208 bytes holds 32 codewords, codeword ``c`` at columns 551·c to 551·c + 550, 17,632 bytes in all. The factory bad-block marker is column 16,384, which falls on byte 405 of codeword 29. That byte is written to column 17,632 instead, and column 16,384 is written as FFh, so a marker scan still reads a good block as good. A read of codeword 29 fetches column 17,632 and substitutes it. Columns 17,633 to 18,591 are written as FFh.

Unit and stripe map
-------------------

A unit is 32 KiB of frames (16 frames, 64 codewords) programmed as one two-plane page pair. Codewords 0 to 31 go to the page in the even block of the pair (plane 0) and 32 to 63 to the odd block (plane 1), at the same page index. Unit ``u`` goes to die ``u mod 16``, which is channel ``(u mod 16) mod 8`` with chip enable ``(u mod 16) div 8``. The die-local unit number is ``k = u div 16``.

Block pairs 0 to 3 of every die are reserved. Pairs 0 and 1 of dies 0 and 13 hold the index journal, and the rest are unused. Each die fills its data block pairs (4 to 2,047) in order, 512 units to a pair, skipping every pair marked bad in the bad-block table.

A program failure loses its unit. The failed pair enters the grown-defect list as (die, block pair, first die-local unit that skips it), and the lost unit enters the gap list. Units from that first skipping unit on start at page 0 of the next good pair. Playback maps die-local unit ``k`` of die ``d`` like this:

1. Set ``start`` to 0 and walk the data block pairs ``b`` from 4 upward.
2. Skip ``b`` if the bad-block table marks it bad.
3. Set the pair's capacity to 512, or to ``f − start`` if the grown-defect list holds (d, b, f).
4. If ``k < start + capacity``, the unit is at block pair ``b``, page ``k − start``. Otherwise add the capacity to ``start`` and go on.

A unit in the gap list is never read, and playback skips its frames.

Index journal page
------------------

The journal page is one unit (64 codewords, 32 KiB), written to the next free page pair of the active journal block pair on dies 0 and 13 at once. Each copy keeps a spare erased block pair.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Content
   * - 0
     - 16
     - magic ``52h 53h 4Ah 4Eh`` ("RSJN"), or ``52h 53h 4Ah 32h`` (RSJ2) on a page written while the index holds or has taken a media generation (AES-256-XTS engine, section Data unit numbers), journal sequence number (4), next unit (4), next recording number (2), entry counts: recordings (1), grown defects (1)
   * - 16
     - 16
     - gap count (2), media generation (2), media flags (1, bit 0 media marked encrypted), media number (4), reserved
   * - 32
     - 2,048
     - recording table: 64 entries of 32 bytes
   * - 2,080
     - 1,024
     - grown-defect list: 128 entries of 8 bytes (die, block pair, first skipping unit)
   * - 3,104
     - 1,024
     - gap list: 256 entries of 4 bytes (unit number)
   * - 4,128
     - 4,096
     - bad-block table: bit ``b`` of die ``d`` at bit position ``2048·d + b``, 1 for bad
   * - 8,224
     - rest
     - zero

A recording table entry holds the recording number (2), flags (2: bit 0 closed, bit 1 closed by power fail, bit 2 closed by clock loss, bit 3 encrypted), first unit (4), last unit (4), start time (6), end time (6), frame count (4) and the key check value of an encrypted recording (4, zero for a recording in clear). A page with the magic RSJN holds no media generation, media flags or media number, and no entry with flag bit 3.

Datagrams
---------

Each 2,048-byte frame of playback or monitor data is sent as two UDP datagrams from the recorder's address and control port to the ground station's address and destination port, each with a 12-byte datagram header and 1,024 bytes of the frame. The IPv4 header has no options, the don't-fragment bit set, a time to live of 64 and an identification that counts up by one for every datagram. The UDP checksum is zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic ``52h 50h`` ("RP")
   * - 2
     - type: 1 playback, 2 monitor
   * - 3
     - half: 0 for frame bytes 0 to 1,023, 1 for 1,024 to 2,047
   * - 4 to 7
     - unit number (playback) or zero
   * - 8 to 9
     - request number (playback) or zero
   * - 10
     - playback flags (see Decisions), zero in a monitor datagram
   * - 11
     - zero

Decisions
---------

The reference model settled the points below, and the RTL follows it, except for byte 10 of a playback datagram, which the RTL settled. The control datagram layout is taken from the Ethernet RTL.

- The bad-block table is stored in bus order. Bit position ``n`` (``2048·d + b`` for block pair ``b`` of die ``d``) is bit ``7 − (n mod 8)`` of table byte ``n div 8``, and 1 marks the pair bad.
- A grown-defect entry is eight bytes: die (1 byte), a zero byte, block pair (2 bytes) and the first die-local unit that skips the pair (4 bytes), big-endian.
- When a recording is closed with padding and already ends on a unit boundary, a whole unit of 16 fill frames is added, so that a frame can carry the last flag. A recording closed by power fail is not padded with fill frames. Its partial frame and the unit that the striper fills with zeros are not part of the recording (see Recording index, section Closing on power fail).
- After a program failure, the first skipping unit of the grown-defect entry is the die's next die-local unit not yet allocated. Units already allocated in the failed pair keep their pages. If the die has already moved past the failed pair when the failure is reported, only the gap is recorded, because an entry could not describe the pair's real capacity.
- Byte 10 of a playback datagram carries the frame index within the unit in bits 7:4, the erased flag of that half's codewords in bit 1 and the uncorrectable flag in bit 0, as the RTL writes it. Bits 3:2 and byte 11 stay zero, and a monitor datagram keeps byte 10 zero. The model writes and parses byte 10 the same way, and its parser refuses a datagram with a reserved bit set.

Control datagram
~~~~~~~~~~~~~~~~

A control datagram is a UDP datagram to the recorder's MAC address, IPv4 address and control port (PORTS bits 15:0). Its payload is at least 16 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic ``52h 43h`` ("RC")
   * - 2
     - command: 1 start playback, 2 stop playback
   * - 3
     - zero, ignored
   * - 4 to 5
     - recording number
   * - 6 to 7
     - request number, returned in bytes 8 to 9 of every playback datagram of the request
   * - 8 to 11
     - first frame
   * - 12 to 15
     - frame count, 0 for the rest of the recording

Bytes after 15 are ignored, and a stop ignores bytes 4 to 15. The recorder takes the datagram only from a frame with a good FCS and at least 64 bytes, addressed to its own MAC address, with a 20-byte IPv4 header whose checksum is good, a total length of at least 44, no fragmentation, protocol 17 and a command byte of 1 or 2. It does not check the UDP checksum or the source. Every other frame is dropped and counted.
