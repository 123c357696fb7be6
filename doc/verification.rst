Verification
============

The recorder is verified at the top level by a self-checking testbench that runs ``robin_top`` in Verilator with a behavioural model on every port. The testbench records what the recorder sends and writes to the dies, and the reference model in ``model/`` decides whether each byte is right.

Top-level testbench
-------------------

``tests/top/tb_top.sv`` places these models around ``robin_top``.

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

The 50 MHz oscillator lives in the testbench, and the PLL model measures every reference period, so the core, flash and eth_tx clocks follow the oscillator's drift. The bit and word clocks come from the LVDS source and RXC from the RGMII peer, each with its own offset and drift. By default the oscillator is 20 ppm fast, the LVDS source 30 ppm fast and RXC 20 ppm slow. The dies run at typical times with every array time scaled by 0.01. Channel 3 has the earliest read data (tREA 16 ns, 0.2 ns board delay) and channel 6 the latest (tREA 20 ns, 1.5 ns).

The models behave as follows:

- The LVDS source sends training blocks and then data blocks of the test stream of Reference model, section Test stream. You can skew each lane by whole bits (``skew_bits``), set a frequency offset and a drift in ppm per millisecond, and stop the clock with ``pause_clock``, after which the source trains again. It sends 4 training blocks after each start instead of the link's 1 ms, to keep runs short.
- The RGMII peer checks every frame the recorder sends (preamble, FCS, gap, addresses, IPv4 header and checksum, identification, TTL, DF, UDP ports, length, zero checksum and ARP replies) and writes every UDP payload to ``datagrams.txt``. It sends ARP requests, PAUSE frames and control datagrams, and ``stop_rxc`` stops RXC.
- The QSPI host runs at 10 MHz in SPI mode 0 with ``write``, ``read`` and ``status`` tasks, and serializes calls from concurrent processes.
- The power-fail driver pulls ``power_fail_n`` low, waits for ``power_fail_done`` for up to the hold-up time of Recorder specification, section Power fail, and records the time taken and whether every ``nand_wp_n`` was low at that moment.

At the end of a scenario the testbench writes ``facts.txt`` (recordings, requests, counters, injected faults), ``datagrams.txt``, ``source.txt`` and a dump of every die. ``tests/top/check_run.py`` then checks the run against the reference model:

- Every programmed page pair is decoded, re-encoded and laid out again, and must equal the stored images byte for byte (parity, marker swap and FFh tail). Its place must match the stripe map with the scenario's bad pairs and grown defects, and pairs 0 to 3 may hold only journal pages on dies 0 and 13.
- The datagrams are paired into frames, and each frame's unit and index must match its sequence number. A request must deliver each of its frames once, and no frame may lead the earliest missing one by more than FRAME_ORDER_LIMIT (Ethernet playback, section Frame order).
- For each recording the model's framer is run on the test stream from the recording's first word, and every frame found on flash or in playback must equal the model's frame. Consecutive time stamps must be one frame time apart (Throughput and buffering, section Stream rates) within 10 %. A break in the stream positions is an error, and the framer restarts with a gap there so that later frames are still compared.
- After a power fail the recording ends at the last unit that the journal names, and a unit programmed past it is not compared.
- In a run with keys (facts ``keys``, ``media_number`` and ``key_check``), every frame on flash must be encrypted and equal the model's ciphertext, which ``encrypt_frame`` of ``model/robin_model/encryption.py`` gives for the model's frame with the run's media number and the generation in the frame's header. Every played frame must equal the model's plaintext. KEY_CHECK must equal the model's check value, and every journal entry must be marked encrypted and hold that value. A recording is named by its number and its generation, because the recording after a core reset and a load can take the number of the recording that the reset cut.
- The checker collects the data unit number of every encrypted frame on flash and fails on a number that two frames use, and on a frame encrypted under a generation that no journal page on flash holds with the run's media number.
- For each request of an encrypted recording, DECRYPTED_FRAMES must count the frames sent and DECRYPTION_DROPPED the frames on dies whose injected errors make codeword 0 uncorrectable. Every other frame of the recording on flash must be sent.
- In ``encrypted`` and ``encrypted_leak`` the testbench writes ``registers.txt`` with every address it read after the key load, the status byte and the data. No read may return a word of K1 or K2 in any byte rotation, in either byte order. K1_STAGE, K2_STAGE and KEY_COMMAND must read zero, and a read may be dropped only in ``0700h`` to ``0FFFh``. ``encrypted`` must have read each address from ``0000h`` to ``FFFCh`` once.

Scenarios
~~~~~~~~~

You select a scenario with ``+scenario=NAME``, an output folder with ``+out=DIR`` and the recording length in frame times with ``+frames=N``. Every scenario first resets the board, checks the ID register and the PLL lock, writes the Ethernet addresses, ports and time base, and loads the index. On new dies the load fails and leaves INDEX_FLAGS bit 7 clear, so the testbench writes MEDIA_NUMBER and formats the dies, with the die timings scaled down 1,000 times for the 32,768 marker checks. ``encrypted_refused`` formats without writing MEDIA_NUMBER. With ``+formatted`` the testbench puts the page of such a format on dies 0 and 13 before the board reset, built by the reference model (``tests/top/journal_image.py``), and the load takes it in place of the format, which the netlist test uses.

.. list-table::
   :header-rows: 1

   * - Scenario
     - What it does
   * - ``die_model``
     - the die model self-test
   * - ``pll_model``
     - the PLL model against its divider settings at 0 and ±100 ppm
   * - ``icarus_reset``
     - a four-state run in Icarus (``tests/top/tb_top_x.sv``) that samples every control output for 80 µs after reset and fails on any X or Z, and then checks PLAYBACK_FIRST_FRAME, PLAYBACK_FRAME_COUNT and PLAYBACK_REQUEST for unknown bits. The samples include the valid, ready, request and status outputs of ``xts_engine`` and ``xts_decryptor``, with KEY_CHECK, MEDIA_NUMBER and the two decryptor counters, because none of them reaches a pin before a key load
   * - ``configure``
     - status byte, CONTROL and RESET_HOLD read back, CLOCK_STATUS, an ARP request answered
   * - ``record_playback``
     - records 260 frame times (17 units, so dies 0 and 1 take two units each) and plays the recording back
   * - ``format``
     - marks two factory bad blocks, formats, then records and plays back (full set only, because of its 32,768 marker checks)
   * - ``pause``
     - plays back while the peer sends four PAUSE frames and ARP requests, then a zero pause
   * - ``bit_errors``
     - plays back with 12 and 24 bit errors in every codeword of two dies and 30 on a third, whose frames must all be flagged uncorrectable
   * - ``program_fail``
     - fails the program of die 2, pair 4, page 1 during a 17-unit recording, then plays back every unit before and after the gap
   * - ``erase_fail``
     - a bulk erase with tBERS cut a hundredfold in which the erase of die 2, pair 4 fails, then a recording that must skip that pair and play back whole
   * - ``interrupts``
     - INTERRUPT_STATUS, INTERRUPT_ENABLE, ``host_irq_n`` and status bit 3 after a command end and a recording close, each masked and cleared
   * - ``clock_dropout``
     - stops the forwarded clock for 1 µs and later for 3 µs while recording, expects three recordings and plays each back
   * - ``drift``
     - oscillator, LVDS and RXC start at ±100 ppm and drift by up to 60 ppm per millisecond
   * - ``second_recording``
     - records 32 frame times and then 260 more as a second recording, and plays both back
   * - ``record_while_playing``
     - plays back a 32-frame recording while a 300-frame recording runs, then plays the second one back
   * - ``reset_word``, ``reset_core``, ``reset_flash``, ``reset_eth_rx``, ``reset_eth_tx``
     - once the first recording is on flash, holds one domain in reset through RESET_HOLD during a playback and a recording, eight times, and reads a register of that domain 0 to 280 ns after each release. Valid read data must be right, and a write during an eth_tx reset must be reported dropped and never execute. The first recording must then play back complete. For the core reset the journal is written before (COMMAND 4) and loaded after (COMMAND 3). The peer accepts at most one frame with a bad FCS for each eth_tx or core reset.
   * - ``rxc_stop``
     - stops RXC for 5 µs during an eth_rx register read, six times at different points, and checks that the port answers afterwards
   * - ``power_fail``
     - pulls ``power_fail_n`` low while a cache program runs on die 0, and expects ``power_fail_done`` with every WP_N low within the hold-up time and a journal page on dies 0 and 13 with the recording closed by power fail
   * - ``power_fail_erase``
     - fills the journal pair, closes a recording so that the journal switches to the spare pair and erases the full pair on dies 0 and 13 at maximum die timings, and pulls ``power_fail_n`` low 50 µs into that erase (``+pf_erase_delay_us``). It expects ``power_fail_done`` with every WP_N low before the deadline of Power fail, section Sequence, and the power-fail journal at the position read when the erase starts, as the newest page on both dies
   * - ``held_open_stop``
     - brings the journal to the spare erase as ``power_fail_erase`` does and starts it with COMMAND 4, with maximum die timings from the page programs on, so the ERASE lasts tBERS. It sets the record enable while the erase runs, checks 200 µs later that the framer waits for the open, and clears the enable. After the erase it expects the close journal, the recording count of COUNTS, the next table entry and NEXT_UNIT as before the open, no frame or fill frame sent and no page of the next unit programmed, NEXT_RECORDING unchanged, and the index and the framer idle. A recording then follows with the number the held open was given and plays back whole
   * - ``held_open_power_fail``
     - the same held open, then ``power_fail_n`` low 200 µs later while the open waits. It expects ``power_fail_done`` with every WP_N low before the deadline of Power fail, section Sequence, no recording opened by the framer, and the power-fail journal as the newest page on both dies apart from the page that the load after the board reset writes, which must follow it with the generation raised by one and the same recordings. After the board reset the index load finds the recordings of before, no entry for the held open and NEXT_RECORDING unchanged
   * - ``read_late``
     - runs every die at tREA 20 ns with 9.5 ns of further delay, the latest window start of ONFI bus timing budget, section Why training is needed. It checks that every die has trained away from the default sample point with no failed training, then records and plays back, and does the same again after a flash reset
   * - ``flash_timing_reset``
     - reads the seven flash bus timing registers at their reset values, writes TRAIN_MIN and POLL_INTERVAL, holds the flash domain in reset through RESET_HOLD and reads all seven at their reset values again
   * - ``bulk_erase_playing``
     - records 40 frame times and plays them back, writes COMMAND 2 while the playback is busy, and expects the command to fail at once with no die erased and every frame played back
   * - ``rate_typical``, ``rate_maximum``, ``rate_random``
     - with unscaled die timings at typical, maximum or randomly drawn tPROG, formats the media under a media number with the dies scaled down for the marker checks, loads the keys and sets ENCRYPTION_MODE bit 0, so every recording of the run is encrypted. It records 0.28 times the frame count plus 48 frames, then plays that recording back with ``LINK_RATE`` set for 40 MB/s of frames (Ethernet playback, section Link budget) while a second recording of the full frame count runs, reading the pool counters every stripe round. The run fails on lost stream data (a dropped frame, a framer gap or a frame with the gap flag), on LOWEST_FREE_BUFFERS below the margin of Throughput and buffering, section Buffer pool, or on a playback rate from the end of the first stripe round more than 1 % below 40 MB/s (typical) or 38 MB/s (maximum and random). Rate set only
   * - ``rate_pause``, ``rate_journal``
     - the run of ``rate_maximum`` with a PAUSE of 65,535 quanta, or a journal write (COMMAND 4), in the second stripe round, judged on lost data and the buffer margin only. Rate set only
   * - ``rate_hold_3600``, ``rate_hold_3950``
     - the run of ``rate_maximum``, in which the index does not see the striper's request for every fourth unit from the second stripe round on until 3,600 or 3,950 core cycles after the last word of the unit before it (``+allocation_hold``). The testbench forces ``alloc_valid`` low at the index for the hold and notes the cycles from that word to the grant. The run fails when no allocation was held or one was granted early, and is judged on lost data and the buffer margin only. Both holds are well inside the 232 µs that an allocation may wait by AES-256-XTS engine, section Rate and buffering. Rate set only
   * - ``rate_power_fail``
     - with the dies at maximum timings and encryption on as in ``rate_typical``, records 0.36 times the frame count plus 48 frames and starts its playback at 40 MB/s. A second recording of the full frame count runs during the playback, and ``power_fail_n`` then falls as die 0 starts a program. Besides the ``power_fail`` check, every frame sent must equal the model's plaintext and DECRYPTED_FRAMES must count the frames sent. DECRYPTION_DROPPED may count at most 16 frames, one for each playback slot, and PLAYBACK_STATUS and both counters must stay unchanged from 0.1 ms to 1.1 ms after ``power_fail_done``. Rate set only
   * - ``rate_clock_loss``
     - with the dies at maximum timings and encryption on, records the frame count, stops the forwarded clock for 3 µs, records 128 frames of the next recording, drops the clock for 1 µs and closes the third recording from the host after 128 more. At each loss the testbench notes the last stream word that the word side wrote into the block hold, and the recording that the loss closes must end with exactly that word, with no frame carrying the gap flag. The frames from 64 before the end of the first recording and the whole second recording are played back. LOWEST_FREE_BUFFERS must stay at the margin or above, with no frame dropped and no framer gap. Rate set only
   * - ``rate_short``
     - the run of ``rate_typical`` with 768 frames, in the CI set. The bars are those of ``rate_typical``
   * - ``encrypted``
     - loads a key pair of distinct patterns (word ``i`` of K1 is ``6B31A510h + i`` and of K2 ``6B325A20h + i``) and then reads every address from ``0000h`` to ``FFFCh`` while the rest of the scenario runs. It writes MEDIA_NUMBER, formats the media again, which raises the generation to 1, sets ENCRYPTION_MODE bit 0 and records 88 frame times with the clocks of ``drift``. It plays the recording back with 24 bit errors in every codeword of die 1, 12 on die 4 and 30 on die 3, whose frames the decryptor must drop, and two PAUSE frames
   * - ``encrypted_reset``
     - sets ENCRYPTION_MODE bits 0 and 1 after the format and key load of ``encrypted``, records 32 frame times, writes the journal (COMMAND 4) and holds the core in reset (RESET_HOLD bit 1) in a second recording once two of its units are on flash. After the load (COMMAND 3) MEDIA_GENERATION must be one higher, and an open must be refused with FRAMER_STATUS bit 3 and cause 8 before the keys are loaded again, after bit 0 was refused with cause 7, and with the keys loaded and bit 0 clear. With bit 0 set, a third recording follows, and the first and third play back whole. The cut recording's frames on flash are checked against the model and their data unit numbers collected. The scenario fails, and leaves out the third recording, when NEXT_UNIT after the load names a unit that the cut recording has programmed. The third recording's stream breaks after the refused opens (known miss, DR-59)
   * - ``encrypted_refused``
     - loads the keys and sets ENCRYPTION_MODE bit 0 on media formatted without a media number, which hold media number 0, so an open is refused with cause 10 and FRAMER_STATUS bit 3. With the record enable still set for 40 µs, it clears bit 0, then drops the enable and sets it again at once, records 40 frame times in clear with the keys loaded and plays them back as recorded. GAPS must not rise during the recording. The scenario fails while the framer leaves the stream unread during a refused open (known miss)
   * - ``encrypted_leak``
     - the secrecy check on a copy of the design in ``build/top/leak``, which ``tests/cases/secrecy/key_leak.sed`` changes so that K1 word 3 reads at ``0668h`` and K2 word 5, rotated left by one byte, at ``066Ch``. It loads the keys and reads ``0600h`` to ``06FCh``, and it passes only when the checker fails with exactly the lines of ``tests/cases/secrecy/expected.txt``
   * - ``encrypted_load``
     - puts a journal page of generation 6 under the media number of ``encrypted`` on dies 0 and 13 before the board reset, built by the reference model (``tests/top/journal_image.py``). The bring-up load must take it, with MEDIA_GENERATION 7 and KEY_STATUS bit 3 set. It then loads the keys of ``encrypted``, sets ENCRYPTION_MODE bit 0, records and plays back. It is the encrypted scenario of the netlist test because it needs no format. The format's 32,768 marker checks take 11.3 ms of simulated time in ``encrypted``, which at the netlist's speed in ``record_playback`` (3.97 ms in 2,144 s) is an estimated 6,000 s
   * - ``rate_reset_flash``
     - records the frame count encrypted at maximum tPROG and holds the flash domain alone in reset for 2 µs in the second stripe round. It reports the lowest free-buffer count before and after the reset and fails on a dropped frame or a framer gap, while units that the reset aborts may be missing from flash. Rate set only

Running the tests
-----------------

``tests/top/run.sh`` builds the testbench once into ``build/top/obj``, runs the scenarios in parallel into ``build/top/run/NAME/`` and prints each result as it ends. ``TOP_JOBS`` sets how many run at once (14 by default), and the longest start first. You can name scenarios on the command line, ``TOP_SET=full`` adds ``format``, and ``TOP_SET=rate`` runs only the rate set with ``TOP_RATE_FRAMES`` frames (2,048 by default, eight stripe rounds). The rate set records encrypted only. The first release's figures in clear are those of the run record Release runs of 1.0, and you get them again from a checkout of ``v1.0``. Give the rate set its own build folder, for example ``TOP_BUILD=build/top-rate TOP_SET=rate tests/top/run.sh``. ``TOP_REUSE_BUILD=1`` skips the build when the binary is there. When ``encrypted_leak`` is selected, the runner builds its copy of the design beside the testbench, with two jobs, and the scenario waits for that build. A scenario passes when the testbench prints its pass line and the checker passes.

``tests/known_misses.tsv`` is the one list of known misses. Each row names a part (``top``, ``netlist``, ``onfi``, ``index``, ``crypt`` or ``seeds``), a scenario or check, its review-table row, a pattern and the reason. A check can have several rows, one for each miss it shows. A listed scenario that fails counts as a known miss only when every failure line it prints matches the pattern of one of its rows and every row matches at least one line. A number in a pattern can be bounded by the figure that its row records, written ``{>=22.30}`` or ``{<=202}``, and a line whose number lies beyond the bound fails. A listed scenario that fails in another way or at a worse figure therefore fails the run, and a listed scenario that passes, or a row that no longer meets a failure line, fails the run too, so you must remove the row from the list. ``tests/known_misses.py`` applies the list for the top-level and netlist runners and the ONFI, index and AES engine suites, and ``tests/misses/run.sh``, the ``misses`` stage of CI, checks it on planted lists and figures, and runs ``flow/seeds.sh`` on planted cases with a stand-in for place and route. The runner ends with ``N passed, N failed``, in which known misses count in neither, and exits non-zero on any failure.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make test`` runs ``tests/run_ci.sh``, which ``.ci/run`` calls after it has installed the tools. The script starts every stage at once, each with its own log in ``build/ci/``: synthesis followed by packing, the top-level testbench, the unit suites followed by the striper's planted faults, the mutation faults, the pin plan check, lint, the unit chain check, the model tests and the cross-reference check. The cores come from ``CI_JOBS`` (all by default): up to three go to the unit suites, and the top-level testbench takes the rest less one. Each line a stage prints carries its name, and the run closes with one verdict line per stage and ``N passed, N failed``. It exits non-zero when any stage fails, and packing counts as failed when synthesis fails. You can name stages to run only those, for example ``tests/run_ci.sh lint units``.

Planted faults
~~~~~~~~~~~~~~

``tests/mutation/mutate.py draw`` picks a line of an RTL file outside ``rtl/top``, or of the constraints, that one of its fixed operators changes, and adds the row to ``tests/mutation/table.tsv``. You commit the table before any run. ``--under rtl/crypt/`` limits the draw to the files of one folder, and files that no operator changes are never drawn. ``make mutation`` (``mutate.py run``, the ``mutation`` stage of CI) plants each active row in a copy of the checkout and runs the check of its folder, which is the unit suite for RTL (``tests/unit/crypt`` for ``rtl/crypt``) and ``flow/check_lpf.sh`` for the constraints. The run fails when a check passes with its fault planted or takes more than 1,500 s, and when fewer than three rows are active or none of them is in the constraints. A row that is shown to be equivalent stays in the table as ``equivalent`` and another is drawn, and a row whose line has gone is marked ``gone``.

Cross-references
~~~~~~~~~~~~~~~~

The ``xref`` stage runs ``tests/xref/run.sh``, which runs ``flow/check_xref.py`` first on the planted case in ``tests/cases/xref`` and then on the documents of the checkout: every ``doc/*.rst``, the README and the run records. A citation passes when its target exists.

.. list-table::
   :header-rows: 1

   * - Citation
     - Passes when
   * - document, for example Interface, section Global
     - the title is the first heading of a document, or a short form in the alias table of the script
   * - section, for example Recording index, section Journal
     - the section is a heading of that document. A section named without a title belongs to the document cited last in the same sentence, or else to the citing document.
   * - rule, for example Recorder specification, section Read admission, rule 5
     - the section has at least that many numbered rules. A bare rule number belongs to the rules cited last in the same document.
   * - review row, for example DR-46
     - the row is in Design review
   * - path, for example ``tests/unit/index``
     - the file or folder exists in the checkout. Paths under ``build/`` are outputs and are not checked.
   * - top-level scenario, for example ``rate_typical``
     - the scenario is in ``tests/top/run.sh``. A quoted name is taken as a scenario when it follows the word scenario, starts with ``rate_`` or equals a scenario name.
   * - test case, for example ``tests/unit/index``, case "failed erase of the spare pair"
     - a source under the cited test folder contains the name. Any other quoted phrase must be a heading or appear in a string of the test or model sources, where a number may stand for a format field.
   * - run record, for example the run record Full-rate runs of the release candidate
     - the title is the first heading of a file in ``runs/``

A citation that matches no rule fails unless ``flow/xref_allow.tsv`` lists it with a reason. The list holds the outside documents, whose sections are not checked, the ASCII spellings of magic bytes, and the run records that cite a section which has since moved. An entry that no citation uses fails too, so you remove the entry when you fix its citation. The planted case holds a broken section citation, a rule beyond its section, a missing path, a missing review row and one broken citation of every other kind, and the stage fails unless the check reports exactly the failures in ``tests/cases/xref/expected.txt``. ``python3 flow/check_xref.py --verbose`` prints every reference that passes.

The unit chain check (``flow/unit_paths.py``) follows every combinational arc through the units of ``robin_top`` and fails on a chain that ``flow/unit_paths.tsv`` does not list with a decision. A chain ends in a unit, or in a write of one of the tag engine's RAMs (``tag_ram``). A reset copy that reaches such a write without a register also counts as a chain, because a far reset copy in front of the lane RAMs missed the core clock on seeds 2 and 3 of the run record Tenth place and route, on the release candidate cf2785a.

The tag engine's out-of-context script (``tests/unit/tag/ooc.sh``) counts the sinks of each core reset copy in the synthesized engine and fails when one copy drives more than half of them, because such a copy again spans most of the engine. It is run by hand, outside CI.

Line coverage
~~~~~~~~~~~~~

``make coverage`` (``tests/coverage/run.sh``) measures the line coverage of the RTL by the CI set with Verilator's ``--coverage-line``. It runs the top-level scenarios through ``tests/top/coverage.sh`` and every unit suite except ``boot`` in a copy of the checkout, counts only scenarios and suites that passed, merges the data and reports every file of ``rtl/`` for the top level, the unit suites and both together. A line counts when it holds a coverage point and is covered when any of its points was hit. The run fails when the combined figure is below 90 %, when an RTL file with procedural code has no data, when a suite or the top-level run fails, or when an exclusion in ``tests/coverage/exclusions.txt`` matches no line. Every excluded line is printed with its reason. ``COVERAGE_JOBS`` sets the parallel jobs (2 by default).

The AES engine is counted like every other unit. The ``crypt`` suite writes one data file for each run of its three testbenches, and the encrypted scenarios (``encrypted``, ``encrypted_reset``, ``encrypted_refused``, ``encrypted_load`` and ``rate_short``) write theirs like any other scenario. ``encrypted_leak`` carries no coverage, because it runs a copy of the design built without it. A unit suite is merged whole once it passes, so the runs of its listed misses and the ``crypt`` suite's run of its planted secrecy copy are merged too. The planted copy of ``xts_engine.v`` lies outside ``rtl/``, so only its runs of the other engine files count.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist`` (``tests/netlist/run.sh``) writes a Verilog netlist from the JSON of ``flow/synth.sh`` and builds ``tb_top`` around it in Verilator. The logic cells (LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4) take the ECP5 models of the installed yosys, and the block RAMs, PLLs, clock dividers, delay and DDR cells and pad buffers take ``sim/prims``. The test runs ``configure`` and ``record_playback`` with 8 frames, both with ``+formatted``, and ``encrypted_load`` with 8 frames side by side, with the known misses of ``tests/known_misses.tsv`` as for the top-level runner. ``NETLIST_PARALLEL`` limits how many run at once (all by default), and ``NETLIST_TIMEOUT`` is each scenario's limit (7,200 s by default). The test is part of ``make release`` and not of CI, because the netlist simulates too slowly. ``NETLIST_REUSE_BUILD=1`` reruns on an existing build, and ``NETLIST_PLANT`` set to a regular expression inverts the first LUT that drives a matching net, to show that the test catches a bad netlist.

The yosys model of DP16KD has no behaviour, so the test uses ``sim/prims/DP16KD.v`` and refuses any yosys model without an ``always`` or ``assign``. ``tests/netlist/prepare.py`` refuses a netlist that needs a DP16KD feature that this model lacks, and ``tests/netlist/tb_dp16kd.sv`` checks the model at every width against an array first. The S-boxes of the AES engine are the only block RAMs with initial contents. The preparation decodes the INITVAL parameters of every DP16KD as the model reads them (16 words of 18 bits in each INITVAL, one every 20 bits, and at width 9 the even word in the low half) and fails unless exactly 16 hold ``rtl/crypt/aes_sbox.hex`` and 8 hold ``rtl/crypt/aes_inverse_sbox.hex``, each with zeros above the table. The model check reads a width-9 RAM with a known pattern in its INITVAL parameters back on both ports. The model returns the old word when one port reads the word that the other writes at the same edge, as the RTL expects, while the device leaves that collision undefined, so the smoke test cannot show it.

The results of each set are recorded in robin-ssr, section Status, and in the run records under ``runs/``.

NAND die model
--------------

``tests/models/nand_die.sv`` models one die of the part assumed in Recorder specification, section NAND die. It stores only the programmed pages, so a fresh die reads FFh except on its factory bad-block markers. You instantiate two dies per channel, share every pin except ``ce_n`` and tie their ``rb_n`` outputs together on a pulled-up net.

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
     - data bus, driven only while ``ce_n`` is low and a read cycle has selected an output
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

``TIME_SCALE`` multiplies every array time (tR, tPROG, tBERS, reset and plane busy times), so a short test keeps their ratios. Interface times are not scaled. tR, tPROG, tBERS and the reset times default to the figures of Recorder specification, section NAND die.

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
     - array times: 0 typical, 1 maximum, 2 uniformly random between them
   * - ``T_READ_NS``
     - tR
     - page read time at the typical and maximum corners, drawn between half of it and all of it at the random corner
   * - ``T_PROG_NS``, ``T_PROG_MAX_NS``
     - tPROG
     - program time, typical and maximum
   * - ``T_ERASE_NS``, ``T_ERASE_MAX_NS``
     - tBERS
     - erase time, typical and maximum
   * - ``T_DBSY_NS``
     - 500
     - busy time after 11h and D1h
   * - ``T_CBSY_NS``
     - 3,000
     - busy time after 15h
   * - ``T_RESET_NS``, ``T_RESET_PROGRAM_NS``, ``T_RESET_ERASE_NS``
     - reset
     - busy time after FFh when idle or reading, programming, erasing
   * - ``T_WB_NS``
     - 100
     - shortest time from a confirm to a status command
   * - ``T_REA_NS``
     - 20
     - RE_N falling to data valid (tREA)
   * - ``T_RHOH_NS``
     - 15
     - RE_N rising to data invalid (tRHOH)
   * - ``T_BOARD_NS``
     - 0
     - round-trip board delay
   * - ``BAD_BLOCK_COUNT``, ``BAD_BLOCKS``
     - 0, 0
     - up to 16 factory bad blocks, entry ``i`` in bits ``[16i+15:16i]``
   * - ``CHECK_TIMING``
     - 1
     - check the timing-mode 4 minimums

A byte read out is valid on ``dq`` from tREA after RE_N falls until tRHOH after RE_N rises or tRLOH (5 ns) after the next fall, whichever is later, each plus ``T_BOARD_NS``. Outside that window the model drives the inverted byte in Verilator and X in a four-state simulator, so a controller that samples outside the window reads wrong data. To test the read capture at the ends of its budget, you set ``T_REA_NS``, ``T_RHOH_NS`` and ``T_BOARD_NS`` per die, or ``+die_trea_ns`` and ``+die_board_ns`` for every die of a run. A byte whose total delay is longer than tRC (25 ns) still appears after the next fall of RE_N.

Organization and addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A program or read address is two column cycles and three row cycles, low byte first. The row is ``block × 512 + page`` in its low 21 bits, and bit 0 of the block selects the plane, so block pair ``b`` is blocks ``2b`` and ``2b + 1``. A factory bad block reads 00h at column 16,384 of page 0.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Behaviour
   * - 00h, 5 addresses, 30h
     - page read, busy for tR
   * - 00h alone
     - return to data output after a status read
   * - 05h, 2 columns, E0h
     - change read column in the last plane read
   * - 80h, 5 addresses, data, 11h
     - first plane of a two-plane program, busy for ``T_DBSY_NS``
   * - 81h, 5 addresses, data, 10h or 15h
     - second plane of a two-plane program, 15h with cache
   * - 80h, 5 addresses, data, 10h or 15h
     - single-plane program or cache program
   * - 60h, 3 rows, D1h, 60h, 3 rows, D0h
     - two-plane erase, or one block without the D1h part
   * - 70h; 78h, 3 rows
     - status read, live while it is read
   * - 90h, 20h
     - ONFI signature, repeated for as long as you read
   * - 90h, 00h
     - five identifier bytes
   * - FFh
     - reset, aborting any array operation

The status byte has FAIL in bit 0, FAILC in bit 1, ARDY in bit 5, RDY in bit 6 and WP_N in bit 7. A program shifts FAIL into FAILC when the array starts it, and sets FAIL when it ends. After a 15h the die is ready (RDY) once the array has taken the data, and FAILC then holds the previous program's result. When ARDY rises, FAIL is the last program's result and FAILC the previous one's. A program or erase under write protect does nothing and sets FAIL. Erasing a factory bad block is refused with a warning, so the marker survives.

Protocol checks
~~~~~~~~~~~~~~~

The model reports every violation with ``$error``, which stops a Verilator run unless you raise ``+verilator+error+limit``, and counts them in ``protocol_errors``. It checks the timing-mode 4 minimums of tWC, tWP, tWH, tRC, tRP, tREH, tCLS, tCLH, tALS, tALH, tCS, tDS, tDH, tWHR, tADL, tRR (data reads only), tRHW, tCLR, tAR and tWW, and WE_N and RE_N low together. It also flags a command other than 70h, 78h or FFh while RDY is low, a read or erase while ARDY is low, a status command within ``T_WB_NS`` of a confirm, a read cycle with no output selected, and cycles out of sequence. The die ignores every cycle while its CE_N is high and keeps its state.

Injection and inspection
~~~~~~~~~~~~~~~~~~~~~~~~

You call these through the die instance (for example ``tb_top.bus[3].die1.fail_program(40, 7)``).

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

The per-codeword errors follow the page layout of Data formats, section Page, marker swap included, so they land on the codewords that the decoder sees. Errors are injected only into programmed pages, so the marker scan of a new die is not disturbed. The counters ``programs``, ``reads``, ``erases``, ``resets`` and ``bits_flipped`` are public.

Model self-test
~~~~~~~~~~~~~~~

``tests/models/tb_nand_die.sv`` drives one die through reset, signature, factory marker, two-plane cache program, read back, program failure with FAILC, per-codeword errors, two-plane erase and a read while the array is busy, and checks each result. You can shift its sample point with ``+sample=NS`` and shorten its write pulse with ``+bad_timing``, which the die must report.
