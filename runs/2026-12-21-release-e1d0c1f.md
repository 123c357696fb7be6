# Release runs of e1d0c1f

Commit e1d0c1f is the release candidate after cf2785a. Its RTL adds the limiter's credit of two units (DR-51), the held recording open and the failed spare erase report (DR-43), the index's journal word build and bad-block writes from flags set a cycle ahead (DR-53), the completion slices and ungated retire of the tag engine with its reset copies, and the ingest hold's clock-loss drain (DR-52). Each run below was made from its own clean `git clone` of e1d0c1f on 15 cores shared with the others, except the CI and model runs, which were made on 96e7999, whose RTL is that of e1d0c1f. The place and route is recorded in the run record Thirteenth place and route, on the release candidate e1d0c1f.

## Full-rate runs

`TOP_JOBS=7 make rate BUILD=b` took 28 minutes. Six scenarios passed and `rate_maximum` failed on its rate.

| Scenario | Playback after the first stripe round, MB/s of frames | Lowest free buffers with playback | Other figures | Verdict |
|---|---|---|---|---|
| `rate_typical` | 39.69 against 40.0 (467 frames, 466 allowed) | 171 | | pass |
| `rate_maximum` | 27.11 against 38.0 | 178 | | fail |
| `rate_random` | 40.20 against 38.0 | 150 | | pass |
| `rate_pause` | 4.16, not a bar | 178 | PAUSE of 65,535 quanta in round 2 | pass |
| `rate_journal` | 16.49, not a bar | 154 | journal page in round 2 | pass |
| `rate_power_fail` | | | done 6.14 ms after the input fell, journal closes the recording at unit 51 | pass |
| `rate_reset_flash` | | 16 after the reset | units 28 to 31 lost, 16 allowed | pass |

Every rate run kept at least 7 free unit slots, no frame had the gap flag, none was dropped, the framer counted no gap, and the largest lead was 255 frames against 255. The rates and buffer counts of `rate_typical`, `rate_maximum` and `rate_random` are the same as those of the 32-frame copy in the run record Rate limiter credit of two units, which had none of the other RTL changes.

```
rate: after the first stripe round 24.098 ms, 467 frames played, 39.69 MB/s of frames against 40.0
rate: after the first stripe round 24.098 ms, 319 frames played, 27.11 MB/s of frames against 38.0
rate: after the first stripe round 24.098 ms, 473 frames played, 40.20 MB/s of frames against 38.0
power_fail_driver: done 1 after 6142.5 us, WP_N 00
```

## Coverage

`COVERAGE_JOBS=4 make coverage BUILD=b` passed in 2,167 s with Verilator 5.046 `--coverage-line`: 5,489 of 5,622 RTL lines, 97.6 %, over the top-level scenarios and the unit suites, and 5,046 lines, 89.8 %, from the top level alone, with 31 lines excluded by `tests/coverage/exclusions.txt`. Every unit suite passed in the coverage build, with two known misses in `onfi` and none in `index` or `tag_windows`.

```
coverage: top: 5046 of 5622 RTL lines covered, 89.8 %
coverage: units: 5413 of 5565 RTL lines covered, 97.3 %
coverage: all: 5489 of 5622 RTL lines covered, 97.6 %
coverage: PASS, 97.6 % meets the release target of 90 %
```

The least covered files are `rtl/index/index_walker.v` (53.0 % from the top level, 100 % with the units), `rtl/index/recording_index.v` (79.1 %, 95.6 %) and `rtl/top/flash_registers.v` (81.0 %, no unit suite).

## Netlist smoke test

`tests/netlist/run.sh b/synth b/netlist-early`, the command of `make netlist` on the synthesis of the place and route clone, passed `configure` and `record_playback` on the synthesized netlist with the project's own DP16KD model, `2 passed, 0 failed` in 1,739 s.

```
tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3973.2 us
netlist: record_playback passed on the netlist
2 passed, 0 failed
```

## Unit resources

`make resources BUILD=b` took 619 s. The whole design takes 47,482 LUT4, 4,536 CCU2C, 34,765 flip-flops and 165 DP16KD, 56,554 LUT equivalents (LUT4 plus two per CCU2C) against the estimate of about 44,500, and 63,031 of the 83,640 logic cells after packing (75.4 %). With the 10,000 LUTs of AES at their estimate the packed fill would be 87.3 %, with 10,609 cells left. The sum of the units alone gives 164 DP16KD, one fewer than the whole design, and the cause was not traced.

| Unit | LUT equivalents | Estimate | DP16KD | Estimate |
|---|---|---|---|---|
| LVDS ingest, deskew, framing, time stamps | 3,069 | 2,500 | 10 | 8 |
| Elastic stream buffer and striper | 3,847 | 1,500 | 115 | 48 |
| ONFI channel, page buffer, BCH encoder (8) | 22,312 | 20,800 | 8 | 72 |
| Tag engine and completion bitmap | 6,790 | 4,500 | 4 | 8 |
| BCH decoder (2) | 9,303 | 9,000 | 4 | 4 |
| Recording index and bad-block table | 4,053 | 1,800 | 6 | 6 |
| Gigabit MAC, playback and monitor framing | 6,372 | 3,000 | 17 | 8 |
| Register bus, host port, power-fail sequencer | 1,716 | 1,400 | 0 | 0 |

## Models

`make model` on a clean clone of 96e7999 took 11 minutes. All seven Murphi models finished with no error, the largest with 6,020,085 states (`messages_flash_reset`, 220 s). The models do not read the RTL.

## Continuous integration

`env -i HOME= PATH=/usr/local/bin:/usr/bin:/bin ./.ci/run` on a clean clone of 96e7999 passed with `12 passed, 0 failed` in 684 s. Synthesis took 586 s, the top level 684 s with 25 passed and `reset_flash` the expected miss, the unit suites 256 s with 863 passed, 0 failed and two known misses in `onfi`, the striper's planted faults 324 s with 16 of 16 caught, mutation 80 s, the chain check 82 s, the model 70 passed, and the `xref` and `report` stages 2 passed each. `rate_short` played 39.89 MB/s after the first stripe round. The same command on a clean clone of c9be679, which adds the common suite's test of `dual_clock_ram` and documents, passed with `12 passed, 0 failed` in 620 s, the unit suites giving 867 passed, 0 failed.

## Not run or not checked

- `make release` was not run as one command, because `rate_maximum` misses its rate.
- The bitstreams were packed but not loaded on a device.
- Each full-rate scenario was run once.
