# Playback rate during recording at typical tPROG

Recording at 150 MB/s lost nothing at every die timing at e9ab818, but playback reached only 20.2 MB/s in `rate_short` and 22.1 MB/s in `rate_typical` against 40 MB/s. With ASSUMED_TPROG at 2.6 ms the engine never saw a typical die's array idle from A + 2.24 ms to the next due time, so each read waited for the 0.7 ms window after that due time. The derivation in Throughput and buffering gave about 45 MB/s for that design, so the trace was extended to find what else held the reads.

## Trace

The monitor (`tests/top/trace_monitor.sv`) now also writes, at every change, why the READ at the head of each die's other queue is not on the bus (the engine's own issue conditions in order: die busy, READ_LIMIT reached, cache chain kept with its FLUSH held by the window, the due PROGRAM first, window closed), how many playback slots are in flight, whether playback holds `rd_ready` low with a codeword waiting, and whether the link is sending, waiting for credit or has no frame ready (below or at its two-frame credit cap). `tests/top/trace_units.py` breaks each playback READ from its submission to its completion into those causes and the channel's classes (page reads, own bus time, waiting for the other die's segments, read buffer full split by the owner's `rd_ready`). Each run took a clean export of the tree named and `rate_short` (768 frames at typical tPROG, the CI case):

```
TOP_TRACE=1 TOP_JOBS=4 TOP_BUILD=build/trace-base2 TOP_PLUSARGS=+trace=build/trace-base2/trace.txt tests/top/run.sh rate_short
python3 tests/top/trace_units.py build/trace-base2/trace.txt
```

The second recording runs from 4.32 to 14.75 ms, and the reads submitted before it closed, eight to fifteen of them, are the ones below. Times are the mean per read in µs, with the share of the read's whole time.

| Cause | e9ab818 | 60349f3, FLUSH at the typical time | + READ_LIMIT 4 |
|---|---|---|---|
| die busy with its program (transfer to RDY) | 3,379 (25 %) | 1,667 (22 %) | 1,715 (24 %) |
| cache chain kept, FLUSH held by the window | 7,393 (56 %) | 1,043 (14 %) | 1,548 (22 %) |
| READ_LIMIT dies already reading | 1,189 (9 %) | 2,837 (38 %) | 1,061 (15 %) |
| page reads | 238 (2 %) | 193 (3 %) | 250 (3 %) |
| own commands and codewords on the bus | 911 (7 %) | 911 (12 %) | 911 (13 %) |
| waiting for the other die's program on the bus | 0 | 353 (5 %) | 398 (6 %) |
| read buffer full, owner holding `rd_ready` low | 58 | 176 (2 %) | 676 (9 %) |
| read buffer full, decoders busy | 43 | 118 (2 %) | 392 (5 %) |
| drain, events and completion | 84 | 113 | 194 |
| total from submission to completion | 13,298 | 7,413 | 7,146 |
| reads in the table | 8 | 13 | 15 |

| Second recording | e9ab818 | 60349f3 | + READ_LIMIT 4 |
|---|---|---|---|
| link sending or waiting for credit | 21 % | 50 % | 58 % |
| link with no frame ready, credit at its cap | 57 % | 28 % | 22 % |
| playback holds `rd_ready` low with a codeword waiting | 10 % | 36 % | 39 % |
| six of eight playback slots in flight | 27 % | 34 % | 25 % |
| `rate_short`, frames after the first round | 20.24 MB/s | 32.74 MB/s | 34.53 MB/s |
| lowest free buffers with playback | 163 | 186 | 173 |

The READ_LIMIT 4 column is 60349f3 with only the reset value of READ_LIMIT changed. Its read window is the one-stage version, not the pipelined one of 891158f.

## Causes and fixes

At e9ab818 a read spent 56 % of its 13.3 ms with the die's cache chain kept because the window held its FLUSH, and another quarter behind the die's own program transfer while it waited. Commit 60349f3 issues the FLUSH for a waiting READ once ASSUMED_TPROG_TYPICAL (1,300 µs) has passed since the die's program OP_DONE, if the read can still start before the die's next unit is due, and lets `preempt` end such a FLUSH with ABORTED and no result. The chain then stays as it was, and the due PROGRAM follows as the next cache program. In the READ_LIMIT 4 trace every one of the 33 FLUSHes for a read ended within 14 µs, and none was stopped. The other four, of about 1.29 ms, were the journal pages' FLUSHes on dies 0 and 13. A unit that becomes due while the FLUSH runs, at a longer tPROG, is made late within the budget or stops the FLUSH at once, as with a read, so a program still waits for a read no longer than READ_SLACK. The section on maximum tPROG below adds a condition to the late case.

With the windows open, READ_LIMIT became the largest cause, 38 % of a read's time. A read gives its channel's codeword slots to the other die's program transfer while that has data (5 % of the read's time), so two reads alone delivered less than the link needed. Commit 891158f makes READ_LIMIT 4 after reset. The owner then held `rd_ready` low 39 % of the time during the recording, reads waited 15 % of their time with the read buffer full, and the link still had no frame ready 42 % of the time.

What is left is on the owner's side and outside the engine. Playback keeps one frame per slot, so a codeword of a slot's next frame waits until the current frame has gone out, and the engine's router holds every codeword behind it, of every read. Playback also reuses its eight slots in turn, and for a quarter of the recording only six reads were in flight, two slots waiting for the oldest read although their own reads had completed. Design review, DR-49, records this with the proposed change.

## Maximum tPROG

The full-rate runs of 891158f (table below) kept every stream word at all three corners, but `rate_maximum` played 0.34 MB/s against 14.3 MB/s at 7615a39. A traced `rate_maximum` of 768 frames on 891158f, cut at 12.2 ms, showed the same pattern on dies 1 to 4 in every round. On die 2, the program's OP_DONE came at 6.245 ms, the FLUSH for the waiting READ went at 7.545 ms (the typical end), the unit became due at 7.995 ms and was made late, the FLUSH was still polling at the deadline, and `preempt` ended it at 8.695 ms, 700 µs later, before ARDY:

```
7545128.0 desc die=2 op=flush tag=1 epoch=7 slot=3 first=0 count=64 ahead=0
7995319.6 late die=2 level=1 left=700 count=2
8695248.8 evt die=2 kind=aborted tag=1 status=c0 next=0
8695420.0 desc die=2 op=program tag=0 epoch=8 slot=4 first=0 count=64 ahead=0
```

The READ never started, every such unit waited the whole READ_SLACK, and the late units took the budget that the reads of other dies needed. Commit ff8c349 makes a unit late for a running FLUSH only if the array program's predicted end at ASSUMED_TPROG, ASSUMED_TR and four codewords fit within READ_SLACK of its acceptance (the window unit's `hold_ok`), and otherwise `preempt` ends the FLUSH at once. At maximum tPROG a unit still waits for a FLUSH whose array program ends 0.10 ms after the due time, and the read then runs to the deadline as before. In the round after a late unit the array program ends about 0.85 ms after the due time, as on die 2 above, and the FLUSH is stopped at once, costing the unit only the `preempt` crossing and one event.

## Timing and size

The read window's first stage (the die's times from LUT RAM, the due offset, and up to five carry chains in one cycle) also held the engine alone at 73 to 78 MHz on clk_core, at e9ab818 as well. Commit 891158f registers the per-die times in a stage of their own, reads the due offset from a table, and forms both FLUSH margins before the choice between them. Out of context with `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --out-of-context --placer static --freq 120`:

| Engine | LUT4 | CCU2C | FF | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| e9ab818 | 5,478 | 456 | 3,894 | 4 | 73.44 MHz | not run | not run |
| 60349f3 | 5,668 | 487 | 3,945 | 4 | 74.07 MHz | 78.43 MHz | 75.86 MHz |
| 891158f | 5,610 | 484 | 4,137 | 4 | 118.82 MHz | 133.17 MHz | 126.17 MHz |
| ff8c349 | 5,666 | 505 | 4,175 | 4 | 120.95 MHz | 125.41 MHz | 121.29 MHz |

```
Info: Max frequency for clock 'clk_flash': 164.93 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock  'clk_core': 118.82 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock  'clk_core': 133.17 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'clk_core': 126.17 MHz (PASS at 120.00 MHz)
```

Seed 1's worst path is the decide stage's READ_PREEMPTED range compare into `act_context`, seed 2's a flash-reset strobe into the window unit's stale counters, and seed 3's the scan through the due-offset table into `sample_limit`. At ff8c349 the worst paths are a die word's settle write into an ordering flag (seed 1) and the sweep into an owner lane's summary (seed 2), both older logic. The engine grew by 4.5 % in LUT equivalents (LUT4 plus twice CCU2C) and 7 % in flip-flops over e9ab818. The ONFI channel with the FLUSH stop, in its own harness (`tests/unit/onfi/ooc/ooc.sh`), closes at 129.38 MHz (seed 1) and 130.70 MHz (seed 2) against 107 MHz, with 3,009 TRELLIS_COMB and 1,798 flip-flops against 2,957 and 1,802 before.

## Full-rate runs

Each full-rate run took a clean export of the tree, 2,048 frames, one run per corner, side by side. The traced `rate_typical` of 891158f broke its 29 reads down as 26 % with the chain kept for the window, 21 % behind the die's program, 17 % waiting for READ_LIMIT, 11 % on the bus and 14 % with the read buffer full (9 % of it with the owner holding `rd_ready` low). During its recording the link had no frame ready 48 % of the time, and playback held `rd_ready` low 34 % of the time.

| Corner | 7615a39 (earlier record) | 891158f | ff8c349 |
|---|---|---|---|
| `rate_typical`, playback after the first round | 22.1 MB/s | 27.88 MB/s | 27.88 MB/s |
| `rate_maximum` | 14.3 MB/s | 0.34 MB/s | 13.26 MB/s |
| `rate_random` | 18.4 MB/s | 19.97 MB/s | 24.05 MB/s |
| stream words lost, framer gaps, frames with the gap flag | none | none | none |
| lowest free buffers with playback (typical, maximum, random) | 182, 182, 182 | 176, 175, 169 | 176, 175, 168 |
| largest lead (typical, maximum, random) | 127 | 122, 127, 126 | 122, 125, 127 |

Every corner of both commits checked all 2,064 frames of the second recording on flash, none wrong or missing, and kept at least 168 buffers free against the margin of 78. Each fails its check on the playback rate alone:

```
check_run: recording 1: 2064 frames checked, 0 wrong, 0 missing, stream from word 334710
check_run: rate: corner 1, window 27.553 ms, 186 frames played, 13.83 MB/s of frames
check_run: rate: 0 frames with the gap flag, 0 frames dropped, 0 framer gaps
check_run: ERROR rate: playback reached 13.26 MB/s, below 38.0 MB/s
check_run: rate: lowest free buffers 175 with playback, 0 buffer waits, 0 stale returns
```

The CI top set at ff8c349 (`tests/top/run.sh`, a clean export, two jobs) passed 19 scenarios in 2,422 s, with `rate_short` its one listed miss at 34.53 MB/s, the same as at 891158f. `rate_short` stays in the expected misses with the owner side as its reason (Design review, DR-49).

`rate_typical` gained less than `rate_short`, 27.9 against 34.5 MB/s, and its causes in the trace above are the same ones in other proportions, with the owner's back-pressure and READ_LIMIT together near a third of a read's time. `rate_maximum` at ff8c349 is a little below 7615a39, and its trace was not taken again.

## Not run or not checked

- Every corner was run once, with one source offset and one playback start. The traced runs cover eight to twenty-nine reads each.
- The READ_LIMIT 4 column was measured on a variant of 60349f3, not on a commit. ff8c349 was not traced at any corner, so its per-read causes are those of 891158f, whose engine differs only in the late rule for a running FLUSH.
- At the top level a FLUSH ended by `preempt` was seen only in the cut trace of `rate_maximum` at 891158f. At typical tPROG none was stopped.
- A READ_LIMIT above 4 was not tried, although READ_LIMIT was still 17 % of a read's time in the traced `rate_typical`.
- The tag engine and the channel were timed out of context only. The whole design was not placed and routed, and hold was not checked.
- `rate_pause` and `rate_journal` were not run.
