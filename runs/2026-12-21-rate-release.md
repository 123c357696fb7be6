# Full-rate runs of the release candidate

The runs were made on two candidates: 8d1dcea, and cf2785a, which gives the playback rate limiter sixteen frames of credit instead of two (Design review, DR-51). The sections up to The rate limiter's credit are those of 8d1dcea, and the section With sixteen frames of credit is that of cf2785a.

`make rate` (the seven full-rate scenarios side by side: 2,048 frames at 150 MB/s with 40 MB/s of playback requested at typical, maximum and random tPROG, with a PAUSE of 65,535 quanta and with a journal page at maximum tPROG, a power fail and a flash-only reset at maximum die timings) was run as `TOP_SET=rate TOP_JOBS=7 tests/top/run.sh` in a clean `git clone` of 15ccc90, whose RTL is that of the candidate 8d1dcea. The scenarios took 2,245 s, the longest being `rate_pause`. The same runs on 82fd516 are in the run record Full-rate runs of the merged design.

## Results

| Scenario | 82fd516 | 8d1dcea | Bar |
|---|---|---|---|
| `rate_typical` | no loss, 39.69 MB/s, 166 buffers free at the lowest, passes | no loss, 39.43 MB/s, 165 free | 40 MB/s within 1 %: missed |
| `rate_maximum` | no loss, 22.27 MB/s, 171 free | no loss, 22.27 MB/s, 171 free | 38 MB/s within 1 %: missed |
| `rate_random` | no loss, 35.27 MB/s, 138 free | no loss, 31.19 MB/s, 138 free | 38 MB/s within 1 %: missed |
| `rate_pause` | no loss, 179 free, passes | no loss, 178 free, passes | loss and margin only |
| `rate_journal` | no loss, 150 free, passes | no loss, 149 free, passes | loss and margin only |
| `rate_power_fail` | done after 6.14 ms, passes | done after 6.14 ms (`power_fail_driver: done 1 after 6142.5 us`), journal closing the recording at unit 51, passes | 10 ms |
| `rate_reset_flash` | not in the set | units 28 to 31 lost to the flash reset, 16 allowed, 0 frames dropped, 0 framer gaps, 16 buffers free at the lowest after the reset, passes | the units the reset may lose |

Every scenario but `rate_reset_flash`, whose flash reset is a fault case, lost no stream word: 0 frames with the gap flag, 0 frames dropped and 0 framer gaps, every frame on flash equal to the model, every played frame equal to its flash frame, and at least 138 codeword buffers free against the margin of 78. The largest playback lead was 251, 255 and 254 frames at typical, maximum and random tPROG against the bound of 255. The runner ended with `4 passed, 3 failed`, the three being the playback rate of `rate_typical`, `rate_maximum` and `rate_random`.

```
8d1dcea, rate_typical
check_run: rate: corner 0, window 27.553 ms, 528 frames played, 39.25 MB/s of frames
check_run: rate: after the first stripe round 24.098 ms, 464 frames played, 39.43 MB/s of frames against 40.0
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: ERROR rate: playback reached 39.43 MB/s, below 40.0 MB/s
check_run: rate: lowest free buffers 165 with playback, 0 buffer waits, 0 stale returns
8d1dcea, rate_random
check_run: rate: after the first stripe round 24.098 ms, 367 frames played, 31.19 MB/s of frames against 38.0
check_run: ERROR rate: playback reached 31.19 MB/s, below 38.0 MB/s
```

## Which change moved the playback rate

`rate_typical` was run alone (`tests/top/run.sh rate_typical`) on a clean clone of each commit that changed the RTL after 82fd516. Then `rate_typical` and `rate_random` were run on 19a7be5 with the ingest's files (`rtl/ingest/`) taken back to those of f02d5bb, which removes the block hold of Design review, DR-20, and keeps the pool's port for lent slots (DR-18), the other RTL change of that merge.

| Commit | RTL change | `rate_typical` | `rate_random` | Stream start of recording 1 |
|---|---|---|---|---|
| 82fd516 | | 39.69 MB/s (earlier record) | 35.27 MB/s (earlier record) | word 335827 |
| 7d2c552 | register slices of the sixth run | 39.69 MB/s | | word 335827 |
| 5e13237 | fixes of the seventh run | 39.69 MB/s | | word 335827 |
| f02d5bb | chain abort at a flash reset (DR-40) | 39.69 MB/s | | word 335827 |
| 19a7be5 | block hold (DR-20), lent-slot fill port (DR-18) | 39.43 MB/s | 31.19 MB/s | word 334810 |
| 19a7be5 without the block hold | lent-slot fill port only | 39.69 MB/s | 35.27 MB/s | word 335827 |
| de7639f | fixes of the eighth run | 39.43 MB/s | | |
| 8d1dcea | review rows DR-23 to DR-25, DR-30, DR-43 | 39.43 MB/s | 31.19 MB/s | word 334810 |

The block hold alone moved both rates. It delays every link block by a block time, so each recording starts 1,017 link words (about 27 µs) earlier in the source's stream than before, and the stripe rounds fall at a different phase of the test stream. At typical tPROG the first seven rounds played the same frames in both runs (268 after round 4, 468 and 469 after round 7), and the loss of three frames is in the last round before the recording ends (60 frames against 62). The rounds after the first carry 66 to 69 frames against the 68.2 that 40 MB/s gives, so the run has no margin, and a shift of the phase alone decides whether the run passes within the checker's 1 %. At random tPROG the same shift cost 48 frames (415 to 367), which shows how strongly the rate there depends on which dies are behind when playback takes its slots in turn (DR-46).

## The rate limiter's credit

The frame start times of the played frames (`datagrams.txt` of each run) show where the typical run lost its frames. Between the end of the first stripe round and the end of the window, 8d1dcea's `rate_typical` has two waits longer than 80 µs between frames, of 190 µs at 23.6 ms and 487 µs at 34.2 ms; every other frame left at the limiter's pace of 51.2 µs. A token bucket fed from those start times loses 6.2 frames of credit at the limiter's cap of two frames (4,408 bytes) and none at a cap of eight. At f02d5bb the waits were 117 and 440 µs and cost 4.0 frames. The time that a late unit read leaves the link idle was therefore never made up, because the credit stopped growing after two frames, and the run's pass or miss turned on how long its two waits were. At random and maximum tPROG the same count gives 105 and 208 frames of credit lost at two frames and still 91 and 194 at sixteen, so there the reads themselves set the rate.

The limiter now holds sixteen frames of credit, one unit's frames (Design review, DR-51), commit cf2785a. Its runs are in the section below. Moving the stream's phase back, or changing the window the checker measures, was not done, because it would tune the design to one test stream. The remedy that DR-46 names for maximum and random tPROG, taking any free playback slot instead of the next in turn, needs a larger reorder window at the ground station and was not built.

## With sixteen frames of credit

`make rate` was run the same way on a clean clone of cf2785a (`TOP_SET=rate TOP_JOBS=7 tests/top/run.sh`), in 1,863 s for the seven scenarios. Before it, `rate_typical`, `rate_random` and `rate_short` were run on the same change in a working copy and gave the same figures.

| Scenario | 8d1dcea | cf2785a | Bar |
|---|---|---|---|
| `rate_typical` | 39.43 MB/s, 165 free | no loss, 39.60 MB/s, 165 free, passes | 40 MB/s within 1 %: met at its edge |
| `rate_maximum` | 22.27 MB/s, 171 free | no loss, 27.11 MB/s, 178 free | 38 MB/s within 1 %: missed |
| `rate_random` | 31.19 MB/s, 138 free | no loss, 35.44 MB/s, 152 free | 38 MB/s within 1 %: missed |
| `rate_pause` | 178 free, passes | no loss, 178 free, passes | loss and margin only |
| `rate_journal` | 149 free, passes | no loss, 154 free, passes | loss and margin only |
| `rate_power_fail` | done after 6.14 ms, passes | done after 6.14 ms, passes | 10 ms |
| `rate_reset_flash` | units 28 to 31 lost, 16 free after the reset, passes | the same, passes | the units the reset may lose |
| `rate_short` (CI set, 768 frames) | 39.63 MB/s on 82fd516 | 39.89 MB/s | 40 MB/s within 1 % |

The largest lead was 251, 255 and 250 frames at typical, maximum and random tPROG against the bound of 255. The runner ended with `5 passed, 2 failed`, the two being the playback rate of `rate_maximum` and `rate_random`.

```
cf2785a, rate_typical
check_run: rate: corner 0, window 27.553 ms, 544 frames played, 40.44 MB/s of frames
check_run: rate: after the first stripe round 24.098 ms, 466 frames played, 39.60 MB/s of frames against 40.0
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: PASS
cf2785a, rate_maximum
check_run: rate: after the first stripe round 24.098 ms, 319 frames played, 27.11 MB/s of frames against 38.0
check_run: ERROR rate: playback reached 27.11 MB/s, below 38.0 MB/s
```

Over the whole window `rate_typical` plays 40.44 MB/s, above the request, because the credit gathered while the first unit reads come in lets sixteen frames go out back to back at the start. From the end of the first stripe round it plays 466 frames, the least that the checker's 1 % allows, so the typical rate is met without any margin. Its frame start times show six waits longer than 80 µs, the longest 1,209 µs at 23.7 ms, more than the 819 µs of frames that sixteen frames of credit cover; the rounds after the first carry 61 to 69 frames.

## Not run or not checked

- Each scenario was run once per commit, with one source offset and one playback start. The sensitivity to the phase was seen on this one shift; other offsets were not tried.
- `rate_maximum` was not run on the bisection commits; it gave 22.27 MB/s on both 82fd516 and 8d1dcea.
- A credit deeper than one unit, which would cover the 1.2 ms wait, was not tried: the credit is sized by the unit read that a late die holds back, and sizing it by the waits of this one test stream would tune it to the test.
- `rate_reset_flash` loses units by the rule of DR-40 and passes on the number it may lose; the top-level `reset_flash` is an expected miss for the same reason. Its lowest free buffer count after the reset, 16 of 448, was not compared with an earlier run of the same commit; the checker does not judge it against a bound.
