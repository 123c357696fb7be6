# Striper and slot pool area

The row Elastic stream buffer and striper took 3,847 LUT equivalents against its estimate of 1,500 in the second release's resources. Each module was synthesized alone, and parts of it were removed in scratch copies to see what they cost. In `slot_pool` the per-slot codeword counts (`allocated`, `returned`) cost about 700 LUT equivalents, because every slot had its own incrementer and its own compare against the held return message, and the walk read both counts through 16:1 multiplexers. The fill counts and their Gray crossing cost about 670, and the 7:1 bank multiplexer 182. In `striper` the 128 busy-tag registers with their two decoders and the 16:1 read of a die's tags cost 565, and the register read multiplexer with its six 32-bit counters 414.

Three changes were made, each with the unit suite and the out-of-context runs below:

1. The pool keeps `allocated` and `returned` in LUT RAM, read where they change, where a message is matched and where a walk starts. Neither a core reset nor a release can clear LUT RAM, so a live bit per slot makes a count read as zero until the slot counts again, and the reset and the walk's end clear the live bits.
2. The pool's banks clear their read registers through the DP16KD's synchronous reset unless the buffer id selects them, and an OR of the seven outputs replaces the multiplexer. The read latency stays at six flash cycles.
3. The striper keeps each die's busy tags as the XOR of two LUT RAM words, one that a submission toggles and one that a completion toggles, each with a live bit per die. A submission and a completion on different dies in one cycle both land. A completion of the tag claimed in the same cycle still leaves it free, as before.

The fill counts were left as they were. Their walk, their two write ports and the per-slot Gray registers are what the crossing needs, and the restructurings tried (an index-based register decode, equality in place of the walk's compare) saved under 20 LUT equivalents or changed what a lowered count does.

## Flow

`yosys -p "read_verilog ...; synth_ecp5 -nowidelut -top MODULE; stat"` (yosys 0.69) for the cell counts, and `STRIPE_OOC_SEEDS="1 2" tests/unit/stripe/ooc.sh` for the packed cells and the routed clocks (core 120 MHz, flash 107 MHz). TRELLIS_COMB is read from the nextpnr log after packing. A one-RAM test design packed with `--pack-only` showed that nextpnr counts six TRELLIS_COMB for one TRELLIS_DPR16X4 (four RAM LUTs and two write-port LUTs), so the packed figures below already include the LUT RAM.

| Module, step | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | LUT eq | TRELLIS_COMB | Core seed 1 / 2 | Flash seed 1 / 2 |
|---|---|---|---|---|---|---|---|---|---|
| `slot_pool`, 464adfa | 1,732 | 230 | 1,624 | 6 | 114 | 2,192 | 2,474 | 131.27 / 128.32 MHz | 119.70 / 116.31 MHz |
| `slot_pool`, counts in LUT RAM (96c5d14) | 1,125 | 173 | 1,420 | 16 | 114 | 1,471 | 1,761 | 124.63 / 125.64 MHz | 131.18 / 115.54 MHz |
| `slot_pool`, banks merged by OR (7947a3c) | 1,028 | 173 | 1,417 | 16 | 114 | 1,374 | 1,660 | 136.57 / 132.91 MHz | 147.10 / 127.44 MHz |
| `striper`, 464adfa | 1,383 | 140 | 810 | 0 | 1 | 1,663 | 1,741 | 117.18 / 119.80 MHz | |
| `striper`, tags in LUT RAM (95b5d42) | 1,068 | 138 | 718 | 8 | 1 | 1,344 | 1,470 | 119.05 / 120.13 MHz | |

The row falls from 3,855 to 2,718 LUT equivalents (LUT4 plus twice CCU2C, with 24 DPR16X4 apart against 6) and from 4,215 to 3,130 packed logic cells, 1,085 fewer. It is still 1,218 LUT equivalents over the estimate. EBR use is unchanged at 115.

```
slot_pool seed 1:  TRELLIS_COMB: 1660/83640   TRELLIS_RAMW: 16/10455   DP16KD: 114/208
Info: Max frequency for clock 'clk_flash': 147.10 MHz (PASS at 107.01 MHz)
Info: Max frequency for clock  'clk_core': 136.57 MHz (PASS at 120.00 MHz)
striper seed 1:    TRELLIS_COMB: 1470/83640   TRELLIS_RAMW: 8/10455
ERROR: Max frequency for clock 'clk_core': 119.05 MHz (FAIL at 120.00 MHz)
```

The striper missed 120 MHz on both seeds before this work (117.18 and 119.80 MHz) and still misses it on seed 1 at 119.05 MHz. Its worst paths are older logic: the aborted-slot compare of `slot_program_tag` into `release_queue` on seed 1, and the free-slot count into the enable of `lowest_free_slots` on seed 2. The pool's core clock was lowest after the first change, where the worst path ran from `held_slot` through the LUT RAM read and the match into `returned_live` (12 LUT levels, 5.8 ns of routing).

## Tests

`tests/unit/stripe/run.sh` passes after each change (26 checks, then 27 with the new case). The testbench read `allocated` and `returned` as arrays, and now reads them through the live bits. `tests/unit/stripe/faults.py` catches 17 of 17 planted faults. The fault of the partial release now edits the walk's start from `pick_allocated`.

Before the third change no case of `tb_stripe` ever had two programs outstanding on one die, because every completion came back long before the die's next unit. A striper that never marked a tag busy, or never freed one, passed the whole suite (seen on the striper of 7947a3c and on the new one). The new case `tags` holds the completions of 40 units so that every die takes two or three tags in order, returns them in random order, and checks that 16 more units start again at tag 0. Completions now return in random order in every case. The case fails with tags never marked busy (24 errors), with tags never freed and with the die's tags read from the submission word alone (56 errors each).

The top-level scenarios record_playback, pause, clock_dropout, drift, held_open_stop, held_open_power_fail, encrypted, encrypted_refused and rate_short pass on the three changes together (`TOP_JOBS=2 tests/top/run.sh ...`, 9 passed, 0 failed, 1,388 s for the scenarios). `flow/lint.sh` passes, and `flow/unit_paths.py` finds 93 chains, 0 unknown.

## Not checked

The whole design was not synthesized or placed and routed with these changes. Seeds 3 and 4 were not run out of context. The netlist smoke test, which would run the DP16KD model's synchronous reset in the pool's banks, was not run. `tests/top/trace_monitor.sv`, which reads the counts in the trace build, was edited but not built.
