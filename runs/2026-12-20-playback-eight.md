# Playback with eight reads in flight

At sustained maximum tPROG a unit read takes two read windows two stripe rounds apart, so six reads in flight gave only 6 × 32 KiB / 6.88 ms = 28.6 MB/s of frames. `playback` now has eight slots (tags 8 to 15 of owner port 1, one per slot), which gives 38 MB/s there. The monitor buffer moved from source 6 to source 8, so the send source, the candidates, the choice and the fetch source each grew by a bit, and the separate monitor flag of the fetch stage was dropped because the source now tells the monitor apart. The tag range check on read headers and completions went too, since the three tag bits now name a slot each.

The lead bound follows the slot count. Unit `n + 8` cannot start before unit `n` has retired, so a frame leaves at most 8 × 16 − 1 = 127 frames ahead of the earliest one still to come, against 95 before.

## Timing

The first eight-slot netlist failed out of context. The send rotation over nine sources still added the pointer to each offset and reduced it modulo 9, and that adder and compare chain set the path:

```
seed 1: ERROR: Max frequency for clock 'clk_core': 112.68 MHz (FAIL at 120.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk_core': 116.43 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source send_pointer_TRELLIS_FF_Q.Q
```

The pointer is now a mask of the sources after the last one sent. The choice is the lowest ready source in the mask, or the lowest ready source when the mask holds none, and the prefix OR that finds it is also the next mask. The order of sending is the same as before.

```
seed 1: Info: Max frequency for clock 'clk_core': 129.22 MHz (PASS at 120.00 MHz)
seed 2: Info: Max frequency for clock 'clk_core': 121.77 MHz (PASS at 120.00 MHz)
```

The worst path of seed 1 now runs from `next_unit` into the registered unit frame range (7.74 ns), and that of seed 2 from a slot's received bits through the completion slot mux into `lost_now` (8.21 ns, 6.09 ns of it routing). Both were there with six slots, and the second grew with the wider mux.

| `playback`, `tests/unit/eth/ooc.sh`, core at 120 MHz | LUT4 | FF | LUT RAM | EBR | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| Six slots (HEAD before the change) | 1,680 | 1,302 | 15 | 7 | 134.59 | 133.80 |
| Eight slots, modulo-9 pointer | 1,860 | 1,418 | 15 | 9 | 112.68 | 116.43 |
| Eight slots, mask rotation | 1,773 | 1,422 | 15 | 9 | 129.22 | 121.77 |

LUT4 and FF are the synthesized counts (`synth_ecp5 -nowidelut`, yosys stat). The two new slots cost 93 LUT4, 120 FF and 2 EBR. The buffers stay bare block RAMs with `no_rw_check`. The unit now takes 9 EBR, one more than the 8 that the specification's resource table gives the MAC, playback and monitor.

## Tests

`tests/unit/eth/run.sh` passes 75 of 75 with the eight-slot RTL. The testbench now checks a peak of exactly eight reads in flight, that every tag from 8 to 15 is used, the lead against 127, a playback of ten units with the monitor tapping every fourth frame (eight reads in flight, both streams intact, no datagram between the halves of a frame, at most nine playback frames sent while a monitor frame waits), and a codeword and a failed completion for tag 15 while idle, which must be taken, dropped and not counted. The largest lead seen was 109 frames, and the longest monitor wait was 6 frames.

Against the six-slot RTL of HEAD the testbench, before the monitor wait check was added, fails three checks, as it must:

```
  FAIL: eight reads in flight at the peak, never more (6)
  FAIL: every tag from 8 to 15 used (6 tags)
  FAIL: eight reads in flight beside the monitor (6)
71 passed, 3 failed
```

The planted bugs of `tests/unit/eth/plant.sh` were run with two rows moved to the new names and one row added, a fixed-priority send rotation. The first run reported 14 of 14 caught, but every copy had failed on lint alone, because the copies lacked `flow/lint.vlt`:

```
%Error: Cannot find file containing .vlt file: 'flow/lint.vlt'
```

The script now copies that file. In the rerun each of the 14 bugs was caught by a check of its own, for example:

```
bug10 exit 1: rtl/eth/playback.v s/next_slot <= next_slot + 1'b1;/next_slot <= next_slot;/
  FAIL: eight reads in flight at the peak, never more (1)
bug13 exit 1: rtl/eth/playback.v s/later_sources <= eligible_below;/later_sources <= {(SLOTS + 1){1'b0}};/
  FAIL: monitor sends every fourth frame in order
14 passed, 0 failed
```

## Top level

`tests/top/run.sh record_playback record_while_playing` was run with `TOP_JOBS=3` on an export of commit cfeeb26, which has the eight-slot `playback` with the tag engine, slot pool and checker as they were before the tag engine changes that followed it. In both scenarios the testbench passed (`tb_top: PASS`), every frame was delivered intact, and the checker failed on the frame order limit alone:

```
tb_top: request 1 sent 272 frames, 0 uncorrectable, 0 lost, 0 skipped at 13579.0 us
check_run: ERROR request 1: a frame left 111 frames ahead
check_run: request 1: 272 frames, 0 flagged uncorrectable, largest lead 111
check_run: ERROR request 2: a frame left 96 frames ahead
check_run: request 2: 304 frames, 0 flagged uncorrectable, largest lead 96
```

Both leads are within the new bound of 127, so `FRAME_ORDER_LIMIT` in `tests/top/check_run.py` must go from 95 to 127. Until it does, both scenarios fail with eight slots.

## Not checked

The top-level rate scenarios were not run, so the 38 MB/s at sustained maximum tPROG is derived and not measured. Only seeds 1 and 2 were placed, and the margin on seed 2 is 1.8 MHz. Hold was not reported.
