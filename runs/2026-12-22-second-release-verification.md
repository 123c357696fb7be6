# Verification of the second release

Four release checks of the first release were run again with the AES-256-XTS engine in the design: line coverage, the netlist smoke test, a planted fault in the engine and the four-state run after reset. All four ran on the RTL of 464adfa, which is that of main when the work started. The machine was shared with other runs at a load of 5 to 21 on 15 cores throughout.

| Check | Command | Commit | Result | Time |
|---|---|---|---|---|
| Line coverage | `make coverage COVERAGE_JOBS=2` | 464adfa | PASS, 97.9 % (6,466 of 6,602 lines), `rtl/crypt` 98.8 % | 5,408 s |
| Netlist smoke test | `NETLIST_JOBS=1 NETLIST_PARALLEL=2 make netlist` | 7e0b5eb | 3 passed, 0 failed, `encrypted_load` among them | 3,434 s after synthesis |
| Planted fault in the engine | `python3 tests/mutation/mutate.py run` | 7e0b5eb | 4 passed, 0 failed, M6 caught by the `crypt` suite | about 520 s |
| Four-state run | `TOP_REUSE_BUILD=1 TOP_BUILD=build/top tests/top/run.sh icarus_reset` | 7e0b5eb | PASS, 8,000 samples of 23 output groups, 0 unknown | 39 s |

## Line coverage

The runner needed no change. The `crypt` suite wrote 37 data files, one for each run of its testbenches (9 of `tb_xts_core`, 19 of `tb_xts_engine`, 1 of its planted secrecy copy and 8 of `tb_xts_decryptor`), and `encrypted` and `rate_short` wrote theirs. `encrypted_reset`, `encrypted_refused` and `reset_flash` failed as listed misses (DR-58, DR-59, DR-40) and were left out, and `encrypted_leak`, `die_model`, `pll_model` and `icarus_reset` carry no coverage. 25 scenarios were merged. Every unit suite but `boot`, which builds no RTL, passed: bch 11, common 33, crypt 35 with its 2 listed misses, eth 82, host 266, index 251 with 1 listed miss, ingest 42, onfi 183 with 2 listed misses, read_window 22, stripe 26, tag 23 and tag_windows 35. The 32 top-level scenarios took 3,204 s of the 5,408 s. No exclusion was added, and the 31 excluded lines are those of the run record Line coverage of the release candidate.

```
coverage: rtl/crypt/xts_core.v                        210   100.0%   100.0%   100.0%
coverage: rtl/crypt/xts_decryptor.v                   201    97.5%    98.5%    98.5%
coverage: rtl/crypt/xts_engine.v                      177    81.4%    97.7%    97.7%
coverage: top: 6080 of 6602 RTL lines covered, 92.1 %
coverage: units: 6366 of 6542 RTL lines covered, 97.3 %
coverage: all: 6466 of 6602 RTL lines covered, 97.9 %
coverage: PASS, 97.9 % meets the release target of 90 %
```

| Folder | Lines | Top level | Unit suites | Both |
|---|---:|---:|---:|---:|
| rtl/bch | 339 | 100.0 % | 100.0 % | 100.0 % (339 of 339) |
| rtl/common | 116 | 100.0 % | 100.0 % | 100.0 % (116 of 116) |
| rtl/crypt | 768 | 94.8 % | 98.8 % | 98.8 % (759 of 768) |
| rtl/eth | 892 | 91.1 % | 96.4 % | 97.6 % (871 of 892) |
| rtl/host | 454 | 95.6 % | 99.6 % | 99.8 % (453 of 454) |
| rtl/index | 1,207 | 82.0 % | 95.3 % | 96.6 % (1,166 of 1,207) |
| rtl/ingest | 644 | 92.2 % | 98.8 % | 98.9 % (637 of 644) |
| rtl/onfi | 742 | 97.7 % | 98.2 % | 98.9 % (734 of 742) |
| rtl/stripe | 442 | 93.2 % | 97.5 % | 98.9 % (437 of 442) |
| rtl/tag | 942 | 93.3 % | 95.3 % | 96.0 % (904 of 942) |
| rtl/top | 56 | 89.3 % | - | 89.3 % (50 of 56) |
| Total | 6,602 | 92.1 % (6,080) | 97.3 % (6,366 of 6,542) | 97.9 % (6,466) |

The unit column counts only the files that a unit suite builds. Nine lines of `rtl/crypt` were never hit: the recovery branch for unused state codes of `aes_key_expander.v` (lines 128 and 129), three lines of the decryptor's drain of a refused or live request (lines 442, 451 and 452 of `xts_decryptor.v`), and the moves of `xts_engine.v` to S_PF_WAIT when `pf_stop` arrives while a load or a zeroize waits (lines 323, 324, 347 and 348).

A unit suite is merged whole once it passes, so the `crypt` runs of `tb_xts_engine` cases `registers` and `core_reset`, listed misses on 464adfa, count, and so does the run of the planted secrecy copy on the other engine files (its own `xts_engine.v` lies under `build/` and is not counted). Merging every unit file but the planted copy's gave the same figures to the line. `encrypted_load` was added after 464adfa and is not in this run.

## Netlist smoke test

Synthesis of 464adfa took 498 s (54,087 LUT4, 40,829 TRELLIS_FF, 189 DP16KD), and `make netlist` kept it by its content stamp. The netlist test now checks the S-box block RAMs before it builds. Every DP16KD with INITVAL contents was decoded as `sim/prims/DP16KD.v` reads it and compared with the table files, and the block RAM model read a known INITVAL pattern back at width 9 on both ports.

```
prepare: 16 DP16KD hold the 256 words of rtl/crypt/aes_sbox.hex, 16 expected
prepare: 8 DP16KD hold the 256 words of rtl/crypt/aes_inverse_sbox.hex, 8 expected
    tb_dp16kd: 0 of 2048 initial words wrong at width 9
    tb_dp16kd: 0 failures in 4000 cycles at each of widths 1, 2, 4, 9, 18 and 36 and in the initial words
```

The encrypted scenario of the netlist test is the new `encrypted_load`. The scenario `encrypted` formats blank media first, and its format took 11.3 ms of simulated time in the coverage run, which at the netlist's speed in `record_playback` of release 1.0 (3.97 ms in 2,144 s) would be about 6,000 s. `encrypted_load` puts a journal page of generation 6 under media number 13579BDFh, built by the reference model, on dies 0 and 13 before the board reset. The bring-up load takes it, and the scenario loads the keys, records and plays back encrypted. It passed on the RTL in 94 s (`TOP_JOBS=1 tests/top/run.sh encrypted_load`), with 16 frames on flash against the model's ciphertext and 16 decrypted.

The testbench on the netlist built in 612 s with one job, and the three scenarios ran two at a time.

```
netlist: configure ended with exit 0 after 141 s
netlist: record_playback ended with exit 0 after 1850 s
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3973.2 us
netlist: encrypted_load ended with exit 0 after 2657 s
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 6282.1 us
    tb_top: request 1: 16 frames decrypted, 0 dropped at 6287.0 us
    tb_top: PASS encrypted_load
netlist: configure passed on the netlist
netlist: record_playback passed on the netlist
netlist: encrypted_load passed on the netlist
netlist: 3434 s in all, 0 known misses
3 passed, 0 failed
```

On the netlist KEY_CHECK read 49EE108Eh, the model's value, so the key expander's SubWord lookups and the forward S-boxes work from the INITVAL contents. `check_run` compared the 16 frames on flash with the model's ciphertext under generation 7 and the 16 played frames with its plaintext, with 0 wrong. The run took 3,434 s from the start of `make netlist` to the verdict, against 3,128 s for two scenarios run one after the other in the release run of 1.0 (run record Release runs of 1.0), whose build and scenario times the run record Netlist smoke test and protocol models of the release candidate gives for cf2785a. `encrypted_load` alone took 2,657 s of it, within the scenario limit of 3,600 s but with less room than `record_playback`. With three jobs free, `NETLIST_PARALLEL` left at its default runs all three at once and should end when `encrypted_load` does, which was not measured.

| Netlist test | Scenarios | Build | Longest scenario | In all |
|---|---|---:|---:|---:|
| candidate cf2785a of release 1.0, one after the other | 2 | 501 s | 2,327 s | 3,108 s |
| this run, two at a time | 3 | 612 s | 2,657 s | 3,434 s |

## Planted fault in the engine

`mutate.py draw` could not draw from `rtl/crypt`, and a draw that picked a file on which no operator applies (such as `aes_table.v`) added no row and said nothing. The script now takes `--under`, draws only from files that an operator changes, and checks `rtl/crypt` with the `crypt` suite. `python3 tests/mutation/mutate.py draw --rtl 1 --lpf 0 --under rtl/crypt/` drew M6, which inverts the condition that counts a frame in ENCRYPTED_FRAMES (`if (result_kind == KIND_DATA && result_final)` at `rtl/crypt/xts_core.v` line 524). The table was committed in 5d349f8 before the run.

The run planted every active row in its own copy of the checkout (the working tree of 7e0b5eb, whose only uncommitted changes were documents) and ran the check of its folder. The `crypt` suite failed 4 of its cases with M6 planted, so the fault is caught and is not equivalent.

```
mutation: M2 caught (2 passed, 9 failed)
mutation: M3 caught (> IOBUF PORT "nand_dq[59]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;)
mutation: M5 caught (27 passed, 6 failed)
mutation: M6 invert_condition at rtl/crypt/xts_core.v:524, running tests/unit/crypt/run.sh
mutation: M6 caught (31 passed, 4 failed, 2 known misses)
4 passed, 0 failed
```

The copies are deleted after each row, so which four cases failed was not kept.

## Four-state run

`tests/top/tb_top_x.sv` now samples 14 controls of `xts_engine` (in_ready, out_valid, out_first, out_last, encrypt_on, key_valid, key_busy, key_unused, media_register_written, media_register_write, tweak_ready, tweak_done, round_key_write and reg_ack), its check_value and media_register, 35 control bits of `xts_decryptor` (tweak_valid, buffer_read, buffer_write, queued_slots and dropped_slots) and its two frame counters, beside the pins it sampled before. The engine has no interrupt line of its own, and `host_irq_n` was already sampled. The change that settled X-21 removed `media_register_write`, and the merged design failed `icarus_reset` at elaboration in the CI part of the release run on 44c196b; the four-state run samples the remaining 13 controls of `xts_engine` from the commit after it, and passes again.

```
tb_top_x: every domain out of reset at 10.3 us
tb_top_x: 8000 samples of 23 output groups, 0 unknown
tb_top_x: PASS
```

A copy of `rtl/` with the reset of `media_register_written` deleted from `xts_engine.v`, built and run with the scenario's own `iverilog` and `vvp` commands, failed as it should:

```
tb_top_x: unknown xts_engine controls = 00000000000000X2 at 10.330 us
tb_top_x: 8000 samples of 23 output groups, 8000 unknown
tb_top_x: FAIL
```

## Checks seen to fail

| Check | Bad input | Result |
|---|---|---|
| S-box contents in `prepare.py` | forward table with entry 0 changed from 63h to 62h | 16 DP16KD reported as matching no table, exit 1 |
| S-box count in `prepare.py` | inverse table expected 7 times | `8 DP16KD hold ... 7 expected`, exit 1 |
| INITVAL read in `tb_dp16kd.sv` | model copy that reads INITVAL with an 18-bit stride | 2,048 of 2,048 initial words wrong, no PASS |
| `encrypted_load` | the RTL binary run from a folder without `rtl/`, so every S-box `$readmemh` found no file | testbench PASS, `check_run` 40 errors, KEY_CHECK 30FF0300h |
| `encrypted_load` | journal page with media number 13579BDEh | `check_run` 40 errors, frames not the model's ciphertext |
| `icarus_reset` | reset of `media_register_written` removed | FAIL in 8,000 samples |
| netlist runner, scenarios side by side | `NETLIST_REUSE_BUILD=1 NETLIST_TIMEOUT=30` with `configure` and `encrypted_load` | both time out after 30 s and are counted failed, `0 passed, 2 failed`, exit 1 |

## Not run or not checked

- The rate set with encryption, and a CI run of the whole set with `encrypted_load` in it, were not run. `encrypted_load` ran on the RTL alone, and the other scenarios were not run again after `tb_top.sv` gained it. Lint, the unit chain check and the cross-reference check passed on the final tree.
- `encrypted_load` was not run on a netlist with a planted fault. Its failures on bad input were shown on the RTL, and the S-box check of the netlist on a changed table file.
- The netlist test ran `encrypted_load`, not `encrypted`, so the format and the register sweep were not run on the netlist.
- Only line coverage was measured.
- The second run in the table of checks seen to fail shows a hazard. `aes_table` reads `rtl/crypt/aes_sbox.hex` by a path relative to the working folder, and a simulation started elsewhere runs with empty tables after a `$readmem file not found` warning. Both runners start from the checkout, and the netlist carries the tables in its INITVAL parameters.
