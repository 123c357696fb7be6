# Full-rate runs on the codeword buffer pool and the read windows

The full-rate scenarios (`make rate`, which is `TOP_SET=rate tests/top/run.sh`) record 2,048 frames at the full link rate of 150 MB/s while an earlier recording plays back with `LINK_RATE` at 40 MB/s of frames, at typical tPROG (`rate_typical`), maximum tPROG (`rate_maximum`), random tPROG per operation (`rate_random`), at maximum tPROG with a PAUSE of 65,535 quanta in round 2 (`rate_pause`) and at maximum tPROG with a journal page written by COMMAND 4 in round 2 (`rate_journal`). Each run took a clean export of the commit named and ran the five scenarios side by side. The checker now reads LOWEST_FREE_BUFFERS, which the pool compares in every cycle, against the margin of Throughput and buffering, section Buffer pool.

## Runs in order

| Commit | Change under test | Typical | Maximum | Random | PAUSE | Journal |
|---|---|---|---|---|---|---|
| 957800f (seven slots, the record before this one) | none | 4,209 words lost, 25.2 MB/s | 9,156 words lost, 0 MB/s | not run | not run | not run |
| 251e037 | buffer pool, windows with an early FLUSH that may run past the due time | no loss, 28.1 MB/s, 209 buffers free at the lowest | 5 breaks, 4.7 MB/s, pool empty (19 waits) | no loss, 23.4 MB/s, 167 free | did not finish its playback | 5 breaks, 4.4 MB/s, pool empty |
| b205c97 | a read's FLUSH at the due time, late units counted to DATA_DONE, LATE_LIMIT 4 | no loss, 22.5 MB/s, 216 free | framer gaps from round 6, stopped for the trace | no loss | 99 framer gaps by round 8 | 40 breaks, 4.1 MB/s, pool empty (356 waits) |
| 7615a39 | window flags held after a program's times change, issue choice latched | no loss, 22.1 MB/s, 182 free | no loss, 14.3 MB/s, 182 free | no loss, 18.4 MB/s, 182 free | 81 framer gaps by round 8 | no loss, 8.0 MB/s, 131 free |

## What the trace showed

The trace tool was brought up to the new pool (`tests/top/trace_monitor.sv`, `tests/top/trace_units.py`) and run on `rate_maximum` with 1,024 frames at 7a00031 and 08e1140. The dies with playback reads fell behind round by round, by 100 to 240 µs a round, and the free buffer count fell from 305 to 0 over four rounds. About 15 core cycles after each program's OP_DONE the engine issued a FLUSH for the waiting read on a window flag that the one-die-a-cycle scan had not yet recomputed from the new done time. The FLUSH then held the die for a whole tPROG, the due unit went ahead of the read when it ended, and the cycle repeated, so no read resumed and the cache overlap was lost every round. 22 of 31 such FLUSHes were issued on a flag that fell 0.01 to 0.12 µs later.

The same trace showed a second fault: one PROGRAM descriptor went out with another unit's slot, because an issue job read the context of the tag chosen at its start stage and issued the op chosen at its lookup stage, and the moving window flags had changed in between. The die model stopped the run at 19.99 ms on a program to a page that was not erased.

Commit 5984ebe holds a die's window flags low from its program's OP_DONE or acceptance until a scan that began after it, and latches the issue job's choice in the cycle its context address is chosen. The tag_windows cases then showed that a due PROGRAM issued before its FLUSH could be decided, and 7615a39 holds an idle die's due PROGRAM for those at most 32 cycles when a READ waits behind it.

## The runs at 7615a39

At 7615a39 the recording lost no stream word at typical, maximum and random tPROG: every one of the 2,064 frames of the second recording was on flash in order and equal to the model frame, no frame carried the gap flag, and no framer gap was counted. The lowest free buffer count, taken at its exact moment by the pool, was 182 at each of the three corners against the margin of 78, and 322 recording alone. Every played frame matched its flash frame, and the largest lead was 127 frames, the bound for eight reads.

Playback missed its rates at all three corners: 22.1 MB/s at typical tPROG against 40 MB/s, and 14.3 and 18.4 MB/s at maximum and random tPROG against the 38 MB/s this design derived before the windows were built as they are. The reads run only in the window that opens when a die's unit is due (Design review, DR-46).

From `check.txt` of `rate_maximum`:

```
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 334710
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: ERROR rate: playback reached 14.28 MB/s, below 38.0 MB/s
```

With a journal page written by COMMAND 4 in round 2 at maximum tPROG the recording lost nothing either, and the lowest free buffer count was 131.

With a PAUSE of 65,535 quanta in round 2 at maximum tPROG the recording lost stream words: the framer counted 81 gaps by the end of round 8, while no playback frame left after the PAUSE. The pool's lowest free slot count was 6. During the PAUSE the reads cannot drain, so each read that goes ahead of a due unit waits for read buffer space until its deadline and makes the unit late for nothing (Design review, DR-45). Why the late budget did not then bound the pool was not traced. The scenario's checker had not finished its playback tail when this record was written, so its own figures are not in it.

The CI set's `rate_short` (768 frames at typical tPROG) fails on the same playback rate and is a listed miss. On the design before this work (29e0ae5, the last commit with the seven-slot pool) it failed with 18.2 MB/s of playback and the pool's buffer registers absent.

## Not run or not checked

- Each scenario was run once, with one source offset and one playback start.
- The traced run covered 1,024 frames of `rate_maximum` only.
