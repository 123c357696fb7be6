# Ingest clock loss, drain and crossing

A loss of the forwarded clock with a block in the hold lost that block and the words queued behind it, because `rst_word` emptied the hold and the ingest FIFO and the sync word that would have released the block never came. `tb_ingest_loss`, added in bca1f37, stops the clock at word 600 of a block and checks the closing recording at the framer's output. On the RTL before the fix it failed on both cases, 1,017 words short after a stop and 963 words short after a 1 µs dropout followed by the word reset.

In 23b2cc0 the hold and the FIFO became one dual-clock buffer of 2,048 words, whose core side marks the first stall of the word clock and drains every word up to it after the word reset, before `link_locked` falls. The ingest suite then gave 39 passed, 0 failed. Two things were left. The routed crossing check accepted every arc into or out of the whole `ingest_hold`, and the hold missed 120 MHz on the core clock out of context.

## Crossing check

The array now sits in its own `dual_clock_ram` (f94e20f), which holds the array and its registered read and nothing else, and `flow/report.py` accepts that module instead of `ingest_hold`. Synthesis of the whole design on b506bcc (`flow/synth.sh build/synth`, 768 s) still maps it to EBR:

```
     4515   CCU2C
      164   DP16KD
    47514   LUT4
      600   TRELLIS_DPR16X4
    34575   TRELLIS_FF
```

Four of the 164 DP16KD are `lvds_ingest.hold.buffer.memory.0.0` to `0.3`.

The check was run on the hold alone, placed and routed out of context with `flow/post_route.py` on seed 1 and judged by `check_crossings` of `flow/report.py` with each list. The planted fault reads the write pointer on the core side without its synchronizer (`from_gray(write_gray)` in place of `from_gray(write_gray_at_core)`).

| Hold RTL | Arcs | Failures, `ingest_hold` accepted | Failures, `dual_clock_ram` accepted |
|---|---|---|---|
| b506bcc | 39 | 0 | 0 |
| planted fault | 651 | 0 | 21 |

## Drain timing

The worst core path ran from the Gray compare of the read pointer through the pop, the increment of the read pointer and the compare of `read_next` with the limit into the clock enable of `drain_link`. The drain now compares the read pointer with the limit as it is and one word ahead and picks between the two with the pop (b506bcc). yosys `equiv_make`, `equiv_simple -seq 5` and `equiv_induct -seq 5` proved all 522 `$equiv` cells of the hold equal to f94e20f, and the same run failed with 6 unproven when the one-ahead compare was changed to two ahead.

`tests/unit/ingest/ooc.sh` (`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, word clock asked at 100 MHz and core at 120 MHz) on seeds 1 and 2 side by side, before on a copy of 9ded1e9 and after on b506bcc:

```
before seed 1: ERROR: Max frequency for clock 'clk_core': 111.36 MHz (FAIL at 120.00 MHz)
before seed 2: ERROR: Max frequency for clock 'clk_core': 115.75 MHz (FAIL at 120.00 MHz)
after seed 1: Info: Max frequency for clock 'clk_core': 134.03 MHz (PASS at 120.00 MHz)
after seed 2: Info: Max frequency for clock 'clk_core': 130.98 MHz (PASS at 120.00 MHz)
```

| `ingest_hold` | clk_core seed 1 | seed 2 | clk_word seed 1 | seed 2 | Worst core path | LUT4 | CCU2C |
|---|---|---|---|---|---|---|---|
| 9ded1e9 | 111.36 MHz | 115.75 MHz | 125.30 MHz | 119.50 MHz | 8.98 ns and 8.64 ns, into the enables of `drain_link` and `clear_request` | 223 | 55 |
| b506bcc | 134.03 MHz | 130.98 MHz | 129.15 MHz | 136.72 MHz | 7.46 ns and 7.64 ns, from `read_pointer` through the one-ahead compare into the enable of `clear_request` | 214 | 61 |

Both keep 211 flip-flops and 4 DP16KD. The figure of 118.25 MHz kept with 9ded1e9 came from the script without `--seed`, which does not give the placement of seed 1. After the change the aligner reached 124.53 and 123.33 MHz and the framer 156.40 and 156.84 MHz.

## Tests

| Run | Before | After |
|---|---|---|
| `tests/unit/ingest/run.sh` | 1,017 and 963 words short on the RTL of bca1f37, 39 passed, 0 failed on 23b2cc0 | 39 passed, 0 failed on b506bcc |
| `tests/unit/stripe/run.sh` | | 26 passed, 0 failed on b506bcc |
| `flow/lint.sh` | | 1 passed, 0 failed on b506bcc |
| `python3 flow/unit_paths.py` | 70 chains, 1 unknown on 9ded1e9 and b506bcc | 70 chains, 0 unknown on 105ba08 |
| `tests/top/run.sh`, `TOP_JOBS=3` | | 25 passed, 0 failed, `reset_flash` the listed miss, on b506bcc |

The unknown chain was `lvds_ingest.rst_core->stream_valid`, the reset gating that 23b2cc0 put on the hold's `stream_valid`. It is listed as kept with the other handshake gates in 9d39aea. The top-level scenarios took 1,527 s after the build, and `clock_dropout` passed in 154 s:

```
top: clock_dropout pass after 154 s
top: 1527 s for the scenarios, 1 expected misses
25 passed, 0 failed
```

## Not run or not checked

The whole design was not placed and routed, so the crossing check has not been run on the routed recorder with the narrower list. The check accepts an arc whose driver's name begins with a synchronizer's instance path, and nextpnr names a flip-flop after a net near its output, which can be a `sync_bit` port. In the planted fault 624 arcs ended outside every synchronizer, and 603 of them passed because their nine word-side drivers were named `pointer_sync[*].write_to_core.d_*`. The fault was caught only by the other 21. `async_fifo` and `slot_pool` are still accepted as whole modules. `lvds_ingest` was not placed on its own, and the drain was not timed in the routed recorder.
