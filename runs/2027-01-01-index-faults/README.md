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
| `make rate` | d1fdb7d | 8 passed, 1 failed, 1 listed miss in 6,519 s of scenarios, below |
| `make coverage` | d1fdb7d | PASS in 8,086 s: 97.9 % of 7,092 RTL lines, 91.5 % from the top level and 97.5 % from the unit suites; `clock_dropout` and `reset_flash`, which fail as listed, are left out; `media_number_list.v` 97.8 % and `recording_index.v` 96.2 % |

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
| `rate_hold_3600` and `rate_hold_3950` | 27 units each granted 3,601 and 3,951 core cycles after the last word of the unit before them, no word lost | pass |

The fall of `rate_maximum` below its held figure was not studied. The RTL of the playback and allocation paths did not change. The bring-up before each full-rate run now formats the dies where `prepare_encryption` formatted them after a load of blank dies, so the recordings start at another moment against the die timings, and the figure is one draw of them (DR-63). The rows stay at 22.30 MB/s, so the rate part fails until the cause is found.

## Layout of b076ac9

`flow/pnr.sh` placed and routed the netlist of b076ac9 on seeds 4, 1, 2 and 3 side by side with `PNR_LIMIT=7000`, started at the same moment, beside CI, the netlist test, the full-rate runs and coverage. Seeds 4 and 2 were still routing at 6,285 s, and their `timeout` wrappers were ended so that nextpnr could finish. `flow/report.py` and `ecppack` were then run on their outputs as `flow/pnr.sh` runs them. Every routed seed packs 67,637 of 83,640 logic cells (80.9 %) and 197 of 208 DP16KD.

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt | Report |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 7,969 s | 94.7 | 89.4 | 161.9 | 139.2 | 100.0 | 97.8 | PASS |
| 2 | 11,166 s | 93.5 | 89.3 | 154.7 | 176.3 | 107.9 | 103.8 | PASS |
| 1 | 6,275 s | 87.2 | 91.5 | 145.7 | 162.7 | 92.4 | 112.7 | FAIL, core |
| 3 | 5,477 s | 89.2 | 86.2 | 126.5 | 151.0 | 97.6 | 120.9 | FAIL, core |

All figures are in MHz, against 90 (core), 80 (flash), 125 (eth_tx and eth_rx), 75 (word) and 50 (mgmt). Every routed seed meets hold with 0.357 ns at the fast corner on every clock and has 8,899 crossing arcs with 0 failures and 163 ports with their pins and standards. The CS_N to `qspi_io` enable path is 5.79 ns on seed 4, 5.25 ns on seed 2, 3.64 ns on seed 1 and 5.49 ns on seed 3, against 38 ns.

```
clock clk_core: 94.7 MHz against 90 MHz, met
clock clk_flash: 89.4 MHz against 80 MHz, met
crossings: 8899 arcs, 0 failures
report: PASS (0 failures)
```

Worst paths, from the nextpnr critical path reports:

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 4 | core | the striper's current slot into the reset input of `release_slot` | 10.56 ns, 7.23 of wire |
| 4 | flash | the write-protect synchronizer into `onfi[4]`'s `item` | 11.18 ns, 9.53 of wire |
| 2 | core | the recording index's main state into its own enable | 10.70 ns, 8.32 of wire |
| 2 | flash | a pointer synchronizer of the tag engine's decoded FIFO into the decoder pool's `order_count` | 11.20 ns, 8.12 of wire |
| 1 | core | the striper's current slot into the reset input of `release_slot` | 11.46 ns, 7.91 of wire |
| 3 | core | a core reset tree leaf into the enable of the engine's `copy_complete` | 11.21 ns, 9.02 of wire |

The committed seed and seed 2, one of its three others, meet every clock, so the closure is met. Both took longer than the 7,000 s set for the run, on a machine whose load average lay between about 7 and 21 on 15 cores, against 3,322 and 3,355 s for the same seeds of edde2fe, so the default `PNR_LIMIT` of `flow/pnr.sh` is now 12,000 s. Seeds 5, 6 and 7, started later as spares, were stopped while routing once seed 4 had passed, because with seed 4 committed only seeds 1 to 3 count for the closure. The floorplan table and the picture come from seed 4.

![Placement of seed 4](placement.png)

## Not run

`make model` was not run: rumur is not installed, and the tag-engine protocol did not change. `make seeds` itself was not run; its four seeds were run one by one as above. No full `make release` was run. Two runs were stopped before they decided anything: the layout of 844a98e's netlist (seeds 4, 1, 2 and 3, stopped early in routing when b076ac9 changed the journal start), and a CI run on c077b15, stopped after 13 minutes once `clock_dropout` was seen to need its row again.
