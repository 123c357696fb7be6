Verification
============

The recorder is verified at the top level by a self-checking testbench that runs ``robin_top`` in Verilator with behavioural models on every port: sixteen NAND dies on eight channels, an LVDS source, an RGMII peer, a QSPI host and a power-fail driver. Every clock comes from a model and can drift. The testbench records what the recorder sends and what it writes to the dies, and the reference model in ``model/`` decides whether each byte is right.

Top-level testbench
-------------------

``tests/top/tb_top.sv`` instantiates ``robin_top`` with these models around it.

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - Ports
   * - NAND die, two per channel
     - ``tests/models/nand_die.sv``
     - ``nand_*`` of one channel, die ``c + 8e`` on ``nand_ce_n[2c + e]``
   * - LVDS source
     - ``tests/models/lvds_source.sv``
     - ``lvds_clk``, ``lvds_data``
   * - RGMII peer
     - ``tests/models/rgmii_peer.sv``
     - ``rgmii_*``
   * - QSPI host
     - ``tests/models/qspi_host.sv``
     - ``qspi_sck``, ``qspi_cs_n``, ``qspi_io``
   * - Power-fail driver
     - ``tests/models/power_fail_driver.sv``
     - ``power_fail_n``, ``power_fail_done``, ``nand_wp_n``
   * - PLL
     - ``sim/prims/EHXPLLL.v``
     - inside ``robin_top``

The 50 MHz oscillator lives in the testbench. The core, flash and eth_tx clocks come from it through the PLL model, which measures every reference period and so follows the oscillator's drift. The bit and word clocks come from the LVDS source and RXC from the RGMII peer, each with its own frequency offset and drift, so every pair of domains slips against each other. By default the oscillator is 20 ppm fast, the LVDS source 30 ppm fast and RXC 20 ppm slow. The dies run with every array time scaled by 0.01 and with typical times. Channel 3 has the earliest data (tREA 16 ns, 0.2 ns board delay) and channel 6 the latest (tREA 20 ns, 1.5 ns).

The models do this:

- The LVDS source sends training blocks and then data blocks of the position-coded test stream, in which word ``p`` is ``m ^ (m >> 16)`` with ``m = p × 9E3779B1h`` modulo 2^32, so every word reveals its position. You can skew each lane by whole bits (``skew_bits``, a multiple of 8 skews whole bytes), set a frequency offset and a drift in ppm per millisecond, and stop the clock for a given time with ``pause_clock``, after which the source trains again. The testbench sends 4 training blocks after each start instead of the link's 1 ms, to keep runs short.
- The RGMII peer checks every frame the recorder sends: preamble, FCS, inter-frame gap, addresses, IPv4 header and checksum, the identification count, TTL, DF, UDP ports, length and a zero checksum, and ARP replies. It writes every UDP payload to ``datagrams.txt``. It sends ARP requests, PAUSE frames and control datagrams, and you can stop RXC with ``stop_rxc``.
- The QSPI host runs at 10 MHz in SPI mode 0 and offers ``write``, ``read`` and ``status`` tasks. It serializes calls from concurrent processes.
- The power-fail driver pulls ``power_fail_n`` low and waits up to 10 ms for ``power_fail_done``. It records the time taken and whether every ``nand_wp_n`` was low at that moment.

At the end of a scenario the testbench writes ``facts.txt`` (recordings, requests and their counters, injected faults), ``datagrams.txt``, ``source.txt`` and a dump of every die. ``tests/top/check_run.py`` then checks the run against the reference model in ``model/``:

- Every programmed page pair is split into codewords, decoded, re-encoded and laid out again, and the result must equal the stored images byte for byte (parity, marker swap and FFh tail). The page's place must match the stripe map, with the scenario's bad pairs and grown defects applied, and pairs 0 to 3 may hold only journal pages on dies 0 and 13.
- The datagrams are paired into frames, and each frame's unit and index must match its sequence number. A request must deliver as many frames as it counts, each once, and no frame may lead the earliest missing one by more than 255 frames.
- For each recording the model's framer is run on the test stream from the recording's first word, with the time stamps taken from the frames, and every frame found on flash or in playback must equal the model's frame in every byte. Consecutive time stamps must be 134.5 ticks per frame apart within 10 %. A break in the stream positions is an error, because no scenario overflows the ingest FIFO on purpose. The framer is restarted with a gap at each break, so that the frames after it are still compared.
- After a power fail the recording ends at the last unit that the journal names. A unit programmed past it was cut short by the power fail and is not compared.

Scenarios
~~~~~~~~~

You select a scenario with ``+scenario=NAME`` and an output folder with ``+out=DIR``. ``+frames=N`` sets the recording length in frame times. Every scenario first resets the board, checks the ID register and the PLL lock, and writes the Ethernet addresses, ports and the time base.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it does
   * - ``die_model``
     - the die model self-test
   * - ``pll_model``
     - the PLL model against its divider settings at 0 and ±100 ppm
   * - ``icarus_reset``
     - a four-state run in Icarus (``tests/top/tb_top_x.sv``) that samples every control output for 80 µs after reset and fails on any X or Z, and then checks PLAYBACK_FIRST_FRAME, PLAYBACK_FRAME_COUNT and PLAYBACK_REQUEST for unknown bits
   * - ``configure``
     - status byte, CONTROL and RESET_HOLD read back, CLOCK_STATUS, an ARP request answered
   * - ``record_playback``
     - records 260 frame times (17 units, so dies 0 and 1 take two units each), plays the recording back and checks it
   * - ``format``
     - marks two factory bad blocks, formats, then records and plays back (full set only, because the 32,768 marker checks take over 25 minutes)
   * - ``pause``
     - plays back while the peer sends four PAUSE frames and ARP requests, then a zero pause
   * - ``bit_errors``
     - plays back with 12 and 24 bit errors in every codeword of two dies and 30 on a third, whose frames must all be flagged uncorrectable
   * - ``program_fail``
     - fails the program of die 2, pair 4, page 1 during a 17-unit recording, then plays back every unit before and after the gap
   * - ``clock_dropout``
     - stops the forwarded clock for 1 µs and later for 3 µs while recording, expects three recordings and plays each back
   * - ``drift``
     - oscillator, LVDS and RXC start at ±100 ppm and drift by up to 60 ppm per millisecond
   * - ``second_recording``
     - records 32 frame times and then 260 more as a second recording, and plays both back
   * - ``record_while_playing``
     - plays back a 32-frame recording while a 300-frame recording runs, then plays the second one back
   * - ``reset_word``, ``reset_core``, ``reset_flash``, ``reset_eth_rx``, ``reset_eth_tx``
     - waits until the first recording is on flash, then holds one domain in reset through RESET_HOLD while a playback and a recording run, eight times, and reads a register of that domain 0 to 280 ns after each release; a read that returns valid data must return the right data, and a write during an eth_tx reset must be reported dropped and never execute. The first recording is then played back again and must be complete. For the core reset the journal is written before the reset (COMMAND 4) and loaded after it (COMMAND 3), because the index restarts empty. An eth_tx or core reset cuts the frame on the wire short, so the peer counts frames with a bad FCS during those sweeps instead of failing, and accepts at most one per reset.
   * - ``rxc_stop``
     - stops RXC for 5 µs during an eth_rx register read, six times at different points, and checks that the port answers afterwards
   * - ``power_fail``
     - pulls ``power_fail_n`` low while a cache program runs on die 0, and expects ``power_fail_done`` with every WP_N low within 10 ms and a journal page on dies 0 and 13 with the recording closed by power fail
   * - ``flash_timing_reset``
     - reads the seven flash bus timing registers at their reset values, writes TRAIN_MIN and POLL_INTERVAL, holds the flash domain in reset through RESET_HOLD and reads all seven at their reset values again
   * - ``bulk_erase_playing``
     - records 40 frame times and plays them back, writes COMMAND 2 while the playback is busy, and expects the command to fail at once with no die erased and every frame played back
   * - ``rate_typical``, ``rate_maximum``
     - with unscaled die timings at typical or maximum tPROG, records 0.28 times the frame count plus 48 frames, then plays that recording back with ``LINK_RATE`` at 31,347 (40 MB/s of frames) while a second recording of the full frame count runs. The pool counters are read every stripe round. The run fails on a dropped frame, a framer gap, a frame with the gap flag, a lead above 95 frames, or a playback rate in the second recording's window more than 1 % below 40 MB/s (typical) or 33 MB/s (maximum). Rate set only
   * - ``rate_short``
     - the run of ``rate_typical`` with 768 frames, in the CI set

Running the tests
-----------------

``tests/top/run.sh`` builds the testbench once into ``build/top/obj``, runs the scenarios in parallel into ``build/top/run/NAME/`` and prints each result as it ends. ``TOP_JOBS`` sets how many run at once (14 by default). The longest start first: the full-rate runs, then the others by their frame count, so ``rate_short`` begins as soon as the testbench is built. You can name scenarios on the command line to run only those, and ``TOP_SET=full`` adds the scenarios that are too long for CI. ``TOP_SET=rate`` runs only ``rate_typical`` and ``rate_maximum`` with ``TOP_RATE_FRAMES`` frames (2,048 by default, eight stripe rounds) and a wall-time limit of three hours. You should give it its own build folder, for example ``TOP_BUILD=build/top-rate TOP_SET=rate tests/top/run.sh``, and expect about half an hour. A scenario passes when the testbench prints its pass line and the checker passes.

``tests/top/expected_misses.txt`` lists scenarios that fail because a part of the design is missing or wrong, one a line with its reason. A listed scenario that fails is reported as an expected miss and does not fail the run. A listed scenario that passes fails the run, so you must remove it from the list. Every other failure fails the run. The runner ends with ``N passed, N failed``, where expected misses count in neither, and exits non-zero on any failure. Set ``TOP_REUSE_BUILD=1`` to skip the build when the testbench binary is already there.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make test`` runs ``tests/run_ci.sh``, which ``.ci/run`` calls after it has installed the tools. The script starts every stage at once, each with its own log in ``build/ci/``: synthesis followed by packing, the top-level testbench, the unit suites, the planted faults, the pin plan check, lint and the model tests. Synthesis runs on one core for about 15 minutes, and the top-level build followed by ``rate_short`` takes about as long, so these two set the wall time. The cores are shared out from ``CI_JOBS``, which is the number of cores by default: three go to the unit suites and the top-level testbench takes the rest less one. Every line a stage prints carries its name in front, and each stage reports its verdict as it ends. The run closes with one line for each stage and ``N passed, N failed``, and it exits non-zero when any stage fails. Packing counts as failed when synthesis fails, because it is not run. You can name stages on the command line to run only those, for example ``tests/run_ci.sh lint units``.

Line coverage
~~~~~~~~~~~~~

``make coverage`` measures the line coverage of the RTL by the CI set with Verilator's ``--coverage-line`` (``tests/coverage/run.sh``). It copies the checkout into ``build/coverage/tree``, runs the top-level scenarios through ``tests/top/coverage.sh`` and every unit suite except ``boot`` through a wrapper that adds ``--coverage-line`` to each Verilator build. Only scenarios and suites that passed are counted, and both sets are merged by ``tests/coverage/merge.sh``. ``tests/coverage/report.py`` then reports every file of ``rtl/`` for the top-level scenarios, the unit suites and both together. A line counts when it holds at least one coverage point and is covered when any of them was hit. The run fails when the combined figure is below 90 %, when an RTL file with procedural code has no coverage data, when a unit suite or the top-level run fails, or when an exclusion matches no line. A line that cannot be reached is listed in ``tests/coverage/exclusions.txt`` with its reason, and the report prints every excluded line. Runs in Icarus carry no coverage. ``COVERAGE_JOBS`` sets the number of parallel jobs (2 by default), and ``tests/top/coverage.sh`` alone reports the top-level figure.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist`` runs the smoke test on the synthesized netlist, ``tests/netlist/run.sh``. It keeps the JSON of ``flow/synth.sh`` when the inputs are unchanged, writes a Verilog netlist with yosys and builds ``tb_top`` around it in Verilator. Each cell type is simulated with its model in ``sim/prims`` when there is one, and otherwise with the ECP5 model of the installed yosys, read from ``yosys-config --datdir`` at run time. The logic cells (LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4) come from yosys, and the block RAMs, PLLs, clock dividers, delay and DDR cells and pad buffers from ``sim/prims``. The test runs ``configure`` and ``record_playback`` with 8 frames, and ``tests/netlist/expected_misses.txt`` lists the scenarios that are known to fail, as for the top-level runner. The build takes about 14 minutes on one core after synthesis, and the netlist runs at about 2 µs of simulated time per second, so the test is part of ``make release`` and not of CI. Set ``NETLIST_REUSE_BUILD=1`` to run the scenarios again on a build that is newer than the JSON. To check that the test catches a bad netlist, you set ``NETLIST_PLANT`` to a regular expression, and the first LUT by name that drives a matching net is inverted.

The yosys model of DP16KD declares the ports and parameters but has no behaviour, so its outputs stay at 0. The test therefore takes ``sim/prims/DP16KD.v``, leaves the yosys module out of a copy of the cell models in the build folder, and refuses any yosys model that has no ``always`` or ``assign``. The DP16KD model covers equal widths on both ports (1, 2, 4, 9, 18 and the 36-bit mode that writes on port A and reads on port B), byte enables, the three write modes, both reset modes and initial contents at widths of 9 and more. ``tests/netlist/prepare.py`` refuses a netlist that needs anything else, such as an output register or chip-select decoding, and ``tests/netlist/tb_dp16kd.sv`` checks the model at every width against an array before the netlist is built. When one port reads the word that the other writes at the same edge, the model returns the old word, as the RTL does. The device leaves that collision undefined, so the smoke test cannot show it.

Results
~~~~~~~

The CI set was last run with ``.ci/run`` on a clean clone of commit b3b197d, with 19 scenarios passing and one expected miss. Design faults are listed in ``tests/top/expected_misses.txt`` with the scenario that shows each one.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Result
   * - ``die_model``, ``pll_model``, ``icarus_reset``, ``configure``, ``record_playback``, ``second_recording``, ``record_while_playing``, ``pause``, ``bit_errors``, ``program_fail``, ``clock_dropout``, ``drift``, ``reset_word``, ``reset_core``, ``reset_flash``, ``reset_eth_rx``, ``reset_eth_tx``, ``rxc_stop``, ``power_fail``
     - pass
   * - ``rate_short``
     - expected miss: playback reaches about 20 MB/s of frames against 40 MB/s, because a read runs only in the window that opens when its die's next unit is due
   * - ``format``
     - not run to completion (full set only)

The rate set was run once, with 2,048 frames, on the design as committed before the read limit of the tag engine was added. Both scenarios fail. The recording lost stream words at both corners (2 gaps at typical tPROG, 4 at maximum), LOWEST_FREE_SLOTS reached 0 during playback and 1 without it, and playback during the recording reached 25.2 MB/s at typical tPROG and 0 MB/s at maximum. The largest lead was 85 and 92 frames. The runs took 27 and 37 minutes.

``rate_short`` is the longest scenario of the CI set, at 676 s with line coverage on a machine shared with other work, and the other scenarios end well before it on ten parallel jobs. The CI wall time and the time of each stage are in the run record CI wall time, and the measured line coverage and the netlist results are in the run record Line coverage and netlist smoke test of the final RTL.

NAND die model
--------------

``tests/models/nand_die.sv`` models one die of the assumed 256-Gbit part with an ONFI asynchronous interface in timing mode 4. It stores only the pages that have been programmed, so a fresh die reads FFh everywhere except on its factory bad-block markers. You instantiate two dies per channel, share every pin except ``ce_n`` between them and tie their ``rb_n`` outputs together on a pulled-up net.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``dq``
     - inout
     - 8
     - data bus, driven by the die only while its ``ce_n`` is low and a read cycle has selected an output
   * - ``cle``, ``ale``
     - in
     - 1
     - command and address latch enables
   * - ``ce_n``
     - in
     - 1
     - chip enable, active low
   * - ``we_n``, ``re_n``
     - in
     - 1
     - write and read strobes
   * - ``wp_n``
     - in
     - 1
     - write protect, active low
   * - ``rb_n``
     - out
     - 1
     - ready/busy, open drain (drives 0 or z)

Parameters
~~~~~~~~~~

The array times default to the assumed part's figures. ``TIME_SCALE`` multiplies every array time (tR, tPROG, tBERS, reset and plane busy times), so a short test can use 0.01 and still keep the ratios between them. Interface times are never scaled.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``DIE``
     - 0
     - die number, used in messages
   * - ``TIME_SCALE``
     - 1.0
     - factor on every array time
   * - ``TIMING_CORNER``
     - 0
     - 0 typical array times, 1 maximum, 2 uniformly random between them for every operation
   * - ``T_READ_NS``
     - 75,000
     - tR (maximum, also used as typical)
   * - ``T_PROG_NS``, ``T_PROG_MAX_NS``
     - 1,300,000, 2,600,000
     - tPROG typical and maximum
   * - ``T_ERASE_NS``, ``T_ERASE_MAX_NS``
     - 3,800,000, 10,000,000
     - tBERS typical and maximum
   * - ``T_DBSY_NS``
     - 500
     - busy time after 11h and D1h
   * - ``T_CBSY_NS``
     - 3,000
     - busy time after 15h once the array has taken the data
   * - ``T_RESET_NS``, ``T_RESET_PROGRAM_NS``, ``T_RESET_ERASE_NS``
     - 5,000, 10,000, 500,000
     - busy time after FFh when idle or reading, programming, erasing
   * - ``T_WB_NS``
     - 100
     - a status command this soon after a confirm command is flagged
   * - ``T_REA_NS``
     - 20
     - RE_N falling to data valid (tREA)
   * - ``T_RHOH_NS``
     - 15
     - RE_N rising to data invalid (tRHOH)
   * - ``T_BOARD_NS``
     - 0
     - round-trip board delay added to every output time
   * - ``BAD_BLOCK_COUNT``, ``BAD_BLOCKS``
     - 0, 0
     - factory bad blocks, up to 16 block numbers of 16 bits, entry ``i`` in bits ``[16i+15:16i]``
   * - ``CHECK_TIMING``
     - 1
     - check the timing-mode 4 minimums

A byte read out is valid on ``dq`` from tREA after RE_N falls until tRHOH after RE_N rises or tRLOH (5 ns) after the next fall, whichever is later, each plus ``T_BOARD_NS``. Outside that window the model drives the inverted byte in Verilator and X in a four-state simulator, so a controller that samples outside the window reads wrong data. To test the read capture at the ends of its budget, you set ``T_REA_NS``, ``T_RHOH_NS`` and ``T_BOARD_NS`` per die.

Organization and addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die has 4,096 blocks of 512 pages of 18,592 bytes (16,384 + 2,208). A program or read address is two column cycles (low byte first) and three row cycles. The row is ``block × 512 + page`` in its low 21 bits, low byte first, and bit 0 of the block selects the plane, so block pair ``b`` is blocks ``2b`` and ``2b + 1``. A factory bad block reads 00h at column 16,384 of page 0.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Behaviour
   * - 00h, 5 addresses, 30h
     - page read into the plane's page register, busy for tR
   * - 00h alone
     - return to data output after a status read
   * - 05h, 2 columns, E0h
     - change read column in the last plane read
   * - 80h, 5 addresses, data, 11h
     - load plane data and queue it for a two-plane program, busy for ``T_DBSY_NS``
   * - 81h, 5 addresses, data, 10h or 15h
     - second plane of a two-plane program; 10h programs, 15h programs with cache
   * - 80h, 5 addresses, data, 10h or 15h
     - single-plane program or cache program
   * - 60h, 3 rows, D1h, 60h, 3 rows, D0h
     - two-plane erase (60h, 3 rows, D0h erases one block)
   * - 70h; 78h, 3 rows
     - status read; the byte is live and follows RDY and ARDY
   * - 90h, 20h
     - ONFI signature, the bytes 4Fh 4Eh 46h 49h repeated for as long as you read
   * - 90h, 00h
     - five identifier bytes
   * - FFh
     - reset, aborting any array operation

The status byte has FAIL in bit 0, FAILC in bit 1, ARDY in bit 5, RDY in bit 6 and WP_N in bit 7. A program shifts FAIL into FAILC when the array starts it, and sets FAIL when it ends. After a 15h the die is ready (RDY) once the array has taken the data, and FAILC then holds the previous program's result. When ARDY rises, FAIL is the last program's result and FAILC the previous one's. A program or erase under write protect does nothing and sets FAIL. Erasing a factory bad block is refused with a warning, so the marker survives.

Protocol checks
~~~~~~~~~~~~~~~

The model reports every violation with ``$error``, which stops a Verilator run unless you raise ``+verilator+error+limit``, and counts them in ``protocol_errors``. It checks the timing-mode 4 minimums of tWC, tWP, tWH, tRC, tRP, tREH, tCLS, tCLH, tALS, tALH, tCS, tDS, tDH, tWHR, tADL, tRR (data reads only), tRHW, tCLR, tAR and tWW, and WE_N and RE_N low together. It also flags a command other than 70h, 78h or FFh while RDY is low, a read or erase while ARDY is low, a status command within ``T_WB_NS`` of a confirm, a read cycle with no output selected, and address, data or confirm cycles out of sequence. Note that CE_N is don't-care during data input and output, so the die ignores every cycle while its CE_N is high and keeps its state.

Injection and inspection
~~~~~~~~~~~~~~~~~~~~~~~~

You call these tasks and functions through the die instance (for example ``tb_top.channel[3].die1.fail_program(40, 7)``).

.. list-table::
   :header-rows: 1

   * - Call
     - Effect
   * - ``set_read_errors(n)``
     - flip ``n`` distinct bits in every codeword of every programmed page read from then on (cleared with 0)
   * - ``set_read_ber(rate, seed)``
     - flip bits of programmed pages at the raw bit-error rate, from a seeded generator
   * - ``fail_program(block, page)``
     - a program of that page ends with FAIL set (the data is still written)
   * - ``fail_erase(block)``
     - an erase of that block ends with FAIL set and leaves the block as it was
   * - ``set_stuck_busy(value)``
     - hold RDY, ARDY and ``rb_n`` low while ``value`` is 1
   * - ``mark_factory_bad(block)``
     - write a factory bad-block marker
   * - ``page_programmed(block, page)``, ``peek(block, page, column)``
     - inspect the array
   * - ``dump_pages(path)``
     - write every programmed page as hex text for the reference model

Codeword ``c`` of a page occupies columns 551c to 551c + 550, except that byte 405 of codeword 29 lives at column 17,632, so the per-codeword count lands exactly on the codewords that the decoder sees. Errors are injected only into programmed pages, so the marker scan of a new die is never disturbed. The counters ``programs``, ``reads``, ``erases``, ``resets`` and ``bits_flipped`` are public.

Model self-test
~~~~~~~~~~~~~~~

``tests/models/tb_nand_die.sv`` drives one die through reset, signature, factory marker, two-plane cache program, read back, program failure with FAILC, per-codeword errors, two-plane erase and a read while the array is busy, and checks each result. You can shift its sample point with ``+sample=NS`` (it passes from 21 to 29 ns and fails at 31 ns) and shorten its write pulse with ``+bad_timing``, which the die must report.
