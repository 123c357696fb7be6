# Ingest block hold, timed and counted on its own

A 40 ns dropout in the middle of a block moves the word boundary at once, while the sync check sees it only at the next block start. The unit case `dropout_aligned` of `tests/unit/ingest` drops 5 bits at word 512 of a block. On the RTL before the hold it fails:

```
FAIL dropout_aligned: misaligned word 3912c38a reached the core at 2499000 ns
ingest: 510 misaligned words reached the core
CHECK FAIL ingest.dropout_aligned (510 errors)
```

The word domain now keeps each block in `ingest_hold` until the sync word after it has checked, and a missed sync word discards the held block with the block that it starts. With the hold the same case gives `0 misaligned words reached the core`, and the whole suite ends with `31 passed, 0 failed`. The case `missed_sync_start` fails with the hold's start-flag transfer removed (`0 start flags after the relock`).

The hold carries about one block in normal operation, so the ingest FIFO alone still absorbs a stall of the core. A copy of the testbench with a monitor on the hold's refused words and the overflow case's stall cut from 80 to 45 µs showed:

```
probe: first drop 27.32 us after the stall began, fifo level 1017, held 1024
CHECK PASS ingest.overflow_gap
```

The aligner and the hold were placed and routed on their own with `tests/unit/ingest/ooc.sh` (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, one seed, 100 MHz against the word clock's 75 MHz):

```
ingest_aligner  Info: Max frequency for clock 'clk_word': 122.31 MHz (PASS at 100.00 MHz)
ingest_hold     Info: Max frequency for clock 'clk_word': 194.14 MHz (PASS at 100.00 MHz)
framer          Info: Max frequency for clock 'clk_core': 156.03 MHz (PASS at 120.00 MHz)
```

The aligner's worst path is still the relock table's hit into the registered hit (8.18 ns). The hold's worst path ends at the clock enable of its refusal flag (5.15 ns).

| Module | TRELLIS_COMB before | after | TRELLIS_FF before | after | DP16KD before | after |
|---|---|---|---|---|---|---|
| ingest_aligner | 1,823 | 1,839 | 1,032 | 1,034 | 4 | 4 |
| ingest_hold | | 168 | | 121 | | 2 |

Synthesis of the whole `lvds_ingest` with `synth_ecp5 -nowidelut`, before and after the hold:

| | LUT4 | CCU2C | Flip-flops | DP16KD |
|---|---|---|---|---|
| before | 1,417 | 183 | 1,324 | 6 |
| after | 1,513 | 213 | 1,447 | 8 |

With the framer's two the ingest uses 10 EBR against the estimate of 8.

Not checked: `lvds_ingest` itself was not placed, for the reason given in the run record Ingest, framer, striper and slot pool timed on their own, so the path from the hold into the ingest FIFO was not timed. The full design was not placed and routed with the hold. One seed was used, and hold was not reported on its own.

The CI set (`make test` with `CI_JOBS=4`, reusing the top-level testbench built from the same tree through `TOP_REUSE_BUILD`) passed on 3cc8711 in 2,585 s, the top level on two cores setting the time:

```
ci: top passed in 2585 s (22 passed, 0 failed)
ci: units passed in 547 s (805 passed, 0 failed)
ci: synth passed in 1301 s (no count printed)
9 passed, 0 failed
```
