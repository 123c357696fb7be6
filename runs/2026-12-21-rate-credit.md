# Rate limiter credit of two units

On the release candidate cf2785a the rate limiter held sixteen frames of credit, one unit (Design review, DR-51). `rate_typical` played 39.60 MB/s from the end of the first stripe round, exactly the 1 % under the 40 MB/s request that the checker allows, and `rate_random` played 35.44 MB/s against 38 MB/s. Its frame start times showed waits of up to 1,209 µs behind a die's program, more than the 819 µs that sixteen frames cover at 40 MB/s, and the time lost in such a wait was never made up.

A read that waits behind its die's program at typical tPROG can wait for a whole tPROG of 1.3 ms plus tR (75 µs), 1.375 ms, or 27 frames at 40 MB/s. The credit now holds two units, 32 frames, which cover 1.64 ms. Two other sizes were built in clean copies beside it: 64 frames, to see whether more credit raised the rate at maximum tPROG, and two frames, to see the unit check fail.

## Command

Each copy was a `git clone` of e462193 (the RTL of cf2785a) with `CREDIT_CAP` set in `rtl/eth/playback.v`, run with

```
TOP_JOBS=3 TOP_BUILD=<copy>-build tests/top/run.sh rate_typical rate_maximum rate_random
tests/unit/eth/run.sh
```

The committed change differs from the 32-frame copy only in two comments.

## Results

| Credit | `rate_typical` | `rate_maximum` | `rate_random` | Lowest free buffers (typical, maximum, random) | `tests/unit/eth` |
|---|---|---|---|---|---|
| 16 frames, cf2785a (run record Full-rate runs of the release candidate) | 39.60 | 27.11 | 35.44 | | not run here |
| 32 frames, committed | 39.69 | 27.11 | 40.20 | 171, 178, 150 | 82 passed, 0 failed |
| 64 frames, not committed | 42.15 | 27.11 | 41.98 | 171, 178, 150 | 80 passed, 2 failed |
| 2 frames, not committed | | | | | 81 passed, 1 failed |

Rates are MB/s of frames from the end of the first stripe round over 24.098 ms. Every run lost no stream word (0 gap flags, 0 dropped frames, 0 framer gaps), kept at least 7 free unit slots and a lead of at most 255 frames.

```
rate: after the first stripe round 24.098 ms, 467 frames played, 39.69 MB/s of frames against 40.0
rate: after the first stripe round 24.098 ms, 319 frames played, 27.11 MB/s of frames against 38.0
rate: after the first stripe round 24.098 ms, 473 frames played, 40.20 MB/s of frames against 38.0
```

At maximum tPROG the rate did not move with either credit, so the reads set it there and not the limiter (DR-46). With 64 frames the typical run played 42.15 MB/s over the window, 5 % above the rate asked for, and the unit suite failed "no run of frames beyond thirty-two frames of credit (40 over the pace)" and "monitor takes its turn among the slots (2 frames)". With two frames it failed "the frames after the gap go out faster than the pace to make it up (3)". With 32 frames the worst run was 33 frames over the pace, the bound that the check now holds.

## Not run or not checked

- `rate_typical` keeps only 1 frame of margin above the 466 frames that the checker's 1 % allows. The waits behind programs set it, and the stream's phase against the stripe rounds moves it (DR-51).
- `rate_short`, `rate_pause`, `rate_journal`, `rate_power_fail`, `rate_reset_flash` and the CI set were not run in these copies. The full set is run on the commit that the README names.
