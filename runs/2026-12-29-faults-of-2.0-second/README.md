# Faults of release 2.0 mended, second set

## Causes and fixes

The framer held the word an open is raised on only while idle, so an open after a close caused by the link discarded the stream-start word and the next one in its wait. It now holds the stream for the first 64 core cycles of the wait and discards from then on (DR-86).

The recording index let commands run into the power fail: a journal search waited for a READ that the engine never issues under `pf_quiesce`, REJECTED erases counted as failures and marked every pair bad, and a COMMAND 4 whose spare erase was cut lost its end. Commands are now refused under the power fail, a running one stops submitting and ends before the power-fail journal is answered, and REJECTED counts as aborted (DR-87). A bulk erase with no index loaded now reads the newest journal page whole for its bad-block table and grown defects (DR-88). The load now reads page 0 of every die's next good pair after its probe and moves the next unit past a programmed one (DR-89). A die whose journal pair erase failed gets no copy in that pair until an erase succeeds, and a format with a failed journal erase continues the journal sequence (DR-90). A command holds the generation when its page reached a copy, so no RSJN page carries encrypted entries (DR-91).

The striper now writes a unit's words into its claimed slot from the allocation request on and submits the PROGRAM at the grant, so an allocation that waits for a unit map no longer stops the engine in mid-frame (DR-62, DR-92, run record Allocation wait with the striper taking the stream).

## Tests that fail on ee619d8

| Suite | Cases | On ee619d8 | Now |
|---|---|---|---|
| `tests/unit/ingest` | `link_reopen`, `start_word`, `open_words` | `FAIL link_reopen: first payload word 800092f6, the stream start was 800092f4 (2 words of the new lock lost)` | 56 passed, 0 failed |
| `tests/unit/stream` | `encrypted_hold_3600`, `encrypted_hold_3950`, `clear_hold_3950` | `FAIL encrypted_hold_3600: 561 stream words lost at the full ingest FIFO in 3 gaps` | 3 passed, 0 failed |
| `tests/unit/stripe` | `held_allocation` | 0 words taken in a wait of 3,600 cycles | 29 passed, 0 failed |
| `tests/unit/index` | `tb_index_power`, `tb_index_power_journal`, `tb_index_tables`, `tb_index_defects` | 15, 12, 9 and 7 failed checks, for example `FAIL  rejected erases mark no pair bad (BAD_PAIRS 16, was 0)` and `FAIL  recording after the cut one programs only erased pages (... 1 programs of a page not erased, first unit 357 die 5 pair 5 page 0)` | 363 passed, 0 failed, 2 listed misses |

The two listed misses are the case "format with a failed erase of journal pair 0" of `tb_index_power` on die 13 and on die 0 (DR-93). The mend of DR-90 keeps the failed die's copy out of pair 0 only until a core reset, and the load after the reset writes one page to that die's pair 0:

```
  FAIL  format, COMMAND 4 and the load after them program only erased pages (1 not erased, first die 13 pair 0 page 3 at cycle 3119406)
  FAIL  format, COMMAND 4 and the load after them program only erased pages (1 not erased, first die 0 pair 0 page 3 at cycle 4048267)
```

`tb_index_tables` first required NEXT_UNIT 336 after the load of the cut recording. The mend of DR-89 moves it to 8214, past the next pair of die 5, which Recording index, section Load after a cut recording, allows, so the check now takes any NEXT_UNIT at or past 336. `tb_index_crypt` case "units past the journal after a core reset" now expects 184 data reads instead of 168, for page 0 of the 16 next pairs.

## Continuous integration before the last test changes

`.ci/run` on a clean clone of f670e71, which holds the RTL of this commit, with an empty HOME:

```
ci: synth passed in 1048 s (no count printed)
ci: pack passed in 14 s (pack: 1 passed, 0 failed)
ci: syncs passed in 3 s (331 passed, 0 failed)
ci: top passed in 3144 s (31 passed, 0 failed)
ci: units FAILED in 826 s (exit 1, 1345 passed, 3 failed)
ci: faults FAILED, not run because an earlier stage of its chain failed
ci: mutation passed in 687 s (4 passed, 0 failed)
ci: pins passed in 0 s (pins: 3 passed, 0 failed)
ci: lint passed in 14 s (lint: 1 passed, 0 failed)
ci: paths passed in 200 s (no count printed)
ci: model passed in 8 s (126 passed, 0 failed)
ci: xref passed in 4 s (2 passed, 0 failed)
ci: report passed in 3 s (8 passed, 0 failed)
ci: misses passed in 4 s (34 passed, 0 failed)
```

The three failed unit checks were the two DR-93 lines above and the NEXT_UNIT check of `tb_index_tables`. The top level ran 31 scenarios with `clock_dropout` (DR-84, now a step of 148.0 ticks) and `reset_flash` (DR-40) failing as listed.

## Continuous integration on this commit's tests

`.ci/run` on a clean clone of 916ed58 with an empty HOME, beside three routers, four full-rate runs and the netlist test:

```
ci: top passed in 3883 s (31 passed, 0 failed)
ci: units passed in 1112 s (1346 passed, 0 failed)
ci: faults passed in 788 s (19 passed, 0 failed)
ci: misses passed in 4 s (32 passed, 0 failed)
ci: 3883 s in all
14 passed, 0 failed
```

## Full-rate runs and netlist test

`make rate` was run for five of its scenarios on the RTL of f670e71, which is that of this commit, with every recording encrypted:

| Scenario | Result | Figures |
|---|---|---|
| `rate_typical` | pass | 40.45 MB/s of playback after the first stripe round, 175 codeword buffers free at the lowest with playback |
| `rate_maximum` | listed miss (DR-46, DR-61) | 22.44 MB/s against 38 and against the 27.11 MB/s of release 1.0, no stream word lost |
| `rate_random` | listed miss (DR-63) | 37.05 MB/s against 38, no stream word lost |
| `rate_power_fail` | pass | 254 frames played before the power fail, none dropped |
| `rate_clock_loss` | pass | 220 buffers free at the lowest, no frame dropped, no framer gap |

`rate_pause`, `rate_journal` and `rate_reset_flash` were not run on this RTL, and `rate_hold_3600` and `rate_hold_3950` ran on c934b9b (run record Allocation wait with the striper taking the stream). The netlist test passed `configure` and `record_playback` on the netlist of f670e71, and `encrypted_load` was still running when this record was written.

## Place and route

The netlist of f670e71 was placed and routed with `flow/pnr.sh` on seeds 5, 1, 2, 4 and 7, with a limit of 6,000 s, beside the runs above at a load of 13 to 23 on 15 cores. Seeds 4 and 7 were stopped at 3,900 s to give the others the cores. Seed 5, the committed seed, routed in 4,948 s and misses three clocks:

```
clock clk_word: 80.8 MHz against 75 MHz, met
clock clk_core: 79.6 MHz against 90 MHz, FAIL
clock clk_flash: 65.1 MHz against 80 MHz, FAIL
clock clk_eth_rx: 147.3 MHz against 125 MHz, met
clock clk_eth_tx: 118.3 MHz against 125 MHz, FAIL
clock clk_mgmt: 90.2 MHz against 50 MHz, met
crossings: 8903 arcs, 0 failures
qspi: CS_N to qspi_io[0]$tr_io.T 3.61 ns against 38 ns, met
pins: 163 ports, 0 without pin or standard
report: FAIL (3 failures)
```

Hold is met on every timed clock with 0.357 ns at the fast corner. The core's worst path, 12.56 ns with 9.19 ns of wire, runs from the tag engine's decoded-codeword FIFO pointer through the playback read slice into the index's new check of the next pairs (`pair_programmed`, then the `probe_stop` compare into `probe_run`), so the load's check added for DR-89 sits on a long chain that the layout of 6491c25 did not have. The flash clock's worst path, 15.34 ns with 11.35 ns of wire, lies inside a BCH decoder's locator stage, whose RTL did not change, so its miss comes from where this seed placed the decoder. The packed design uses 66,762 of 83,640 logic cells.

![Placement of seed 5](placement.png)

Seeds 1 and 2 stopped at the limit of 6,000 s. Seed 1 had just routed every arc and was stopped before its timing report (`pnr: FAIL, stopped at the limit of 6000 s while routing, 0 wires overused`), and seed 2 still had 5,750 arcs to route. No other seed of this netlist has a timing report.

The closure is therefore open on this RTL. The next step is to register the index's next-pair check away from the playback read path and lay the design out again.

## Not run on this RTL

Coverage, the resources, the Murphi models and `flow/seeds.sh` as a part were not run. The specification's Floorplan section and its generated table still describe seed 5 of 6491c25.
