Reference model
===============

The reference model is a Python package in ``model/robin_model`` that computes every format of Data formats bit for bit. It needs Python 3.11 and NumPy. The RTL unit tests read vectors that the model writes, and the top-level checker imports the package to predict what the recorder writes to flash and sends on Ethernet.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Main names
     - Contents
   * - ``bch``
     - ``encode``, ``encode_codeword``, ``decode``, ``syndromes``, ``berlekamp_massey``, ``chien_roots``, ``GENERATOR``, ``generator_hex``
     - GF(2^13) tables, the generator polynomial, the systematic encoder and the decoder
   * - ``bch_batch``
     - ``decode_errors``
     - the same decoder vectorized over many error patterns, for error-rate runs
   * - ``frame``
     - ``Frame``, ``parse``, ``fill_frame``, ``Framer``
     - frame header and payload, and a framer that cuts a stream into the frames of one recording
   * - ``link``
     - ``link_words``, ``training_block``, ``data_block``, ``receive``, ``lane_bits``
     - LVDS link words in blocks of 1,024
   * - ``stream``
     - ``stream_word``, ``word_position``, ``stream_bytes``, ``check_stream``
     - the position-coded test stream
   * - ``page``
     - ``unit_codewords``, ``page_image``, ``page_codewords``, ``unit_pages``, ``codeword_columns``
     - codewords of a unit, page images with the marker swap, and the inverse
   * - ``stripe``
     - ``locate``, ``BadBlockTable``, ``UnitMap``, ``WriteCursor``
     - unit to die, channel and chip enable, the playback unit map, and the write-side allocation
   * - ``playback``
     - ``datagrams``, ``parse_datagram``, ``Datagram``, ``frame_place``, ``frame_codewords``
     - the two datagram payloads of a frame with the frame index and flags of byte 10, their parser, and where a frame sits in its unit
   * - ``journal``
     - ``Journal``, ``Recording``, ``build``, ``parse``
     - the index journal page

Every function takes and returns ``bytes`` in bus order. ``bch.decode`` returns ``(data, status, corrected)``, where the status is one of ``"ok"``, ``"corrected"``, ``"uncorrectable"`` and ``"erased"``, and ``bch.STATUS_CODES`` gives the numbers 0 to 3 that the vector files use. ``bch.GENERATOR`` is g(x) as a 313-bit integer with the coefficient of x^i in bit i::

   130af2c15bfbf4f4d98695423aa5472a890fd92eb275b446535314720e6069c2e2f24776764d40b

Running the tests
-----------------

You run the model's unit tests with ``model/run_tests.sh`` (or ``make model-test``). The script prints one line per test, ends with ``N passed, N failed`` and exits non-zero on any failure, error or skipped test. It checks g(x) independently (it divides x^8191 − 1, has α^1 to α^48 as roots and gives zero syndromes on every encoded word), compares the encoder with plain polynomial long division and the locator with a textbook Berlekamp-Massey that uses field inversion, and checks that the committed vectors equal what the generator writes now.

Regenerating vectors
--------------------

``python3 model/gen_vectors.py`` writes every file under ``tests/cases`` from fixed seeds, so its output changes only with the model. Commit the vectors together with the model change, because the vector check fails while they differ. The Test vectors document in ``tests/cases`` gives the format of each file.

Decoder behaviour
-----------------

The decoder follows these steps, and an RTL decoder must give the same status and count for every codeword.

1. Count the zero bits of the 4,408 bits read. At most 24 zero bits give the status erased, FFh data and the count of zero bits as the corrected count.
2. Compute S1 to S48 from the remainder of the received word divided by g(x). If all are zero, the status is ok.
3. Run the binary inversionless Berlekamp-Massey iteration for 24 steps. Its length register L is the locator degree. If L exceeds 24, the status is uncorrectable.
4. Search positions x^0 to x^4407 for roots of the locator. Fewer roots than L give the status uncorrectable, and the data is returned as read with a count of 0. Otherwise every root position is inverted, and the status is corrected with a count of L.

The locator of step 3 is a scalar multiple of the textbook locator, so compare locators only after you scale the constant term to 1, as the syndrome vectors do. Roots at positions above x^4407 belong to the shortened part of the code, so they are not counted.

Test stream
-----------

The test stream is a sequence of 32-bit words, sent with the first byte in bits [31:24]. Word ``i`` of the stream with seed ``s`` is

.. code-block:: none

   m = ((i + s) mod 2^32) × 9E3779B1h mod 2^32
   w = m XOR (m >> 16)

Both steps can be undone, so a checker finds the stream position of any word from the word alone: ``m = w XOR (w >> 16)``, ``i = (m × 0E8B2F51h − s) mod 2^32``, where 0E8B2F51h is the inverse of 9E3779B1h modulo 2^32. Positions count modulo 2^32, which is 16 GiB of stream. ``stream.check_stream`` returns the first position of a run of frame payload and every place where a word does not follow its predecessor, which shows where a recording started and where stream bytes were lost.

Framer rules
------------

``Framer`` cuts the stream into 2,016-byte payloads and numbers the frames of a recording from 0. A call to ``mark_gap`` sets the gap flag on the next frame that carries data, which is the frame holding the first bytes after the loss. A recording closes with or without padding as Data formats, section Decisions, gives it. The time stamp of each frame comes from a function that you pass in, since it depends on RTL timing.

Unit allocation
---------------

``WriteCursor`` allocates units in order and places each one where ``UnitMap`` will find it. A program failure reported with ``fail(unit)`` enters the gap list and, while the die is still filling the failed pair, the grown-defect list, as Data formats, sections Unit and stripe map and Decisions, give it.

Journal packing
---------------

``journal`` packs the grown-defect entries and the bad-block table as Data formats, section Decisions, gives them, and writes entries past the counts as zero.
