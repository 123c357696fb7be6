# Recording index: three remaining cases and a new layout

## Cases mended

Three cases of the faults of DR-88, DR-89 and DR-90 remained after their mends. Each erased a block that the manufacturer marked bad or programmed a page that was not erased. They are review rows DR-94, DR-95 and DR-96 and were mended in 30cc773 and 1910233.

| Row | Case | Cause | Mend |
|---|---|---|---|
| DR-94 | a bulk erase after a failed load of new media (INDEX_FLAGS bit 7 set) erased factory-marked blocks | the failed load of blank media left the index loaded with an empty bad-block table, and the bulk erase went to its erase loop without tables | every bulk erase runs CHECK_MARKER on pairs 4 to 2,047 of every die before it folds the grown defects and erases |
| DR-95 | after a cut recording whose first unit in a die's next pair was aborted by a flash reset, the next recording programmed that pair's pages again | the check of each die's next pair read codeword 0 of page 0 only | the load walks each die to its next pair and reads pages 0 to 7, with one read in flight on each die; a programmed page moves the next unit to the lowest such die's first unit there, and the probe goes on |
| DR-96 | after a failed erase of the journal pair's second block and a core reset, the load wrote its page over an old second half | the journal search read codeword 0 only, which lies in the pair's first block | the search reads codeword 32 of a page whose codeword 0 reads erased, and a copy that holds a second half alone counts as one whose erase failed |

`tests/unit/index/tb_index_blocks.sv` has a stand-in that keeps each block's pages, fails an ERASE in one block and answers each codeword from its block. On the RTL of c920783 its 31 checks gave 13 passed, 18 failed: both bulk-erase cases erased 6 of 6 factory-marked pairs, both cut-recording cases allocated pages of pair 5 that were not erased and page 0 below page 2, and all four failed-erase cases had the load program page 2 or 3 of the failed die's odd block. On 30cc773 and later they pass.

With the check of the next pairs a load after a recording takes longer. In rounds of 16 reads (30cc773) the check took 1.28 ms in a traced run of `read_late`, and the loads of five top-level scenarios ran past the testbench's wait of 5 ms. With one read in flight on each die (1910233) the traced load took 4.94 ms, of which the check took 1.01 ms, and the testbench waits 10 ms for a load or a COMMAND 4.

## Timing of the recording index

The layout of ef84605's netlist (synthesis of 1910233's RTL) missed the core on both seeds that routed within 7,000 s, 86.3 MHz on seed 8 and 89.2 MHz on seed 6, and four other seeds did not finish routing. Their critical path reports were not kept. The unit was then placed and routed alone with `tests/unit/index/ooc.sh` on seeds 1 to 3 at 120 MHz, and 1782be5 takes its three worst paths off:

| Change | Path it was on |
|---|---|
| the next-pair read visits each die in two cycles, the first registering the die's page count, block pair and busy bit, the second acting on them | seed 3, 9.16 ns from `rebuild_die` through the die select of the page counts into the enable of `sub_data` |
| the fields of the next recording (`current_number`, `current_flags`, `current_check`, `current_first`, `current_start`, `current_end`, `current_frames`) follow it in every cycle in which no recording is current, so the open's judgement reaches only its own flags; every read of a field is gated by `current_valid` | seeds 1 and 2, 9.18 and 9.16 ns from `state` through the open's judgement into the clears of `current_check` and `current_end` |
| the walker holds its table word shifted so that the pair's bit is bit 31, in place of a select by the pair's place in the word | the walker's `pair` into `have_defect`, the worst core path of seeds 2 and 6 of the layout of aa3a649 (run record Layout of the mended faults closed) |

Out of context the unit went from 108.92, 109.17 and 109.13 MHz to 122.64, 114.56 and 113.16 MHz on seeds 1, 2 and 3. Its worst path on seed 3 is now the open's judgement into `next_recording`, 8.84 ns. The index suite gave 402 passed, 0 failed with these changes.

## First layout, 1782be5

Synthesis of 1782be5 took 1,064 s: 52,215 LUT4, 4,177 CCU2C, 39,556 TRELLIS_FF, 674 TRELLIS_DPR16X4, 196 DP16KD. `flow/pnr.sh` placed and routed it on seeds 1 to 8 side by side with `PNR_LIMIT=7000`, beside CI and then beside the full-rate runs, the netlist test, coverage and the resources. Every routed seed packs 67,414 of 83,640 logic cells (80.6 %) and 196 of 208 DP16KD.

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt | Report |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 3,681 s | 97.2 | 89.1 | 151.8 | 163.6 | 106.7 | 115.4 | PASS |
| 7 | 3,682 s | 90.9 | 85.0 | 142.4 | 156.4 | 94.0 | 96.7 | PASS |
| 1 | 4,496 s | 84.2 | 91.4 | 134.2 | 163.0 | 94.5 | 110.8 | FAIL, core |

All figures are in MHz, against 90 (core), 80 (flash), 125 (eth_tx and eth_rx), 75 (word) and 50 (mgmt). Seeds 2, 3, 5, 6 and 8 stopped at the limit of 7,000 s with 73,462, 21,213, 15,657, 15,202 and 110,115 arcs still to route and no report.

Every routed seed meets hold with 0.357 ns at the fast corner on every clock, and has 8,903 crossing arcs with 0 failures and 163 ports with their pins and standards. The CS_N to `qspi_io` enable path is 5.59 ns on seed 4, 6.60 ns on seed 7 and 7.83 ns on seed 1, against 38 ns.

Worst paths, from the nextpnr critical path reports:

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 4 | core | the striper's `lent_units` into `slot_free_map` | 10.28 ns, 8.63 of wire |
| 4 | flash | a flash reset tree leaf into the enable of the second decoder's `lambda` | 11.23 ns, 10.29 of wire |
| 7 | core | the tag engine's `slot_free_valid` into the reset input of the striper's `release_slot` | 11.01 ns, 8.25 of wire |
| 7 | flash | the tag engine's core reset sync into `onfi[6]`'s `after` | 11.76 ns, 9.28 of wire |
| 1 | core | the power-fail sequencer's `pf_quiesce`, which synthesis shares with `pf_stop` because both are loaded with the same bits, 4.76 ns of wire into the recording index, then nine levels of the command loop into `loop_index` | 11.87 ns, 9.39 of wire |

The index's paths of the out-of-context runs are not among these. Seed 4 was committed (`flow/committed_seed`) in place of seed 8, which did not route within the limit. Of its three others in `flow/seeds.sh`, seeds 1, 2 and 3, seed 1 misses the core and seeds 2 and 3 did not route within 7,000 s, so this netlist closes on the committed seed only. Seeds 2 and 3 were started again with a limit of 9,600 s and stopped after 3,477 and 3,611 s of routing, with 80,773 and 39,343 arcs left, once the second layout below had closed.

## Changes for the second layout

Two changes in the recording index take seed 1's core path and the unit's own worst path off (edde2fe):

| Change | Path it was on |
|---|---|
| the operation loop, the journal search and the probe judge the power-fail stop from `stop_seen`, a copy of `stop_request` registered beside them; the open's gate and the commands still judge `stop_request` itself | seed 1 of 1782be5, 11.87 ns from `pf_quiesce` into `loop_index` |
| an open takes `next_recording_plus`, kept equal to `next_recording + 1` wherever `next_recording` is written, in place of an adder | the unit out of context, seed 3 of 1782be5, 8.84 ns from the open's judgement into `next_recording` |

A submission issued in the cycle in which the stop rises reaches the tag engine under `pf_quiesce`, as one issued in the cycle before it already can. The index benches fail a run in the first cycle in which `next_recording_plus` is not `next_recording + 1`; with the update at the close of an empty recording removed, that check failed (`next_recording_plus 0003 against next_recording 0001`) beside six other checks of `tb_index_stop`. The index suite gave 402 passed, 0 failed, and out of context the unit gave 118.33, 112.61 and 117.56 MHz on seeds 1, 2 and 3.

## Second layout, edde2fe

Synthesis of edde2fe: 52,295 LUT4, 39,573 TRELLIS_FF, 196 DP16KD. `flow/pnr.sh` placed and routed it on seeds 4, 1, 2, 3 and 7 side by side with `PNR_LIMIT=7000`, beside the first layout's two repeated seeds, coverage and then CI. Every routed seed packs 67,506 of 83,640 logic cells (80.7 %).

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt | Report |
|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 3,322 s | 91.0 | 88.0 | 155.7 | 158.3 | 104.1 | 118.7 | PASS |
| 2 | 3,355 s | 90.2 | 80.0 | 153.5 | 140.1 | 99.0 | 109.3 | PASS |
| 1 | 4,214 s | 88.8 | 93.0 | 140.4 | 128.6 | 98.8 | 111.9 | FAIL, core |
| 7 | 6,442 s | 87.8 | 80.2 | 153.3 | 186.2 | 98.1 | 103.9 | FAIL, core |

Seed 1 misses the core at 88.8 MHz from the ingest hold's `read_pointer` into its buffer memory, 11.26 ns with 8.63 of wire, the last hop 3.01 ns from y 33 down to the block RAM row at y 70. Seed 7 misses the core at 87.8 MHz, 11.39 ns into the tag engine's `act_context`. Seed 3 was stopped at 6,850 s, with 43,498 arcs still to route after 5,901 s of routing, to give its core to the last checks of this round. The routed seeds meet hold with 0.357 ns at the fast corner on every clock, and have 8,891 crossing arcs with 0 failures and 163 ports with their pins and standards. The CS_N to `qspi_io` enable path is 5.71 ns on seed 4, 6.44 ns on seed 2, 4.91 ns on seed 1 and 3.37 ns on seed 7, against 38 ns. Seed 2's flash clock is met by 0.01 ns (12.49 ns against 12.50 ns).

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 4 | core | the ingest hold's `read_pointer` into its buffer memory | 10.99 ns |
| 4 | flash | the write-protect synchronizer into `onfi[5]`'s `item` | 11.36 ns, 9.89 of wire |
| 2 | core | a core reset tree leaf into the reset input of the engine's `key1_stage` | 11.08 ns, 9.32 of wire |
| 2 | flash | the second decoder's syndrome `nibble` into `result_zeros` | 12.49 ns, 9.96 of wire |

Seed 4 stays committed, and seed 2 is one of its three others in `flow/seeds.sh`, so this netlist meets every clock, setup and hold on the committed seed and on one of the three others. The picture is seed 4 of this layout. The table of the Recorder specification, section Floorplan, was generated from it with `flow/floorplan.py`.

![Placement of seed 4 of edde2fe](placement.png)

## Other parts

The parts of `make release` ran one by one on a clean clone of 1782be5, beside the routers of the first layout:

| Part | Result | Figures |
|---|---|---|
| `.ci/run`, empty HOME | 14 passed, 0 failed, 3,637 s | top level 32 passed with `reset_flash` failing as listed, units 1,387 passed, striper faults 20 of 20, mutation 4, syncs 331, model 126, misses 31 |
| `make rate` (every recording encrypted) | 8 passed, 0 failed, 2 listed misses, 2,613 s for the scenarios | `rate_typical` 40.45 MB/s after the first stripe round, 175 buffers free at the lowest with playback; `rate_maximum` 22.44 MB/s (DR-46, DR-61); `rate_random` 30.17 MB/s (DR-63), as on ef84605; `rate_power_fail` 254 frames decrypted, 0 dropped; `rate_clock_loss` closes at stream words 1,051,325 and 1,135,886; `rate_pause`, `rate_journal`, `rate_reset_flash`, `rate_hold_3600` and `rate_hold_3950` pass |
| `make netlist` on the netlist of the layout above | 3 passed, 0 failed, 4,482 s | `configure`, `record_playback` and `encrypted_load` |
| `make resources` | done | whole design 52,215 LUT4, 4,177 CCU2C, 674 TRELLIS_DPR16X4, 60,569 LUT equivalents against 54,500, 196 DP16KD; sum of units 61,378; the recording index 5,712 against its 1,800 |

## Not run

On edde2fe, in a clean clone, `make resources` gave the whole design 52,295 LUT4, 4,184 CCU2C, 674 TRELLIS_DPR16X4, 60,663 LUT equivalents against 54,500 (sum of units 61,450, the recording index 5,784 against its 1,800) and 196 DP16KD, and 67,506 logic cells after packing (80.7 %). `.ci/run` on a clean clone of edde2fe with an empty HOME, beside four routers and the parts on 1782be5 and edde2fe, gave 13 passed, 1 failed in 3,748 s: the top level 31 passed with `reset_flash` failing as listed, and `encrypted` was stopped at its limit of 1,500 s with 40 ms of its 47.5 ms simulated and no failure line; units 1,387 passed, striper faults 20 of 20, mutation 4, syncs 331, model 126, misses 31. ea107f5 raised that limit to 3,000 s, and `encrypted` alone, on the same build with the runner of ea107f5 and fewer runs beside it, passed in 904 s. On edde2fe `make netlist` passed `configure` and `record_playback` on the netlist of the second layout, and `make rate` was stopped while its scenarios ran, so the full-rate figures above are those of 1782be5.

`make coverage` on 1782be5 failed: `encrypted` was stopped at the scenario limit of 1,500 s with 44 ms simulated and no failure line, so its coverage was left out. Without it the lines covered were 97.7 % (6,874 of 7,038), 90.8 % from the top level and 97.5 % from the unit suites. In CI the same scenario took 1,415 s on 1782be5 and 1,212 s on 8a77237, so ea107f5 raised the scenario limit of `tests/top/run.sh` to 3,000 s. Coverage was not run again.

`make model` was not run: rumur is not installed on this machine, and the tag-engine protocol that the models check did not change. `make seeds` was not run as one command; its four seeds (4, 1, 2 and 3) are among the runs above. Seeds 5, 6 and 8 were not routed on edde2fe.
