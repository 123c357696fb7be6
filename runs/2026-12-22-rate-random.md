# Playback at random tPROG by commit and seed

`rate_random` played 40.96 MB/s from the end of the first stripe round on 464adfa and 37.05 MB/s on 44c196b (DR-63). The scenario was run again on the RTL of every merge between them, and then with other seeds of the simulator's random stream on the RTL of 464adfa and of a2424d9, which is the RTL of 4cf3cf4 and 44c196b. The fall is not caused by one change. The figure is one draw from a wide spread that both RTLs share, and it fell below 38 MB/s in most of the draws on each.

## Runs

Each commit ran in its own checkout of a2424d9 with `rtl/` and `sim/` of the commit, so the testbench and checker are those of 15a0fad (its `tb_top.sv` and `check_run.py` equal a2424d9's). One checkout of 14be2ed took the RTL of a2424d9 instead, to compare the two testbenches on one RTL.

```
TOP_BUILD=build/top-rate TOP_SET=rate TOP_JOBS=1 tests/top/run.sh rate_random
```

The seeded runs started the binary of that build with the plusargs of `rate_random` in `tests/top/run.sh` and `+verilator+seed+N`, and `tests/top/check_run.py` checked each output. One run took 900 to 1,000 s on one core.

## By commit

| RTL | Change | Frames after the first round | Rate |
|---|---|---:|---:|
| 464adfa | | 482 | 40.96 MB/s |
| 5c98345 | one descriptor store in the tag engine | 426 | 36.20 MB/s |
| fbc382b | framer, striper and slot pool | 426 | 36.20 MB/s |
| 64b17d7 | AES engine | 426 | 36.20 MB/s |
| abd1118 | playback and MAC | 426 | 36.20 MB/s |
| e67619f | recording index | 436 | 37.05 MB/s |
| 44c196b (4cf3cf4, ONFI channel), not run again | | 436 | 37.05 MB/s |
| a2424d9 on the testbench of 14be2ed | | 436 | 37.05 MB/s |

464adfa on the testbench of 15a0fad gave the 40.96 MB/s of the run record Full-rate runs with encryption, and the RTL of a2424d9 on the testbench of 14be2ed gave the 37.05 MB/s that 44c196b gave in the run record Release runs of the second release, so the testbench changes of 15a0fad play no part. The row of 44c196b is that release run. a2424d9 was not run without a seed on its own testbench, because its RTL and testbench are those of 44c196b. The runs of 5c98345, fbc382b, 64b17d7 and abd1118 wrote the same `datagrams.txt`, every time stamp included, so the framer, engine and playback merges did not move one datagram in this scenario. e67619f, the release run of 44c196b and a2424d9 on the testbench of 14be2ed wrote the same file, so the ONFI merge did not move one either.

## By seed

| Seed | 464adfa | a2424d9 |
|---|---:|---:|
| none | 40.96 MB/s | 37.05 MB/s |
| 1 | 37.22 MB/s | 36.88 MB/s |
| 2 | 38.84 MB/s | 39.77 MB/s |
| 3 | 30.26 MB/s | 30.94 MB/s |
| 4 | 36.97 MB/s | 39.69 MB/s |
| 5 | 34.25 MB/s | 34.08 MB/s |
| 6 | 35.01 MB/s | 35.95 MB/s |
| 7 | 39.69 MB/s | 39.69 MB/s |

The bar is 38 MB/s less 1 %, 37.62 MB/s. Each RTL fell below it in five of its eight runs, and the mean was 36.65 MB/s on 464adfa and 36.76 MB/s on a2424d9. Seed for seed, a2424d9 played from 3.91 MB/s less to 2.72 MB/s more than 464adfa, 0.11 MB/s more on average, so the draw without a seed was the one that favoured 464adfa most.

## Cause

The die models draw every tPROG, tR and tERASE of the random corner from the simulator's one random stream, in the order in which the dies start their operations. A change of a few nanoseconds in when a die starts gives that die and every later one other times, so a change of the RTL works like a change of seed. 5c98345 makes `desc_valid` rise one flash cycle later, and in its run every step after the format came 7.5 µs later than on 464adfa.

Every run below 37.62 MB/s but one has the same event. The first unit of the played recording lies on die 0, which also takes the journal pages (14 programs in the run of 5c98345 against 11 on die 1), and its first frame left 8 to 9 ms after the request. On 464adfa without a seed, its sixteen frames left within 1.40 ms. On 5c98345 the fifteenth left at 30.689 ms, 60 µs later than on 464adfa, and the last frame waited 5.82 ms for the die's next read window. Slot 0 holds that unit, and because the slots are taken in turn, the seventeenth unit cannot start before it retires. The link then sent nothing from 34.032 to 36.510 ms, which is 2.48 ms or about 47 frames at 40 MB/s, and most of the 56 frames between 482 and 426.

| Run | First unit, first to last frame | Link idle inside the window | Rate |
|---|---|---|---:|
| 464adfa | 29.311 to 30.714 ms | none over 1 ms | 40.96 MB/s |
| 5c98345 | 29.324 to 36.510 ms | 34.032 to 36.510 ms | 36.20 MB/s |
| a2424d9 | 29.316 to 36.503 ms | 34.019 to 36.503 ms | 37.05 MB/s |
| 464adfa, seed 3 | 29.944 to 40.394 ms | 34.756 to 40.394 ms | 30.26 MB/s |
| a2424d9, seed 3 | 29.964 to 40.434 ms | 34.770 to 40.366 ms | 30.94 MB/s |
| 464adfa, seed 4 | 29.739 to 33.587 ms | 47.332 to 48.490 ms, after unit 16 | 36.97 MB/s |
| a2424d9, seed 4 | 29.754 to 33.602 ms | none over 1 ms | 39.69 MB/s |

In the other runs below the bar the last frames of that read waited 5.4 to 6.2 ms and the link idled for 1.5 to 5.6 ms in all. The exception is seed 4 of 464adfa, where the link idled near the end of the window behind unit 17 in slot 1, whose last frame waited 5.96 ms in the same way. This is the case of DR-46: a unit whose die is behind holds every later slot until its own read ends. At random tPROG it decides the figure whenever it falls on the first unit of the rotation, within the 24.1 ms window.

## Not run or not checked

- No run was traced, so why the read of the first unit on 5c98345 ran 60 µs behind that of 464adfa, and which die operations took the window, come from the datagram times only.
- The seeds change the die times only through the stream. The testbench draws nothing else from it, but the order of the draws was not logged.
- `rate_typical` and `rate_maximum`, whose die times are fixed, were not run again here. The release run of 44c196b gave 40.45 and 22.52 MB/s against 40.37 and 22.44 MB/s on 464adfa.
- No change to the design was made or run.
