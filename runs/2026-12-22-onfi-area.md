# ONFI channel area

The eight ONFI channels were the largest row of the second release's resource table, 18,232 LUT4, 2,040 CCU2C and 112 TRELLIS_DPR16X4 for eight copies, so every cell saved in one channel is saved eight times. This run found where the cells of one channel sit, made five changes that keep the channel's behaviour at its ports, and measured each one. No function was removed, and the pads, the I/O registers and the bus timing are as they were.

## Where the cells were

One `onfi_channel` of 464adfa was synthesized alone with `synth_ecp5 -nowidelut` (yosys 0.69, the channel's files read first), and then again with one piece of logic cut away at a time, so the figures below overlap and only show the order of size. Cells are LUT4 + 2 × CCU2C + 6 × TRELLIS_DPR16X4, the last because a `nextpnr-ecp5 --pack-only` log of the channel gives 4 RAM LUTs and 2 RAMW LUTs for each DPR16X4 (56 and 28 for 14).

| Piece cut away | Cells saved (of 2,928) |
|---|---|
| training window search (choice of phase and tap after the sweep) | 502 |
| BCH encoder | 345 |
| register reads (the four 32-bit counters go with them) | 317 |
| slot fill select and compare of both dies | 216 |
| event word (after the first change) | 149 |
| program word prefetch (8 DPR16X4) | 102 |
| capture multiplexer in `onfi_bus` | 81 |
| signature compare of the eight phases | 78 |
| `cw_info` storage in the read buffer (6 DPR16X4) | 49 |
| tap mover | 28 |

The encoder was left alone. Its 312-bit remainder takes 331 LUT4. Working the four-bit step through the generator shows that 15 remainder bits need no LUT, 297 need one, and 13 of those have five inputs, so ABC is within about 20 LUT4 of the floor of this structure. Synthesis without `-nowidelut` was tried on the channel as well and gave 2,687 LUT4, 479 PFUMX and 177 L6MUX21 against 2,233 LUT4, so the flow's option stays.

## Changes

The training sweep kept the first and last passing tap of all eight phases (112 flip-flops) and searched the phases one by one for the point nearest the window's centre, with 11- to 13-bit subtracts, compares and an absolute value in each step. The reachable times of the phases do not overlap (phase p at tap t samples at 1 + 250 p + 127 − t taps), so the earliest pass is always the lowest passing phase at its last tap and the latest pass the highest phase at its first. The sweep now keeps only those two phases and taps. A free-running pipeline of three register stages splits the centre into a phase and a remainder and takes the nearer band edge when the centre falls in a gap. It settles in the first cycles of the 20-cycle pick, and the pick still takes 20 cycles and publishes `passed_mask` one bit a cycle as before. A new testbench (`tests/unit/onfi/tb_training_pick.sv`) forces the four sweep registers through all 524,800 legal values and compares window, phase and tap with a search over all eight phases. It passes, and it reported 4,080 failing cases when the gap bound 188 was planted as 187.

The other changes are smaller. The event word was built twice, once for DATA_DONE and once for the final event, and is now built once from the chosen die and kind. The read buffer kept all 24 bits of `cw_info` in LUT RAM, 10 of them constant, and now keeps the 14 that vary. The channel counted issued and received reads in two 11-bit counters and compared them at the end of a segment, and now counts the reads in flight in four bits (at most five are in flight). Each die's slot fill is selected with a one-hot copy of its slot in an AND-OR instead of a 16:1 multiplexer. Two-entry arrays that synthesis had turned into LUT RAM once they had a single read port (`epoch`, `slot`) are kept in flip-flops with `ram_style = "logic"`.

The figures are the ONFI row of `flow/unit_resources.py` (`synth_ecp5 -nowidelut -top onfi_channel` of the row's sources, sorted as the script reads them) on a clean export of each commit.

| Commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | LUT equivalents | Cells |
|---|---|---|---|---|---|---|---|
| 464adfa (before) | 2,279 | 255 | 1,470 | 14 | 1 | 2,789 | 2,873 |
| training window from two phases | 2,203 | 218 | 1,325 | 14 | 1 | 2,639 | 2,723 |
| one event word | 2,208 | 218 | 1,325 | 14 | 1 | 2,644 | 2,728 |
| 14 bits of `cw_info` | 2,189 | 218 | 1,325 | 12 | 1 | 2,625 | 2,697 |
| reads in flight | 2,178 | 212 | 1,318 | 12 | 1 | 2,602 | 2,674 |
| one-hot slot fill select | 2,157 | 212 | 1,350 | 12 | 1 | 2,581 | 2,653 |

For eight channels the row falls from 18,232 to 17,256 LUT4, from 2,040 to 1,696 CCU2C and from 112 to 96 DPR16X4, which is 22,312 to 20,648 LUT equivalents, and about 1,760 cells with the LUT RAM. The event word change alone shows 5 LUT4 more in this ordering of the sources, 34 fewer when the channel's files are read first, and 29 fewer packed cells out of context, which is the size of ABC's own variation between near-identical netlists.

## Timing out of context

`tests/unit/onfi/ooc/ooc.sh` left `ch_rd_turn` open and connected only 49 of the 112 bits of `slot_fill_flash` and 3 of the 4 bits of `ch_rd_slot`, so synthesis removed the pool request and with it most of the program path. The harness now connects every port, and the script fails when yosys reports a resized or undriven port of the channel. It was seen to fail on the old harness. The first row below is the old harness, and every other row uses the new one (`bash tests/unit/onfi/ooc/ooc.sh 1` and `2`, 107 MHz target, `--placer static`).

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | TRELLIS_COMB | TRELLIS_FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| 464adfa, old harness | 120.93 | 119.89 | 3,035 | 1,798 | 14 |
| 464adfa, full harness | 107.99 | 111.47 | 3,117 | 1,890 | 14 |
| training window from two phases | 126.31 | 123.66 | 2,938 | 1,745 | 14 |
| one event word | 117.81 | 116.08 | 2,909 | 1,745 | 14 |
| 14 bits of `cw_info` | 115.30 | 113.40 | 2,908 | 1,735 | 12 |
| reads in flight | 107.26 | 110.67 | 2,839 | 1,728 | 12 |
| one-hot slot fill select | 123.09 | 124.69 | 2,837 | 1,760 | 12 |

The packed counts include the harness's shift chain and output XOR, the same in every row. The reads-in-flight row came closest to the target, so seeds 3 and 4 were run on it and on the row before (108.24 and 111.58 MHz against 111.17 and 109.16 MHz). Its worst path on seed 1 ran from a die's slot through the 16:1 fill multiplexer, the fill compare and the FLUSH stop test into the step enables (9.39 ns), which the one-hot select then shortened.

```
Info: Max frequency for clock 'clk_flash': 123.09 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk_flash': 124.69 MHz (PASS at 107.00 MHz)
Info:           DP16KD:       1/    208     0%
Info:       TRELLIS_FF:    1760/  83640     2%
Info:     TRELLIS_COMB:    2837/  83640     3%
Info:     TRELLIS_RAMW:      12/  10455     0%
```

## Tried and not kept

A running write address in the read buffer, in place of the slot base plus index, saved 5 CCU2C and 10 cells in the unit synthesis, but out of context it gave 36 more packed cells, and on top of the reads-in-flight commit seed 1 fell to 106.50 MHz, below the target. Replacing the 64-bit `capture_phases` register of `onfi_bus` with a fifth history stage saved nothing, because synthesis already merges those flip-flops with the history.

## Tests

`tests/unit/onfi/run.sh` passes after every change, 184 passed, 0 failed and the two listed misses of "reset per die" (183 before the pick check was added). Each change was also run in lock step with the channel of 464adfa under random descriptors, preempts, resets, register accesses and bus data, ten seeds of 1.5 million flash cycles, comparing every output port and every pad-side signal in every cycle. That testbench is not part of the repository. It found no difference except `cw_info` while `cw_valid` is low, where the channel bits now show before a codeword has been written to a buffer slot. `cw_info` is defined only with `cw_valid`, and the decoders take it only with the first byte of a codeword. The lock step was seen to fail when the pick's tap was planted as `centre_rest` instead of its complement.

The top-level scenarios that use the channels ran on b5e13e9 with `TOP_JOBS=2 tests/top/run.sh record_playback program_fail erase_fail read_late reset_flash flash_timing_reset bit_errors power_fail rate_short`. Eight passed, and `reset_flash` failed only with its listed line (DR-40).

```
top: rate_short pass after 600 s
top: reset_flash listed miss (DR-40): check_run: ERROR final playback of recording 0 is not complete, 16 of 32 frames absent (first [0])
top: 996 s for the scenarios, 1 known misses
8 passed, 0 failed
```

`flow/lint.sh`, `python3 flow/unit_paths.py` (93 chains, 0 unknown) and `python3 flow/check_xref.py` pass.

The whole top-level CI set then ran on the same build with `TOP_JOBS=3 TOP_REUSE_BUILD=1 tests/top/run.sh` beside other runs. 29 passed, and `reset_flash`, `encrypted_reset` and `encrypted_refused` failed only with their listed lines (DR-40, DR-58, DR-59).

```
top: 2120 s for the scenarios, 3 known misses
29 passed, 0 failed
```

## Not checked

The whole design was neither synthesized nor placed with these changes, so the saving in packed cells of the whole design is inferred from the unit figures above. Hold was not reported separately. Seeds 3 and 4 were run only where stated.
