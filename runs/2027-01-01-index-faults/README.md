# Recording index: failed load, cut search reads and media numbers

## Cases mended

Three faults of the recording index were found from the pins on 25da17a, whose RTL is that of edde2fe. They are review rows DR-97, DR-98 and DR-99 and were mended in 844a98e.

| Row | Case | Cause | Mend |
|---|---|---|---|
| DR-97 | new media with factory marks on pair 4 of dies 0 to 3: a failed load, COMMAND 4, a core reset and a load that takes the page of COMMAND 4, then a recording that programs factory-marked block 8 or 9 | the failed load of blank media ended with `index_loaded <= load_blank` and a cleared bad-block table, so the index counted as loaded with no factory mark | a failed load never sets INDEX_FLAGS bit 7; recordings, COMMAND 4 and the power-fail journal are refused until a format, bulk erase or load succeeds |
| DR-98 | a flash reset that cuts the load's read of codeword 0 or 32 of the first erased journal page, or a read that ends ABORTED or REJECTED: the load writes its page one page on, the next load stops at the erased page and loses every later page | a cut or failed read set `read_bad`, which the search counted as a programmed page; a cut codeword-32 read also set `copy_half` | a search read, and the whole-page read of the newest page, that ends ABORTED or REJECTED or delivers a cut codeword is issued again |
| DR-99 | pages 0 to 4 under their own media numbers, page 4 at generation FFFEh; a load, MEDIA_NUMBER written with page 1's number, and a bulk erase or format that restarts at generation 0 kept that number | the index kept only the newest number of its last search, its last written number and a match in the command's own search | `media_number_list` keeps the number of every journal page header read or written since the core reset, 512 distinct values in one DP16KD; a restart keeps MEDIA_NUMBER only if the list lacks it and has not overflowed |

The top-level testbench's bring-up loaded blank dies and recorded on them, which DR-97 now refuses, so it formats new dies under the test media number when the load fails, with die timings scaled down 1,000 times for the 32,768 marker checks.

## Index suite

`tests/unit/index/run.sh` with the cases of b46a4b0, against the index sources of 25da17a and of 844a98e:

| Bench | 25da17a | 844a98e |
|---|---|---|
| main (`tb_index`) | 105 passed, 3 failed | 108 passed, 0 failed |
| encryption (`tb_index_crypt`) | 120 passed, 15 failed | 135 passed, 0 failed |
| per-block flash (`tb_index_blocks`) | 27 passed, 11 failed | 38 passed, 0 failed |
| journal search (`tb_index_blocks`, eight pages to a pair) | 19 passed, 16 failed | 35 passed, 0 failed |
| the seven other benches | 146 passed, 0 failed | 146 passed, 0 failed |
| total | 417 passed, 45 failed | 462 passed, 0 failed |

Some failing checks of 25da17a:

```
FAIL  new media with factory marks: no PROGRAM or ERASE of a factory-marked pair in the whole sequence (4, first PROGRAM of die 0 pair 4 page 1 at cycle 333823)
FAIL  pages 0 to 2, READ ended ABORTED with no codeword on codeword 0 of page 3 of die 0: load after a core reset finds the close journal (finished 1, failed 0, JOURNAL_SEQUENCE 4 after 6, 3 recordi...
FAIL  bulk erase past FFFFh under an older page's media number: index holds generation 0 and media number 00000000 (held 1, generation 0000, media 927a5e6f)
```

A cut codeword whose header the decoder marked erased already ended the old search at that page, so two of the seven search runs pass on 25da17a. The runs that fail give the cut codeword an uncorrectable header or end the READ ABORTED with no codeword or REJECTED, which is what a reset before the owner takes the header gives.

The two other index benches that changed follow the new behaviour and are counted in the table: `tb_index` expects a load of blank media to leave INDEX_FLAGS bit 7 clear and a whole-page read cut by a flash reset to be read again from die 0, and `tb_index_crypt` expects the failed load to refuse an open in clear and COMMAND 4. A journal start now hands its page's media number to the list before it requests a slot (b076ac9), because in 844a98e the slot wait took the first grant, a one-cycle pulse, only while no number was pending.

## Top-level testbench

On ab3ae16, with the bring-up format, `encrypted_refused` failed 3 checks because its encrypted open was answered on media formatted under the test media number, and `clock_dropout` failed with the lateness of DR-84 that the scenario had stopped reaching since 1910233:

```
tb_top: FAIL encrypted open: KEY_STATUS 0000000d, expected cause 10 at 12903250000
check_run: ERROR recording 1: time stamps 8 and 9 are 149.0 ticks a frame apart
```

`encrypted_refused` now formats without writing MEDIA_NUMBER (c077b15), and `clock_dropout` is listed again as DR-84 with its row of 66b24a6 (d1fdb7d). The format at bring-up takes about 11.5 ms of simulated time (`record_playback`: format written at 673.9 µs, link started at 12,127.6 µs), so the netlist test runs `configure` and `record_playback` with `+formatted`, which puts the reference model's page of a format on dies 0 and 13 and lets the load take it.

## Index out of context

`tests/unit/index/ooc.sh` on b076ac9 at 120 MHz, seeds 1 to 3: 113.64, 110.42 and 114.55 MHz (edde2fe: 118.33, 112.61 and 117.56 MHz; 844a98e: 110.84, 116.48 and 116.14 MHz). The worst paths are the main state's decode into `next_recording_plus` and `tag_row_used` (seeds 1 and 3, 8.80 and 8.74 ns with 6.78 and 6.72 ns of wire) and `next_unit` into `probe_run` (seed 2, 9.06 ns), none through the media number list. The unit takes 4,913 LUT4, 508 CCU2C, 3,104 TRELLIS_FF, 83 TRELLIS_DPR16X4 and 7 DP16KD.

## Sign-off of b076ac9

Synthesis of b076ac9 took 1,462 s beside the index suite and its timing run: 52,396 LUT4, 4,195 CCU2C, 39,738 TRELLIS_FF, 674 TRELLIS_DPR16X4, 197 DP16KD. The media number list adds the seventh DP16KD of the index.

| Part | Commit | Result |
|---|---|---|
| `.ci/run`, clean clone, empty HOME | d1fdb7d | 14 passed, 0 failed in 4,375 s beside four routers, the netlist test and the full-rate runs; top level 31 passed with `clock_dropout` (DR-84) and `reset_flash` (DR-40) failing as listed, 2,183 s of scenarios, `encrypted` the longest at 2,029 s; units 1,447 passed |
| `make netlist` | netlist of b076ac9, tests of c077b15 | 3 passed, 0 failed in 5,437 s: `configure` (2,518 s) and `record_playback` (4,487 s) with `+formatted`, `encrypted_load` (4,591 s) |
| `make resources` | b076ac9 | 52,396 LUT4, 4,195 CCU2C, 60,786 LUT equivalents against 54,500, the index 5,944 against 1,800 with 7 DP16KD, 197 DP16KD, 67,637 logic cells after packing (80.9 %) |
| `make rate` | d1fdb7d | see below |

`make rate` ran on d1fdb7d with four scenarios at a time, beside the routers and coverage, and its scenarios were stopped for 13 minutes while CI's top level ran. Simulated time is not affected by that.

| Scenario | Figure | Verdict |
|---|---|---|
| `rate_typical` | 40.03 MB/s after the first stripe round, 176 codeword buffers free at the lowest with playback | pass |
| `rate_maximum` | 22.18 MB/s | fail: below 38 MB/s (DR-46) and below 27.11 MB/s (DR-61), and below the 22.30 MB/s at which both rows hold the figure, against 22.44 MB/s on 1782be5 |
| `rate_random` | 30.17 MB/s | listed miss (DR-63), as on 1782be5 |
| `rate_pause` | 181 buffers free at the lowest | pass |
| `rate_journal` | 151 buffers free at the lowest | pass |
| `rate_power_fail` | 254 frames decrypted, 0 dropped | pass |
| `rate_reset_flash` | | pass |
| `rate_clock_loss` | recordings close at words 1,051,325 and 1,135,886 | pass |

The fall of `rate_maximum` below its held figure was not studied. The RTL of the playback and allocation paths did not change. The bring-up before each full-rate run now formats the dies where `prepare_encryption` formatted them after a load of blank dies, so the recordings start at another moment against the die timings, and the figure is one draw of them (DR-63). The rows stay at 22.30 MB/s, so the rate part fails until the cause is found.
