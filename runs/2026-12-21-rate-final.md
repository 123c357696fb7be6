# Full-rate runs of the merged design

The full-rate scenarios (`make rate`: 2,048 frames at 150 MB/s with 40 MB/s of playback requested, at typical, maximum and random tPROG, with a PAUSE of 65,535 quanta and with a journal page at maximum tPROG, and the power fail at maximum die timings) were run on two commits of the merged design: dd5ddf3, which carries the FLUSH at the typical program time, sixteen playback reads with `read_room`, the register slices and the DR-48 fix, and 82fd516, which adds the fixes of DR-50 and the pool counter. Each run took a clean export of its commit and ran the six scenarios side by side. The rate bar of `rate_pause` and `rate_journal` is loss only, and commit 1fb1fbe made the checker judge them so; their `check.txt` files were judged again with that checker.

## Results

| Scenario | 7615a39 (record of the buffer-pool runs) | dd5ddf3 | 82fd516 |
|---|---|---|---|
| `rate_typical` | no loss, 22.1 MB/s | no loss, 39.69 MB/s, 166 buffers free at the lowest | no loss, 39.69 MB/s, 166 free |
| `rate_maximum` | no loss, 14.3 MB/s | two units lost (DR-50), 22.27 MB/s | no loss, 22.27 MB/s, 171 free |
| `rate_random` | no loss, 18.4 MB/s | no loss, 35.27 MB/s, 138 free | no loss, 35.27 MB/s, 138 free |
| `rate_pause` | 81 framer gaps | no loss, 180 free | no loss, 179 free |
| `rate_journal` | no loss, 131 free | no loss, 150 free | no loss, 150 free |
| `rate_power_fail` | not run | done after 6.14 ms on 792df3a (its own record), passes | done after 6.14 ms, passes |

The playback figures are MB/s of frames from the end of the first stripe round to the end of the recording. The link's request is 40 MB/s, and the checker passes a rate within 1 % of the figure it checks against, which is 40 MB/s at typical tPROG and 38 MB/s at maximum and random tPROG. At 39.69 MB/s the typical run is at the request itself: the rounds carried 64 to 69 frames of the 68.2 that 40 MB/s gives. At 82fd516 every run lost no stream word, every frame of both recordings was on flash and equal to the model, every played frame matched its flash frame, and the lowest free buffer count stayed at 138 or more against the margin of 78. `rate_typical`, `rate_pause`, `rate_journal` and `rate_power_fail` pass. `rate_maximum` and `rate_random` fail on their playback rate only, 22.27 and 35.27 MB/s against 38 MB/s. The runner itself reported four failures, because its copy of the checker still judged the PAUSE and journal runs on their rate.

```
82fd516, rate_maximum
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 335827
check_run: rate: after the first stripe round 24.098 ms, 262 frames played, 22.27 MB/s of frames against 38.0
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: ERROR rate: playback reached 22.27 MB/s, below 38.0 MB/s
check_run: rate: lowest free buffers 171 with playback, 0 buffer waits, 0 stale returns
82fd516, rate_pause
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 335827
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: rate: rate_pause is judged on loss and margin only, its playback rate is not a bar
check_run: rate: lowest free buffers 179 with playback, 0 buffer waits, 0 stale returns
check_run: PASS
```

## What changed between the runs

At dd5ddf3 `rate_maximum` lost 32 frames of the second recording. Units 66 and 145 were never on flash, and dies 1 and 2 had taken one FFh more than the other dies. A FLUSH stopped by `preempt` in the cycle in which its die's poll request rose was granted its poll a cycle later from its final step, whose script is the reset, and the FFh aborted the die's array program (Design review, DR-50). The ONFI testbench's new sweep stops 80 FLUSHes at successive cycles of a full-length program. On the channel of dd5ddf3 it stopped 72 and sent one FFh. On 82fd516 it stops all 80 and sends none.

At dd5ddf3 the pool counted a buffer wait in every refill cycle (10,752 with playback while buffers were free). From 82fd516 it counts only a write that finds no buffer, and every run shows 0.

## Not run or not checked

- Each scenario was run once per commit, with one source offset and one playback start.
- A playback slot with room for two frames was tried on a branch of c5bc0a0 (`rate_short` 39.89 MB/s before and after, `rate_typical` with 1,024 frames 39.68 and 39.09 MB/s) and was not merged, because the link's request already set the rate and it cost 16 EBR.
- The rate at maximum tPROG was not traced on the merged design. The trace of the sixteen-slot playback on e9ab818 (run record Playback at maximum tPROG and the loss under a PAUSE) found the in-turn slots to be its limit.
