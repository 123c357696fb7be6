# Recording index after the bulk erase, abort and journal page fixes

The index now refuses COMMAND 2 while playback is enabled, answers every lookup as not found while a format, bulk erase or load runs, repeats an operation that ends ABORTED instead of marking its pair bad, and keeps the last page of the active journal pair for the power-fail journal while the spare still holds pages. These changes add a few terms to the command dispatch, the completion write and the start of a journal write, and the playback enable reaches the index through one register in `robin_top`.

## Out-of-context timing

`tests/unit/index/ooc.sh` was run with `INDEX_SEEDS=1`, once on the index of the parent commit 7be9f87 and once on the changed index, against 120 MHz on the core clock.

```
7be9f87  ERROR: Max frequency for clock 'clk_core': 114.06 MHz (FAIL at 120.00 MHz)
changed  ERROR: Max frequency for clock 'clk_core': 112.83 MHz (FAIL at 120.00 MHz)
```

| | LUT4 | CCU2C | FF | TRELLIS_COMB | seed 1 (MHz) | worst path |
|---|---|---|---|---|---|---|
| 7be9f87 | 3,117 | 402 | 2,034 | 4,699 | 114.06 | `state` to the reset of `loop_index`, 8.77 ns |
| changed | 3,223 | 410 | 2,047 | 4,825 | 112.83 | `build_valid` through `build_word` to the journal word queue, 8.86 ns |

Both miss the script's 120 MHz, as the index already did in Recording index area, and both clear the 90 MHz core clock. The changed index's worst path is the journal word build, which these changes do not touch. Seed 2 was not run, and the index was not placed and routed in the whole design.

## Checks against the RTL without each fix

Each new check was run once on a copy of the RTL with one fix taken out, and each failed:

| Fix taken out | Run | Result |
|---|---|---|
| COMMAND 2 refusal and the lookup rule | `tests/unit/index` | "COMMAND 2 fails at once with playback enabled" fails, the bulk erase runs, and later cases fail after it |
| lookup rule alone | `tests/unit/index` | 67 passed, 1 failed: the lookup during the bulk erase answers found |
| ABORTED repeat | `tests/unit/index` | 66 passed, 2 failed: 34 aborted pairs marked bad, BAD_PAIRS 34 |
| kept journal page | `tests/unit/index` | 62 passed, 6 failed in "journal pair filled with a recording open" |
| COMMAND 2 refusal, with TRAIN_MIN reset to 3 | `flash_timing_reset`, `bulk_erase_playing` | both fail: TRAIN_MIN reads 3 after power-up and after a flash reset, and COMMAND 2 runs during the playback, still busy 20 ms later with 7,088 erases done |
| reset of the three playback request registers | `icarus_reset` | fails with all three registers unknown after reset |
