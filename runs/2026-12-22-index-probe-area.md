# Recording index probe and area

The load after a core reset took NEXT_UNIT from the newest journal page, which lies below the units that a cut recording programmed (DR-58), and a core reset or a failed load left the bad-block table of earlier media in place (DR-57). The load now probes the units past its page and places the next unit after the last one programmed, and the table is cleared after a core reset and after a failed load (Recording index, sections Load after a cut recording and Failed load). Three area changes followed to win back the cells of the fix.

Every row below was made with `tests/unit/index/ooc.sh`, which synthesizes `recording_index` with `index_walker` and `index_ram` flat with `synth_ecp5 -nowidelut` (yosys 0.69) and places and routes it with `nextpnr-ecp5 --out-of-context --placer static` against 120 MHz, seeds 1 and 2. TRELLIS_COMB is nextpnr's count after packing, and the LUT equivalents are LUT4 + 2 × CCU2C as in `flow/unit_resources.py`.

| RTL | LUT4 | CCU2C | LUT eq | FF | DPR16X4 | DP16KD | TRELLIS_COMB | seed 1 (MHz) | seed 2 (MHz) |
|---|---|---|---|---|---|---|---|---|---|
| 464adfa, before | 3,720 | 485 | 4,690 | 2,604 | 88 | 6 | 5,524 | 108.40 | 109.42 |
| eb297ac, probe and clears | 3,958 | 512 | 4,982 | 2,650 | 88 | 6 | 5,836 | 110.86 | 105.01 |
| b07e8e7, tag pairs in block RAM, word address counted | 3,890 | 520 | 4,930 | 2,641 | 60 | 6 | 5,620 | 107.93 | 101.87 |
| final: region decode, append entry, load check a cycle ahead | 3,923 | 457 | 4,837 | 2,638 | 59 | 6 | 5,465 | 118.26 | 111.53 |

## Probe and clears

The first probe read one unit at a time and took 128 reads of about 20 µs each at the testbench's die timings, so `encrypted_reset` timed out waiting for the load (`tb_top: FAIL timeout waiting for load index done (0014 reads 00000300)`). The probe now keeps one read in flight on each die. A first version kept the run end as a 24-bit unit with a compare per completion, and counting the run since the last programmed unit in eight bits saved about 100 cells. The fix still costs 312 TRELLIS_COMB, and seed 2 fell to 105.01 MHz on the load check's 32-bit sequence compare feeding the load's decisions.

## Area changes

The operation loop kept the block pair of each busy tag in 24 DPR16X4. The recording table's two EBR hold 1,024 words, of which it used 512, so the pairs now sit at words 512 to 639 and a completion reads its pair in three more cycles. The journal word queue no longer carries the 13-bit page address, which is counted at the queue output. Together these saved 216 TRELLIS_COMB and 28 DPR16X4. Seed 2 then reached only 101.87 MHz on the same load-check path, below the value before the change, and this step was committed before its out-of-context run.

The page regions of the journal build and the load were decoded with 13-bit compares against 8, 520, 776, 1,032 and 2,056, each a carry chain. They are now bit tests on the address less 8, which the build and the load already formed, and the load's region flag is a small function of codeword and word. The append queue no longer stores the die, which is the low four bits of the unit. The load check now takes a flag registered a cycle ahead, as the scan's own flags are. This step saved 155 TRELLIS_COMB and 63 CCU2C, and lifted both seeds above the values before the fix.

```
464adfa  ERROR: Max frequency for clock 'clk_core': 108.40 MHz (FAIL at 120.00 MHz)
         Info: 2.02 ns logic, 7.21 ns routing
final    ERROR: Max frequency for clock 'clk_core': 118.26 MHz (FAIL at 120.00 MHz)
         Info: 2.12 ns logic, 6.33 ns routing
```

The worst path of the final RTL on seed 2 runs from the main state through the open decode into `current_check`, the decode that DR-53 names.

## Verification

`tests/unit/index/run.sh` passed 262 checks with no listed miss on each of the three steps. The cases "units past the journal after a core reset" and "failed load after a load" were built against the index of 464adfa and failed there with 4 and 2 failed checks, and "close journal without a generation" with its listed failure. The top-level scenarios `record_playback`, `second_recording`, `reset_core`, `power_fail`, `held_open_stop`, `held_open_power_fail`, `encrypted`, `encrypted_reset`, `erase_fail` and `bulk_erase_playing`, and the format scenario of the full set, were run on b07e8e7 (`TOP_JOBS=2`, 1,750 s): 10 passed, and `encrypted_reset` passed its own checks and failed the checker with `check_run: ERROR recording 1: stream breaks at byte 1000 (frame 0), skips 124 words`, the stream break of DR-59 after its three refused opens, which is now its listed miss. The final RTL passed `tests/unit/index` with 262 checks, and `record_playback`, `reset_core`, `power_fail`, `erase_fail`, `encrypted_reset` and the format scenario of the full set gave 5 passed and `encrypted_reset` the same listed miss (803 s). `flow/lint.sh` and `flow/unit_paths.py` (93 chains, 0 unknown) passed on it.

## Not checked

The index still misses the script's 120 MHz on both seeds, and the area is still far above the 1,800 LUT of the estimate. Only seeds 1 and 2 were run. The whole design was not synthesized or placed with these changes. The probe's bound of 128 rests on the count of units in flight derived in Recording index, section Load after a cut recording, which no test reaches. A grown defect of the cut recording is not known to the load.
