# Line coverage of the release candidate

The run was made on two candidates: on a clone of 15ccc90, whose RTL is that of 8d1dcea, and on a clone of the release candidate cf2785a, which changes only the playback limiter's credit and adds a case to the eth suite. Both gave the same figures to the line, and the table below holds for both. On cf2785a `make coverage BUILD=b COVERAGE_JOBS=4` took 2,942 s, 1,410 s of it for the top-level scenarios, and the eth suite passed 82 checks against 78; every other suite gave the counts below. The text below describes the run on 15ccc90.

Tool: Verilator 5.046 with `--coverage-line`, merged with `verilator_coverage --write-info` and counted per source line by `tests/coverage/report.py`, as in the run record Line coverage and netlist smoke test, whose runs on the RTL of 82fd516 and bc88447 the first two columns below come from. The command was `make coverage BUILD=b COVERAGE_JOBS=4` in a clean `git clone` of 15ccc90, whose RTL is that of the earlier candidate 8d1dcea. It took 3,256 s, 1,729 s of it for the 26 top-level scenarios. The machine was running seven full-rate scenarios, five more and a synthesis beside it.

Only runs that passed are merged. Left out are `reset_flash`, an expected miss (Design review, DR-40), and the runs that Verilator does not build with coverage: `die_model`, `pll_model` and `icarus_reset`, which the run reported as passed without coverage. The `boot` suite builds no RTL. Every other unit suite passed: bch 11, common 28, eth 78, host 266, index 83, ingest 31, onfi 183 with its 2 known misses (DR-44), read_window 22, stripe 26, tag 22 and tag_windows 35.

| Set | RTL of 82fd516 | RTL of bc88447 | This run |
|---|---:|---:|---:|
| Top-level scenarios | 89.0 % (4,794 of 5,385) | 89.1 % (4,825 of 5,415) | 89.5 % (4,950 of 5,532) |
| Unit suites | 96.9 %, without `onfi` | 97.1 % | 97.2 % (5,319 of 5,475) |
| Both | 96.6 % (5,201 of 5,385) | 97.1 % (5,258 of 5,415) | 97.6 % (5,397 of 5,532) |

The target of 90 % is met by the CI set, the top-level scenarios and the unit suites together. The top-level scenarios alone reach 89.5 %.

| File | Lines | top | units | all |
|---|---:|---:|---:|---:|
| rtl/bch/bch_berlekamp.v | 128 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_chien.v | 48 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_decoder.v | 60 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_decoder_pool.v | 26 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_encoder.v | 27 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_gf_constant_multiplier.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_syndrome.v | 45 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/async_fifo.v | 27 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/handshake_bridge.v | 55 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/reset_copies.v | 4 | 100.0 % | - | 100.0 % |
| rtl/common/skid_buffer.v | 13 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/sync_bit.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/sync_reset.v | 7 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_crc32.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_mac.v | 10 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_mdio.v | 37 | 45.9 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rgmii_rx.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rgmii_tx.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rx_mac.v | 194 | 94.3 % | 97.9 % | 97.9 % |
| rtl/eth/eth_tx_mac.v | 196 | 90.8 % | 94.4 % | 95.4 % |
| rtl/eth/playback.v | 395 | 90.9 % | 98.5 % | 98.5 % |
| rtl/host/clock_reset.v | 118 | 99.2 % | 100.0 % | 100.0 % |
| rtl/host/host_port.v | 128 | 89.8 % | 100.0 % | 100.0 % |
| rtl/host/power_fail.v | 40 | 100.0 % | 97.5 % | 100.0 % |
| rtl/host/register_bus.v | 135 | 92.6 % | 100.0 % | 100.0 % |
| rtl/host/register_domain_port.v | 30 | 90.0 % | 100.0 % | 100.0 % |
| rtl/index/index_ram.v | 8 | 100.0 % | 100.0 % | 100.0 % |
| rtl/index/index_walker.v | 115 | 53.0 % | 100.0 % | 100.0 % |
| rtl/index/recording_index.v | 925 | 78.4 % | 93.7 % | 95.4 % |
| rtl/ingest/framer.v | 187 | 86.1 % | 98.4 % | 98.4 % |
| rtl/ingest/ingest_aligner.v | 315 | 90.5 % | 98.4 % | 98.7 % |
| rtl/ingest/ingest_hold.v | 48 | 91.7 % | 100.0 % | 100.0 % |
| rtl/ingest/lvds_ingest.v | 12 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_bus.v | 88 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_channel.v | 586 | 94.5 % | 97.8 % | 98.3 % |
| rtl/onfi/onfi_pads.v | 8 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_read_buffer.v | 60 | 100.0 % | 100.0 % | 100.0 % |
| rtl/stripe/slot_pool.v | 195 | 98.5 % | 100.0 % | 100.0 % |
| rtl/stripe/striper.v | 247 | 86.6 % | 95.5 % | 96.8 % |
| rtl/tag/read_window.v | 157 | 99.4 % | 99.4 % | 99.4 % |
| rtl/tag/tag_engine.v | 778 | 89.8 % | 94.5 % | 95.0 % |
| rtl/tag/tag_ram.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/top/flash_registers.v | 42 | 81.0 % | - | 81.0 % |
| rtl/top/robin_top.v | 11 | 100.0 % | - | 100.0 % |
| Total | 5532 | 89.5 % (4950 of 5532) | 97.2 % (5319 of 5475) | 97.6 % (5397 of 5532) |

## Excluded lines

The 31 lines with coverage points that `tests/coverage/exclusions.txt` leaves out, as the run listed them:

```
rtl/bch/bch_gf_constant_multiplier.v:13 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:16 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:17 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:18 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:19 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:20 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:21 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:22 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:23 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:24 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:30 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:32 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:33 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:34 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:35 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:36 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:37 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:38 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:39 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:40 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:41 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:42 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:43 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:44 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:50 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:52 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:53 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:54 (not hit) constant function, run only at elaboration to build MATRIX
rtl/bch/bch_gf_constant_multiplier.v:55 (not hit) constant function, run only at elaboration to build MATRIX
rtl/ingest/ingest_aligner.v:577 (not hit) recovery for state codes 12 to 15, which no transition writes
rtl/ingest/ingest_aligner.v:578 (not hit) recovery for state codes 12 to 15, which no transition writes
```

## Not run or not checked

- Only line coverage was measured; toggle, branch and expression coverage were not.
- The lines of `rtl/top/flash_registers.v` are reached only from the top level (81.0 %); it has no unit suite.
