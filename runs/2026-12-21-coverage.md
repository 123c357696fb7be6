# Line coverage and netlist smoke test

## Line coverage

Tool: Verilator 5.046 with `--coverage-line`. The runs of each set are merged by `tests/coverage/merge.sh` (`verilator_coverage --write-info`) and counted per source line by `tests/coverage/report.py`. A line counts when it holds at least one coverage point and is covered when any point on it was hit. The command was `COVERAGE_JOBS=1 tests/coverage/run.sh` on a copy of c2b30ca, whose RTL is that of e9ab818 and b3b197d. It took 7,650 s on one job, 5,481 s of it for the top-level scenarios.

Only runs that passed are merged. Left out are `rate_short` (an expected miss on its playback rate), the runs in Icarus (`icarus_reset` and the four-state checks of the framer and Ethernet suites), the `boot` suite, which builds no RTL, and the `onfi` and `stripe` suites, which failed in this run (see below).

| Set | 2026-12-20, before the last RTL changes | This run |
|---|---:|---:|
| Top-level scenarios | 85.6 % (4,153 of 4,853) | 86.1 % (4,511 of 5,239) |
| Unit suites | 95.4 % (4,570 of 4,792) | 96.4 % (3,861 of 4,007), without onfi and stripe |
| Both | 95.3 % (4,627 of 4,853) | 94.9 % (4,973 of 5,239) |

The target of 90 % is met by the top-level scenarios and the unit suites together. The top-level scenarios alone reach 86.1 %. The RTL grew by 386 counted lines, mostly in `slot_pool.v` (57 to 188), `striper.v` (196 to 245), `tag_engine.v` (673 to 748) and the new `read_window.v` (114).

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
| rtl/eth/eth_rx_mac.v | 155 | 92.3 % | 97.4 % | 97.4 % |
| rtl/eth/eth_tx_mac.v | 188 | 91.0 % | 94.7 % | 95.7 % |
| rtl/eth/playback.v | 361 | 88.4 % | 97.8 % | 97.8 % |
| rtl/host/clock_reset.v | 118 | 99.2 % | 100.0 % | 100.0 % |
| rtl/host/host_port.v | 128 | 89.8 % | 100.0 % | 100.0 % |
| rtl/host/power_fail.v | 35 | 100.0 % | 97.1 % | 100.0 % |
| rtl/host/register_bus.v | 135 | 90.4 % | 100.0 % | 100.0 % |
| rtl/host/register_domain_port.v | 30 | 90.0 % | 100.0 % | 100.0 % |
| rtl/index/index_ram.v | 8 | 100.0 % | 100.0 % | 100.0 % |
| rtl/index/index_walker.v | 115 | 57.4 % | 100.0 % | 100.0 % |
| rtl/index/recording_index.v | 875 | 69.1 % | 91.4 % | 91.7 % |
| rtl/ingest/framer.v | 187 | 84.0 % | 100.0 % | 100.0 % |
| rtl/ingest/ingest_aligner.v | 315 | 90.8 % | 98.4 % | 98.7 % |
| rtl/ingest/lvds_ingest.v | 12 | 100.0 % | 100.0 % | 100.0 % |
| rtl/onfi/onfi_bus.v | 88 | 100.0 % | - | 100.0 % |
| rtl/onfi/onfi_channel.v | 582 | 89.5 % | - | 89.5 % |
| rtl/onfi/onfi_pads.v | 8 | 100.0 % | - | 100.0 % |
| rtl/onfi/onfi_read_buffer.v | 60 | 100.0 % | - | 100.0 % |
| rtl/stripe/slot_pool.v | 188 | 98.9 % | - | 98.9 % |
| rtl/stripe/striper.v | 245 | 81.2 % | - | 81.2 % |
| rtl/tag/read_window.v | 114 | 99.1 % | 99.1 % | 99.1 % |
| rtl/tag/tag_engine.v | 748 | 86.9 % | 94.4 % | 94.9 % |
| rtl/tag/tag_ram.v | 5 | 100.0 % | 100.0 % | 100.0 % |
| rtl/top/flash_registers.v | 42 | 54.8 % | - | 54.8 % |
| rtl/top/robin_top.v | 19 | 89.5 % | - | 89.5 % |
| Total | 5,239 | 86.1 % (4,511 of 5,239) | 96.4 % (3,861 of 4,007) | 94.9 % (4,973 of 5,239) |

Because the `onfi` and `stripe` suites were left out, the six files of those units are measured by the top-level scenarios alone. `striper.v` at 81.2 % and `onfi_channel.v` at 89.5 % are the lowest after `flash_registers.v` (54.8 %), which no unit suite builds and no top-level scenario writes. `eth_mac.v` holds only instances and continuous assignments, which carry no line coverage points in Verilator, so it has no figure.

Exclusions, 31 lines with coverage points, all in `tests/coverage/exclusions.txt`:

| File | Lines | Reason |
|---|---|---|
| rtl/bch/bch_gf_constant_multiplier.v | 13 to 55 (29 lines with points) | constant functions that only build MATRIX at elaboration |
| rtl/ingest/ingest_aligner.v | 577, 578 | recovery for state codes 12 to 15, which no transition writes |

### What failed

The run ended in a failure although the figure meets the target:

    coverage: all: 4973 of 5239 RTL lines covered, 94.9 %
    coverage: FAIL, 1 of 41 RTL files have no figure
    coverage: FAIL, unit suite onfi did not pass, its coverage is left out
    coverage: FAIL, unit suite stripe did not pass, its coverage is left out

`eth_mac.v` had no figure because it has no coverage points. The report now names a file without procedural code instead of failing on it, and still fails on any other file without data (seen on a set of runs with `bch_berlekamp.v` taken out). The report was run again on the same data with that change and gave the figures above and `coverage: PASS, 94.9 %`.

Two unit suites fail only when they are built with `--coverage-line`. The stripe suite fails `fill_counts` (`slot 14 never reached 64 at 19564000 ns`) and the onfi suite fails one check of its `nominal` corner (`two reads: die 1 codewords match from codeword 28, marker restored`). Built without coverage in the same copy, the stripe suite passes 23 of 23, and both suites passed in the CI run of b3b197d. The instrumented build changes the order in which Verilator evaluates something those benches depend on, which suggests a race between a testbench and the design at a clock edge. The cause was not traced. Until it is, `make coverage` fails on this tree, which is the intended verdict for a suite that does not pass.

### Checks seen to fail

The report failed on a set of runs 80 % covered, on a set without one RTL file and on a missing lcov file. `merge.sh` failed on a missing and on an empty data file.

### Not run or not counted

- The coverage of `onfi` and `stripe` from their own suites, as above.
- `rate_short` ran with coverage for 679 s and was left out as an expected miss.
- The whole command was not run again after the report change. Only the report step was repeated on the same data.

## Netlist smoke test

On the netlist, `configure` passed but the forwarded-clock link of `record_playback` never locked. The cause was the simulation model of the block RAM, not the netlist. The DP16KD module in the cell models of the installed yosys (`cells_sim.v` of Yosys 0.69) declares the ports and parameters and has no behaviour, so the outputs of all 154 block RAMs stayed at 0. The ingest aligner keeps its relock tables (`counts`, 1,024 words of 16 bits for each lane) in block RAM, and the ingest FIFO and every buffer of the data path sit there too. Which of them first stopped the lock was not traced, because the run passes once the RAMs work.

`sim/prims/DP16KD.v` now models the block RAM, and `tests/netlist/run.sh` takes a cell model from `sim/prims` ahead of yosys, leaving the yosys module out of a copy of `cells_sim.v` in the build folder. The netlist uses four settings, all modelled: 112 RAMs at width 2, 10 at width 9 and 16 at width 18, each with READBEFOREWRITE on both ports, and 16 in the 36-bit mode that writes on port A and reads on port B. All use the asynchronous reset mode, no output register and no chip-select decoding.

Synthesis of c2b30ca (RTL of e9ab818) took 894 s, with 44,629 LUT4, 32,929 TRELLIS_FF and 154 DP16KD. The build took 827 s on one job.

| Scenario | Simulated | Wall time | Before | After |
|---|---:|---:|---|---|
| configure | 106 us | 52 s | pass | pass |
| record_playback +frames=8 | 3.6 ms | 1,866 s | fail, link never locked, listed miss | pass |

    tb_top: record 8 frames as recording 0 at 673.5 us
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3587.9 us
    tb_top: PASS record_playback
    check_run: recording 0: 16 frames checked, 0 wrong, 0 missing, stream from word 18754
    netlist: record_playback passed but is listed as a miss, remove it from tests/netlist/expected_misses.txt

That run ended `1 passed, 1 failed` only because `record_playback` was still listed as a miss. The listing was removed, and both scenarios were run again on the same build at b3b197d with `NETLIST_REUSE_BUILD=1`:

    netlist: record_playback passed on the netlist
    netlist: 1825 s in all, 0 expected misses
    2 passed, 0 failed

### Checks seen to fail

- `tests/netlist/tb_dp16kd.sv` checks the model against an array at every width with random traffic. It failed on two planted model faults, an inverted byte enable at width 18 (4,497 failures) and the low word of the 36-bit mode read from the high one (2,401 failures).
- `tests/netlist/prepare.py` refused the netlist with REGMODE_B set to OUTREG on one RAM: `prepare: bch_decoder_pool.decoder[0].unit.data_memory.0.0: REGMODE_B OUTREG is not modelled`.
- With `sim/prims/DP16KD.v` removed from a clone, the test stopped with `netlist: the yosys model of DP16KD has no behaviour and sim/prims has none`.
- The planted LUT fault of `NETLIST_PLANT` was not repeated on this netlist.

### Not checked

- The model returns the old word when one port reads the word that the other writes at the same edge, as the RTL does. The device leaves that collision undefined, so the netlist test cannot show a design that depends on it.
- The bit order of the model is checked only for itself and through the netlist run, which shows that the way yosys wires the four settings above agrees with it. Different widths on the two ports and initial contents below width 9 are refused rather than modelled.

## Run on the RTL of 82fd516

`COVERAGE_JOBS=8 tests/coverage/run.sh` (`make coverage`) was run on a clean clone of 794f88f, whose RTL is that of 82fd516, in 2,362 s. The 19 top-level scenarios that pass in Verilator were merged, `rate_short` among them now that it passes, and every unit suite but `onfi`. The command ended with FAIL, because `onfi` failed one check with coverage built in, as in the run above: "two reads: die 1 codewords match from codeword 28" in its nominal corner (170 passed, 1 failed). The same suite passes without coverage in the CI run of 82fd516 (798 unit checks, 0 failed). The cause was not traced. `stripe`, which failed with coverage in the run above, passed (23 of 23).

```
coverage: top: 4794 of 5385 RTL lines covered, 89.0 %
coverage: units: 4434 of 4574 RTL lines covered, 96.9 %
coverage: all: 5201 of 5385 RTL lines covered, 96.6 %
coverage: FAIL, unit suite onfi did not pass, its coverage is left out
```

The 31 excluded lines are those of the run above, with the same reasons (`tests/coverage/exclusions.txt`). The units with the most new code:

| File | Lines | top | units | all |
|---|---:|---:|---:|---:|
| rtl/eth/playback.v | 392 | 91.3% | 98.5% | 98.5% |
| rtl/index/index_ram.v | 8 | 100.0% | 100.0% | 100.0% |
| rtl/index/index_walker.v | 115 | 60.0% | 100.0% | 100.0% |
| rtl/index/recording_index.v | 893 | 77.4% | 93.4% | 94.1% |
| rtl/onfi/onfi_bus.v | 88 | 100.0% | - | 100.0% |
| rtl/onfi/onfi_channel.v | 586 | 93.2% | - | 93.2% |
| rtl/onfi/onfi_pads.v | 8 | 100.0% | - | 100.0% |
| rtl/onfi/onfi_read_buffer.v | 60 | 100.0% | - | 100.0% |
| rtl/stripe/slot_pool.v | 193 | 99.0% | 100.0% | 100.0% |
| rtl/stripe/striper.v | 245 | 86.1% | 95.5% | 95.9% |
| rtl/tag/read_window.v | 157 | 99.4% | 99.4% | 99.4% |
| rtl/tag/tag_engine.v | 767 | 89.3% | 94.4% | 94.9% |
| rtl/tag/tag_ram.v | 5 | 100.0% | 100.0% | 100.0% |

The ONFI channel's figure (93.2 %) comes from the top-level scenarios alone, because its own suite's coverage was left out. The CI set reaches 96.6 % of the RTL lines with that suite missing, and the top level alone 89.0 %.

## Netlist smoke test of 82fd516

`tests/netlist/run.sh` was run on the synthesized netlist of 82fd516 (the export that was also placed and routed). The DP16KD model check passed at every width, and both scenarios passed, `2 passed, 0 failed` in 2,424 s.

```
netlist: configure passed on the netlist
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3958.3 us
netlist: record_playback passed on the netlist
```

## Run on the RTL of bc88447

`COVERAGE_JOBS=4 make coverage` passed on 717b784, whose RTL is that of bc88447 (reset copies, the engine's local quiesce and the Ethernet register slices). It took 3,556 s, 1,672 s of it for the 22 top-level scenarios. Every scenario and every unit suite passed, `onfi` included, and the 19 scenarios built by Verilator and all 86 unit runs were merged. Left out are `die_model`, `icarus_reset` and `pll_model`, which Verilator does not build, and the `boot` suite, which builds no RTL. No build fell back to one without coverage.

```
coverage: unit suite onfi: 177 passed, 0 failed (exit 0, 153 s)
coverage: top: 4825 of 5415 RTL lines covered, 89.1 %
coverage: units: 5190 of 5345 RTL lines covered, 97.1 %
coverage: all: 5258 of 5415 RTL lines covered, 97.1 %
coverage: PASS, 97.1 % meets the release target of 90 %
```

The excluded lines are the same 31 with the same reasons: 29 in the constant functions of `bch_gf_constant_multiplier.v` and lines 577 and 578 of `ingest_aligner.v`.

### Cause of the ONFI failure

The nominal and early corners have no board flight, and the testbench delayed the pad nets through `assign #(BOARD_NS)` with a delay of 0. In the build with `--coverage-line`, Verilator updated `nand_dq` one scheduler event after the die model drove it, so each byte reached the IDDRX1F at the next clock edge. Training then chose phase 5 on both dies instead of phase 4. The flash reset returns die 1 to phase 4 and tap 0, and the testbench did not train die 1 again, so die 1 read the two-reads case at a phase the late net did not suit and failed `two reads: die 1 codewords match from codeword 28`. The RTL did what the specification says, because a flash reset drops the trained settings and the engine trains every die before its next read (Recorder specification, section Resets).

The testbench (289ecf8) now wires a zero flight directly, trains die 1 after the flash reset as the engine would, and checks that the reset left die 1 at phase 4 and tap 0 untrained. A new board check counts pad net changes that trail their driver. The stall pattern of the codeword stream comes from an LFSR instead of `$urandom`, whose stream differed between the two builds.

The suite was run on 717b784 without coverage as well (`tests/unit/onfi/run.sh`, 177 passed, 0 failed, 108 s). The four corner logs of the two builds are the same line for line apart from Verilator's closing statistics. The testbench before the change (e37a9e2) was run without coverage on the same RTL. Its 171 checks all pass under the same names in the new testbench, which adds six (the untrained die 1 after the flash reset, its training, and the board check in each corner). Training picks the same tap and phase in every corner before and after.

| Figure | RTL of 82fd516 | RTL of bc88447 |
|---|---:|---:|
| `make coverage` | FAIL | PASS |
| `onfi` suite with coverage | 170 passed, 1 failed | 177 passed, 0 failed |
| Top-level scenarios | 89.0 % (4,794 of 5,385) | 89.1 % (4,825 of 5,415) |
| Unit suites | 96.9 % (4,434 of 4,574), without `onfi` | 97.1 % (5,190 of 5,345) |
| Both | 96.6 % (5,201 of 5,385) | 97.1 % (5,258 of 5,415) |
| `onfi_channel.v` | 93.2 %, top level alone | 97.8 % |
| Wall time | 2,362 s on 8 jobs | 3,556 s on 4 jobs |

### Checks seen to fail

The new testbench was built with `--coverage-line` and the delayed assignments forced back in for the nominal corner. Both dies trained to phase 5, and the board check failed: `FAIL: board: 274388 pad net changes trailed their driver` (128 passed, 1 failed).

### Not run or not checked

- Why Verilator delays a zero-delay continuous assignment by one event only with coverage built in was not reduced to a small case. No other testbench in the project uses a delayed continuous assignment.
- The old testbench was not run again with coverage in this session; its failure is the one in the two runs above.
- `make test` and the netlist smoke test were not run on bc88447.
