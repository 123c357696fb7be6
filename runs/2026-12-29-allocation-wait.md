# Allocation wait with the striper taking the stream

## Cause

On ee619d8 the striper claimed a slot and raised `alloc_valid` when the first word of a unit's first frame reached it, but wrote words only after the grant. During the wait the engine stood in mid-frame with the framer's emitting half full, and after the grant it still needed up to about 800 cycles to finish that frame before the framer could swap halves. The stream therefore tolerated about 3,125 cycles from the last word of the unit before, and `rate_hold_3600` and `rate_hold_3950` lost 197 to 202 and 343 to 350 words at each of their 27 holds (run record Full-rate runs with encryption).

## Fix

The striper now writes a unit's words into its claimed slot from the request on and holds back only the unit's last word until the grant. The PROGRAM goes at the grant when the first codeword is already in, once the tag lookup has seen the granted die. A media-full grant drops the words already written with the rest of the unit, and a grant after a stop cuts the unit as before. In both cases the held frames are counted in FRAMES_DROPPED and the slot returns every buffer. Because the slot can now hold a recording's last frames before its unit is granted, the index answers a close only once no allocation is waiting, so the last unit of the entry and a cut after a power fail stay as they were. AES-256-XTS engine, section Rate and buffering, derives the new margin of 232 µs from the first word of a unit.

## Runs

The RTL and testbench are those of c934b9b, built once with 6 Verilator jobs in 1,954 s:

```
TOP_SET=rate TOP_BUILD=build/top-rate TOP_JOBS=6 tests/top/run.sh rate_hold_3600 rate_hold_3950
```

| Run | Hold, core cycles | Holds | Words lost at each hold, ee619d8 | Words lost now | Lowest free buffers, ee619d8 (run record Full-rate runs with encryption) | Lowest free buffers now |
|---|---|---|---|---|---|---|
| `rate_hold_3600` | 3,601 | 27 | 197 to 202 | none | 173 | 170 |
| `rate_hold_3950` | 3,951 | 27 | 343 to 350 | none | 182 | 165 |

Each run took about 1,760 s. Both ended with `tb_top: PASS` and `check_run: PASS`:

```
rate_hold_3600
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 334808
check_run: allocation hold: 27 units granted 3601 to 3601 core cycles after the last word of the unit before them
check_run: rate: lowest free buffers 170 with playback, 0 buffer waits, 0 stale returns
rate_hold_3950
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 334808
check_run: allocation hold: 27 units granted 3951 to 3951 core cycles after the last word of the unit before them
check_run: rate: lowest free buffers 165 with playback, 0 buffer waits, 0 stale returns
```

`rate_typical` ran on the same build in 1,422 s and passes with 40.45 MB/s of playback (40.37 MB/s on the RTL of the run record Full-rate runs with encryption) and 175 buffers free at the lowest with playback.

The runner printed `passed but is listed as a miss` for both, because their rows were still in `tests/known_misses.tsv`.

In the unit suites, the `tb_stripe` case `held_allocation` failed on the striper of ee619d8 (0 words taken in a wait of 3,600 cycles, the stream refused in 3,604 cycles, no PROGRAM within 12 cycles of the grant) and passes now (29 passed, 0 failed). The planted faults give 19 caught, 0 missed. The `tb_index_stop` case for a close that meets an allocation failed on the index of ee619d8 (close answered before the grant, lookup ending at unit 5 instead of 6) and passes now. The index suite gives 274 passed, 0 failed. Lint and the cross-reference check pass.

## Not checked

- No hold above 3,950 cycles was run, so the 232 µs margin comes from the arithmetic only. No run held an allocation past the unit's last word.
- The holds were not run in clear.
- Of the CI set of the top-level testbench only `power_fail` (183 s) and `held_open_power_fail` (340 s) were run on the same build, and both pass. The other CI scenarios, among them `rate_short`, and `rate_power_fail` of the rate set were not run.
- The lowest free-buffer counts with playback are 3 and 17 buffers below those of ee619d8. The runs differ in more than the fix, so how much of that the words held in the pool cost was not measured.
