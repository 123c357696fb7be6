# Slot holds and reads traced at full rate

The full-rate scenarios were run again with the event trace of the top-level testbench, at typical, maximum and random tPROG, and every slot hold was broken down into its causes. A unit that meets no other traffic holds its slot for 938.6 µs, which leaves two slots free as Throughput and buffering, section Slot pool, derives. The pool runs dry for three other reasons. The journal page written at every recording close borrows two slots for 1.5 to 3.0 ms. A playback read on the other die of a channel halves the bus for a unit's transfer. At long tPROG a FLUSH issued for a waiting read holds the die for up to tPROG, the die's next unit waits behind it, and the read still does not run.

## Command

Commit a786a14 replaced the seven-slot pool and the striper on main while these runs were prepared, and the top level of that commit does not connect the new ports yet. The runs therefore take the RTL of its parent ced5d46, the last commit with the seven-slot pool, and the testbench, runner and trace tools of 815e514. The tree was exported from both commits, so uncommitted edits in the shared checkout stay out.

```
git archive ced5d46 | tar -x -C build/trace-tree
git archive 815e514 tests/top/trace_monitor.sv tests/top/trace_units.py tests/top/tb_top.sv tests/top/run.sh | tar -x -C build/trace-tree
cd build/trace-tree
TOP_TRACE=1 TOP_BUILD=/work/main/build/trace-short TOP_SET=rate TOP_RATE_FRAMES=256 \
    TOP_PLUSARGS=+trace=/work/main/build/trace-short/trace.txt tests/top/run.sh rate_typical
TOP_TRACE=1 TOP_REUSE_BUILD=1 TOP_BUILD=/work/main/build/trace-typical TOP_SET=rate \
    TOP_PLUSARGS=+trace=/work/main/build/trace-typical/trace.txt tests/top/run.sh rate_typical
python3 tests/top/trace_units.py /work/main/build/trace-typical/trace.txt
```

`rate_maximum` and `rate_random` were run the same way into their own folders, all three side by side with the binary of the short run. The tables below come from `trace_units.py` as committed with this record.

| Run | Simulated | Wall time | Speed | Trace lines |
|---|---|---|---|---|
| `rate_typical`, 256 frames | 12 ms | 319 s | 47.5 µs/s | 2,602 |
| `rate_typical` | 51 ms | 1,224 s | 45.2 µs/s | 13,205 |
| `rate_maximum` | 72 ms | 1,658 s | 45.8 µs/s | 14,339 |
| `rate_random` | 64 ms | 1,477 s | 45.6 µs/s | 11,663 |

The earlier full runs without the trace went at 34.8 to 36.4 µs/s. Both sets ran on a shared machine, so these figures show no cost of the trace.

## Slot holds

A hold runs from the claim of the slot to its `slot_free_valid`. With no other traffic it is 938.6 µs, made of 887.2 µs of codeword data (64 × 13.86 µs), 48.1 µs for the two page tails of 960 bytes, 1.4 µs to fill the first codeword and 1.9 µs of commands, tDBSY and event latency. The derivation of 0.91 ms leaves the page tails out. Units arrive every 215.2 µs, so a claim finds four earlier units still holding slots and leaves two free. A unit that holds its slot longer than five arrivals (1,076 µs) costs one of the two.

Recording alone, the 39 units are the same at all three corners, since no unit waits for its die. They hold 944.3 µs on average and 1,161.5 µs at most, the extra being the bus share with the journal page on the other die of the channel after the first recording closed. The table covers the second recording, which runs with playback.

| Cause | Typical, mean / p99 / max (µs), share | Maximum | Random |
|---|---|---|---|
| Own codeword data | 887.7 / 888.8 / 888.8, 89.5 % | 887.8 / 888.8 / 888.8, 75.4 % | 887.6 / 888.8 / 888.8, 88.7 % |
| Own page tails | 48.1 / 48.1 / 48.1, 4.8 % | 48.1 / 48.1 / 48.1, 4.1 % | 48.1 / 48.1 / 48.1, 4.8 % |
| FLUSH on the die (waiting for ARDY) | 0 | 169.8 / 1,925.3 / 1,959.8, 14.4 % | 26.1 / 968.9 / 1,399.0, 2.6 % |
| Other die's program on the bus | 6.2 / 375.1 / 416.7, 0.6 % | 45.1 / 857.4 / 908.9, 3.8 % | 17.6 / 565.8 / 600.0, 1.8 % |
| Other die's read on the bus | 38.8 / 341.5 / 398.4, 3.9 % | 0 | 11.2 / 241.9 / 398.4, 1.1 % |
| Other die's status polls | 5.6 / 21.0 / 23.6, 0.6 % | 8.7 / 23.9 / 23.9, 0.7 % | 4.9 / 23.7 / 23.8, 0.5 % |
| Previous program of the die still transferring | 0.4 / 0 / 55.1 | 12.7 / 193.6 / 936.9, 1.1 % | 0.4 / 0 / 57.1 |
| Previous program of the die not at RDY | 0.1 / 3.2 / 4.0 | 1.3 / 4.3 / 148.7, 0.1 % | 0.1 / 3.2 / 4.0 |
| Preemption of a read on the die | 1.9 / 13.9 / 78.3, 0.2 % | 0 | 0.6 / 12.6 / 13.6, 0.1 % |
| tDBSY after 11h | 0.8 / 0.8 / 1.5 | 1.5 / 14.2 / 14.2 | 1.0 / 14.2 / 14.2 |
| Own commands | 0.8 / 0.9 / 0.9 | 0.8 / 0.9 / 0.9 | 0.8 / 0.9 / 0.9 |
| Fill of the first codeword | 1.4 / 1.4 / 1.4 | 1.4 / 1.4 / 1.4 | 1.4 / 1.4 / 1.4 |
| Descriptor issue and events | 0.2 / 0.3 / 0.3 | 0.2 / 0.3 / 0.5 | 0.2 / 0.3 / 0.3 |
| Hold | 992.2 / 1,352.8 / 1,369.4, 128 units | 1,177.5 / 3,678.1 / 3,823.8, 127 units | 1,000.2 / 2,060.9 / 2,919.0, 128 units |
| Units above 1,076 µs | 21 | 49 | 12 |

The index's answer, the tag and the engine's acceptance each took under 0.1 µs, and the channel never waited for the slot to fill a codeword.

The two slots of each journal page were held as follows. Build is the time from the lend to the page's PROGRAM submission.

| Corner | Close | Die 0 copy | Die 13 copy |
|---|---|---|---|
| Typical | first recording | 2,161.8 µs (build 278.9, FLUSH 490.0, bus share 454.4) | 1,494.6 µs (build 278.9, bus share 259.3) |
| Typical | second recording | 1,837.7 µs (build 182.2, read on die 8 699.7) | 1,530.5 µs (build 182.2, bus share 399.8) |
| Maximum | first recording | 3,000.2 µs (build 278.9, FLUSH 1,784.2) | 1,494.6 µs |
| Maximum | second recording | 2,463.6 µs (build 182.2, previous program not at RDY 1,344.4) | 1,669.0 µs |
| Random | first recording | 2,163.8 µs (FLUSH 575.5, bus share 371.0) | 1,494.6 µs |
| Random | second recording | 1,675.8 µs (build 182.2, read on die 8 538.1) | 1,516.4 µs |

### The 20 longest holds

Each row gives the hold and what it held beyond its own 938 µs transfer.

Typical tPROG:

| Unit | Die | Claimed (ms) | Hold (µs) | Beyond its own transfer (µs) |
|---|---|---|---|---|
| 40 | 8 | 9.33 | 1,369 | other die's program 417 (journal page on die 0) |
| 42 | 10 | 9.81 | 1,353 | other die's read 398 |
| 165 | 5 | 36.34 | 1,319 | other die's program 375 (journal page on die 13) |
| 41 | 9 | 9.54 | 1,296 | other die's read 341 |
| 77, 78, 134 | 13, 14, 6 | 17.40 to 29.67 | 1,269 | other die's read 313 |
| 95, 72, 115 | 15, 8, 3 | 16.33 to 25.58 | 1,255 | other die's read 299 |
| 153, 94, 114 | 9, 14, 2 | 21.06 to 33.76 | 1,200 to 1,241 | other die's read 242 to 284 |
| 37 | 5 | 8.65 | 1,161 | other die's program 222 (first recording) |
| 154, 135, 58, 132, 76, 113 | 10, 7, 10, 4, 12, 1 | 13.31 to 33.97 | 1,084 to 1,158 | other die's read 128 to 199 |

Every long hold at typical tPROG is a unit sharing its channel with a read or a journal page. Polls of the other die add 12 to 17 µs to each.

Maximum tPROG:

| Unit | Die | Claimed (ms) | Hold (µs) | Beyond its own transfer (µs) |
|---|---|---|---|---|
| 144, 112, 80 | 0 | 17.95, 24.84, 31.77 | 3,605 to 3,824 | FLUSH 1,908 to 1,960, other die's program 742 to 909 |
| 165 | 5 | 36.47 | 2,271 | FLUSH 745, other die's program 562 |
| 48 | 0 | 11.07 | 2,113 | journal page on the die still transferring 937, other die's program 181 |
| 152, 120, 88 | 8 | 19.67 to 33.71 | 1,664 to 1,813 | other die's program 705 to 857 (the late units of die 0) |
| 149, 133, 117, 101, 85 | 5 | 19.03 to 32.84 | 1,435 to 1,771 | FLUSH 497 to 832 |
| 146, 145, 147, 148 | 2, 1, 3, 4 | 31.98 to 32.63 | 1,513 to 1,515 | FLUSH 574 to 576 |
| 130, 129, 162 | 2, 1, 2 | 28.54 to 35.83 | 1,421 | FLUSH 482 |

Random tPROG:

| Unit | Die | Claimed (ms) | Hold (µs) | Beyond its own transfer (µs) |
|---|---|---|---|---|
| 64, 80, 96 | 0 | 14.60, 18.05, 21.49 | 1,777 to 2,919 | FLUSH 824 to 1,399, other die's program 14 to 566 |
| 72 | 8 | 16.33 | 1,563 | other die's program 600 |
| 42, 41, 61 | 10, 9, 13 | 9.54 to 13.96 | 1,199 to 1,353 | other die's read 242 to 398 |
| 165, 40, 37 | 5, 8, 5 | 8.65 to 36.34 | 1,161 to 1,301 | other die's program 222 to 361 |
| 152, 120, 88, 57, 162 | 8, 8, 8, 9, 2 | 13.10 to 35.70 | 1,033 to 1,157 | other die's read or program 71 to 199 |
| 112, 104, 48, 53, 45 | 0, 8, 0, 5, 13 | 10.55 to 24.94 | 967 to 1,016 | FLUSH 30 to 78, polls, journal page 57 |

### The FLUSH cycle at long tPROG

On die 5 at maximum tPROG, unit 85 ended its transfer at 20.464 ms and its OP_DONE came 4 µs later. The engine issued a FLUSH at once, because a playback READ was waiting, and the FLUSH polled until ARDY at 23.064 ms, the full 2.6 ms of unit 85's array program. Unit 101 was submitted at 22.474 ms and waited 591 µs for it. When the FLUSH ended, the engine issued unit 101 ahead of the READ, and after unit 101's OP_DONE it issued the next FLUSH. The same cycle repeated on dies 0 to 5 for the whole recording. In the 27.55 ms of the recording the engine issued 41 FLUSHes and no READ descriptor, and the first six reads, submitted at 9.09 ms, got their first descriptor 30.5 to 34.3 ms later, after the recording had closed. Units of die 0 came out up to 1.96 ms late and then shared channel 0 with the units of die 8, so both were slowed.

## Reads

Figures are per READ, over all its descriptors. tR counts every page load, so a READ over both planes has two and each reissue adds one or two. The bus time includes the page commands and column changes. The buffer wait is the time a read waited for room in the channel's read buffer, behind the decoders.

| Corner | Reads (submitted in the recording) | Grant, mean / max (µs) | tR, mean | Bus, mean | Bus wait, mean / max | Buffer wait, mean / max | Preemptions, mean / max | Windows, mean / max | OP_DONE to completion, mean / max | Submission to completion, mean / max |
|---|---|---|---|---|---|---|---|---|---|---|
| Typical | 39 (26) | 1,553 / 4,730 | 231 | 911 | 164 / 706 | 276 / 574 | 0.9 / 2 | 25.5 / 54 | 57 / 143 | 5,591 / 9,717 |
| Maximum | 39 (7) | 6,844 / 34,298 | 153 | 911 | 0 / 0.4 | 465 / 567 | 0 / 0 | 20.7 / 27 | 72 / 97 | 8,496 / 35,540 |
| Random | 39 (13) | 2,762 / 18,262 | 128 | 911 | 57 / 553 | 434 / 650 | 0.2 / 2 | 23.7 / 39 | 69 / 107 | 5,223 / 25,582 |

At typical tPROG a read took 5.6 ms on average from submission to completion, 1.6 ms of it before its first grant, and the reads during the recording mostly needed two or three descriptors because units preempted them. Playback reached 25.5 MB/s after the first stripe round, as `check_run.py` counts it. At maximum tPROG no frame was played during the recording. At random tPROG the round samples give 61 frames played in rounds 2 to 8 (24.08 ms), 5.2 MB/s.

## Lowest free moment

All three corners reached zero free slots first at 9.1112 ms, 56 µs after the first recording closed. At that moment units 35 to 38 (dies 3 to 6) were transferring, unit 39 had just claimed the last slot, and slots 4 and 5 were lent to the journal page since 9.0553 ms. Recording alone, the count fell to one at 9.0554 ms, when the second journal slot was lent at the close. That is the "1 recording alone" of LOWEST_FREE_SLOTS in this and the earlier runs. No unit of the first recording held its slot long enough to lower the count. At maximum tPROG the pool was empty 44 times, 5.5 ms in all, the longest for 438 µs.

## Lost words

| Corner | Lost, while recording | Free slots | Slots held then |
|---|---|---|---|
| All three | 629 words at 9.798 ms | 0 | units 37 to 41, the two journal slots |
| All three | 3,581 words at 10.460 ms | 0 | units 40 to 44 (unit 42 waiting behind a read on die 2), the two journal slots |
| Maximum | 1,477 words at 26.387 ms, 2 words at 26.642 ms | 0 | seven of units 112 to 120, with unit 112 (die 0) waiting for a FLUSH through both and unit 117 (die 5) through the first |
| Maximum | 7,048 words at 33.314 ms, 1 word at 33.717 ms | 0 | seven of units 144 to 152, with unit 144 (die 0) waiting for a FLUSH through both and unit 149 (die 5) through the first |

The first two losses match the 4,209 words of the earlier typical run, and the maximum run lost 9,157 words in all, against 9,156 before. The ingest FIFO reached 1,024 words each time. At typical and random tPROG the close of the second recording also dropped 747 words after `record_enable` fell, while the framer padded its last unit. They are not recording data, and the trace counts them apart.

## Failures and what was not checked

- All three full runs fail their checks on the lost words, as expected. At typical and random tPROG `check_run.py` also reports played frames out of order within a unit (33 and 15) and frames that differ between flash and playback (7 and 5), with a largest lead of 612 and 610 frames. The earlier runs on 957800f had none, and at maximum tPROG, where playback only ran after the close, there are none either. The cause was not looked into.
- `check_run.py` has no playback target for timing corner 2 and stopped with a KeyError in its rate check, so the rate and slot figures of `rate_random` were not checked by it.
- The die model's corner 2 draws tPROG between 1.3 and 2.6 ms and tBERS between 3.8 and 10 ms for each operation. It draws tR between 37.5 and 75 µs, though, below the 75 µs of both fixed corners, so reads at corner 2 are faster than at either. All dies draw from one generator with the default seed.
- Each corner was run once, with one seed. READ_LIMIT was left at 2. The design at a786a14 and later, with the codeword-buffer pool, was not traced.
- The monitor samples every signal at the clock edge, so each event is stamped one clock after it happened (11.1 ns in the core domain, 12.5 ns in the flash domain). A die keeps its last class through the few idle bus cycles between segments. Units count towards the recording in which their slot was claimed, so the last units of the first recording, whose transfers meet the journal page, count as recording alone.
- The monitor names signals inside the striper, the engine, the channels and the ingest, and copies the channel's step and script codes. It is built in only with `TOP_TRACE=1` and has to follow any change to those blocks.
