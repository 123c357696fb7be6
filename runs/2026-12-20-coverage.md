# Line coverage, netlist smoke test and four-state check

## Line coverage

Tool: Verilator 5.046 with `--coverage-line`, merged by `verilator_coverage --write-info` and counted per source line by `tests/coverage/report.py`. A line counts when it holds at least one coverage point and is covered when any point on it was hit. The command was `COVERAGE_JOBS=3 tests/coverage/run.sh`, on a copy of the checkout at efff118 with uncommitted RTL edits of other units in it. After the new host and framer tests were added, the host, ingest and onfi suites were run again through the same wrapper on the same copy, and the runs were merged and reported with `tests/coverage/report.py` as the script does.

Only runs that passed are merged. The top-level scenario `reset_word` (an expected miss) is left out.

| Set | Before | After |
|---|---:|---:|
| Top-level scenarios | 85.5 % (4,153 of 4,855) | 85.6 % (4,153 of 4,853) |
| Unit suites | 95.6 % (3,881 of 4,061), onfi missing | 95.4 % (4,570 of 4,792) |
| Both | 94.9 % (4,605 of 4,855) | 95.3 % (4,627 of 4,853) |

The release target of 90 % is met by the top-level scenarios and the unit suites together. The top-level scenarios alone reach 85.6 %.

| File | Lines | top | units | all |
|---|---:|---:|---:|---:|
| rtl/bch/bch_berlekamp.v | 128 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_chien.v | 48 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_decoder.v | 60 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_decoder_pool.v | 26 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_encoder.v | 27 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_gf_constant_multiplier.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/bch/bch_syndrome.v | 44 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/async_fifo.v | 27 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/handshake_bridge.v | 55 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/sync_bit.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/common/sync_reset.v | 7 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_crc32.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_mdio.v | 34 | 41.2 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rgmii_rx.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rgmii_tx.v | 4 | 100.0 % | 100.0 % | 100.0 % |
| rtl/eth/eth_rx_mac.v | 152 | 92.1 % | 97.4 % | 97.4 % |
| rtl/eth/eth_tx_mac.v | 188 | 91.0 % | 94.7 % | 95.7 % |
| rtl/eth/playback.v | 359 | 88.3 % | 97.5 % | 97.5 % |
| rtl/host/clock_reset.v | 118 | 99.2 % | 100.0 % | 100.0 % |
| rtl/host/host_port.v | 128 | 89.8 % | 100.0 % | 100.0 % |
| rtl/host/power_fail.v | 35 | 100.0 % | 97.1 % | 100.0 % |
| rtl/host/register_bus.v | 135 | 90.4 % | 100.0 % | 100.0 % |
| rtl/host/register_domain_port.v | 30 | 90.0 % | 100.0 % | 100.0 % |
| rtl/index/index_ram.v | 8 | 100.0 % | 100.0 % | 100.0 % |
| rtl/index/index_walker.v | 115 | 57.4 % | 100.0 % | 100.0 % |
| rtl/index/recording_index.v | 873 | 69.1 % | 91.2 % | 91.4 % |
| rtl/ingest/framer.v | 187 | 84.0 % | 100.0 % | 100.0 % |
| rtl/ingest/ingest_aligner.v | 315 | 90.8 % | 98.4 % | 98.7 % |
| rtl/ingest/lvds_ingest.v | 12 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_bus.v | 88 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_channel.v | 577 | 89.4 % | 88.9 % | 89.8 % |
| rtl/onfi/onfi_pads.v | 8 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_read_buffer.v | 60 | 100.0 % | 100.0 % | 100.0 % |
| rtl/stripe/slot_pool.v | 57 | 100.0 % | 100.0 % | 100.0 % |
| rtl/stripe/striper.v | 196 | 79.1 % | 95.4 % | 96.4 % |
| rtl/tag/tag_engine.v | 673 | 88.4 % | 93.6 % | 94.2 % |
| rtl/top/flash_registers.v | 42 | 54.8 % | - | 54.8 % |
| rtl/top/robin_top.v | 19 | 89.5 % | - | 89.5 % |
| Total | 4,853 | 85.6 % | 95.4 % | 95.3 % |

The files below 100 % in the last column belong to units that are being rewritten (index, onfi, stripe, tag, eth) or to the top level. The lowest are `flash_registers.v` at 54.8 %, which no unit suite builds and no top-level scenario writes, `robin_top.v` at 89.5 % and `onfi_channel.v` at 89.8 %. In the units that could be changed, the new host tests stop the flash clock without its reset (host port timeout, register bus drop while the timed-out bridge drains, the stalled write executing when the clock returns) and access unmapped mgmt and global addresses, and the new framer tests fail power while the framer pads and read the status, gap and sequence registers. That brought `host_port.v`, `register_bus.v`, `clock_reset.v` and `framer.v` to 100 %. Four lines of `ingest_aligner.v` stay uncovered, the timeouts of the align (2,100 words), verify (1,100 words) and relock stages.

Exclusions, 31 lines with coverage points, all in `tests/coverage/exclusions.txt`:

| File | Lines | Reason |
|---|---|---|
| rtl/bch/bch_gf_constant_multiplier.v | 13 to 57 (29 lines with points) | constant functions that only build MATRIX at elaboration |
| rtl/ingest/ingest_aligner.v | 577, 578 | recovery for state codes 12 to 15, which no transition writes |

Every new check was seen to fail on a changed copy of the RTL: the host port timeout that does not set the dropped flag, a register bus that answers a drained bridge without the drop flag, a read status that is always valid, a bridge timeout of 2,047 cycles, nonzero data for unmapped mgmt and global reads, an unmapped global write that clears the playback enable, a bridge that follows its request input while busy (the stalled write then carries the dropped write's data), a power fail in padding that closes with the host reason, and wrong sequence, gap, status and unmapped framer reads. The check that the flash port answers after the drain was not seen to fail.

Not run or not counted: runs in Icarus carry no coverage (`icarus_reset`, the framer and Ethernet four-state checks), the boot suite builds no RTL, and the onfi corner `nominal` was built without coverage because Verilator's coverage build of it fails in the C++ compiler (`__Vfork_18__sync` was not declared), so its lines come from the other three corners. The whole `tests/coverage/run.sh` was not run again from start to end after its last changes.

## Netlist smoke test

`tests/netlist/run.sh` was run on the JSON of a synthesis of the same checkout (`flow/synth.sh`, 1,266 s on a loaded machine, 56,233 LUT4, 35,046 TRELLIS_FF, 151 DP16KD). The netlist holds these cell types, with their models:

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4, DP16KD | yosys ECP5 cell models |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DELAYF, DELAYG, IDDRX1F, IDDRX2F, ODDRX1F | sim/prims |
| TRELLIS_IO (128) | turned back into IB, OB and BB from sim/prims, because Verilator rejects the tristate model on top-level ports |

The first Verilator build, with the default -Os, produced about 600 MB of C++ and had compiled 3 of 650 files after 10 minutes, so it was stopped. With -O0 and `--x-initial fast` the build took 596 s.

| Scenario | Simulated | Wall time | Result |
|---|---:|---:|---|
| configure | 106 us | 55 s | pass |
| record_playback +frames=8 | 2.8 ms | 1,024 s | fail, listed as an expected miss |

On the netlist, bring-up passes (ID, PLL lock, register writes and read-back, time base), but the forwarded-clock link never locks:

    tb_top: start LVDS source at 65.2 us
    tb_top: FAIL timeout waiting for link locked (000c reads 00000000) at 2071650000
    tb_top: FAIL timeout waiting for recording open (000c reads 00000000) at 2578600000

The same scenario passes on the RTL of the same copy, so the cause lies in the netlist or in its simulation (the ingest path with DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF is the first suspect) and is still open. Synthesis, build and both scenarios take about 50 minutes, against the CI aim of 20 minutes with synthesis alone at 16 to 21 minutes, so the test is part of `make release`.

The test was seen to fail on a bad netlist. With `NETLIST_PLANT='^host_port\.issue_address$' NETLIST_SCENARIOS=configure`, the LUT that drives `host_port.issue_address[4]` was inverted (INIT f0cch to 0f33h), and `configure` failed with 7 failures while the unchanged netlist passes it. The build took 714 s and the run 156 s.

    prepare: planted fault, host_port.issue_address_LUT4_Z drives host_port.issue_address[4], INIT f0cc inverted to 0f33
    tb_top: FAIL CONTROL read back: read 00000000, expected 00000002 at 272900000
    tb_top: FAIL configure with 7 failures
    0 passed, 1 failed

## Four-state check

`tests/top/tb_top_x.sv` packed 70 output bits into a 96-bit vector ending in 27 zero bits. The concatenation is 97 bits wide, so `host_irq_n` fell off the top and was never checked. The testbench now checks 17 named groups, every output and bidirectional pin of `robin_top`, after every domain (mgmt, word, core, flash, eth_rx, eth_tx) has left reset: `host_irq_n`, `power_fail_done`, `led`, `qspi_io`, `rgmii_txc`, `rgmii_tx_ctl`, `rgmii_txd`, `phy_mdc`, `phy_mdio`, `phy_reset_n`, the five `nand_*` strobe groups, `nand_ce_n`, and the 64 DQ output enables taken from the tristate registers. On the RTL of the copy it passes with 8,000 samples. With `host_irq_n` never assigned it fails (the old testbench passed that copy), and with the reset of the ONFI `dq_enable` removed it fails on the DQ output enables.

The DQ data itself is unknown in 15 samples at about 12.9 and 13.3 us, while the channels drive it after the flash reset. This is counted and printed but does not fail the check, because DQ is data, not a control output.

At commit 379b9aa the RTL did not elaborate in Icarus (`busy_word[job_tag]` in `rtl/tag/tag_engine.v` was used before its declaration), so `icarus_reset` failed there whatever the testbench checked. At 03d1fd1 it elaborates again, and the check passes with 0 unknown outputs in 8,000 samples.
