# Tag engine area, second pass

The tag engine row of 464adfa took 5,780 LUT4, 505 CCU2C and 306 TRELLIS_DPR16X4, 6,790 LUT equivalents against the estimate of 4,500, and nextpnr packed it into 8,918 TRELLIS_COMB cells. The LUT RAMs alone took about 2,150 of those cells, and 201 of the 306 were the channel FIFOs: eight descriptor FIFOs of 64 bits by 4 (128 cells of LUT RAM) and eight event FIFOs of 32 bits by 4 (64), each using a quarter of its 16-deep RAM. The die words with their DIE_STATE copy took 32, the owner lanes 48, the open-read table 6, the read windows 20 and the decoder FIFO 9.

Four changes were made, each committed on its own.

- Moving part-selects. `cpl_word[{owner, 5'd0} +: 32]`, `read_count[{die, 3'd0} +: 7]`, `reject_info[9 * owner +: 9]` and `idle_ticks[{die, 1'd0} +: 2]` were written through a part-select whose base moved with an index, for which yosys builds a shifter over the whole vector. They are now written in a loop over the owners or dies with a constant part-select each.
- Block RAM collisions. The context, queue and status RAMs carry `no_rw_check`, which drops the read-before-write bypass that yosys built around each. The job pipeline never reads a context or queue word in the cycle it writes one, and a status word is read only after its completion bit is set, two or more cycles after the write. The unit testbench now fails whenever a used read of one of the three RAMs meets a write of the same word.
- Event width. The event FIFOs keep 28 bits. The channel field and bit 0 are put back on the core side from the FIFO's own channel number and a constant.
- Descriptor bank. The eight descriptor FIFOs share one `fifo_bank`, 16 entries of 50 bits in one LUT RAM, two entries per channel, because a channel holds one descriptor per die. The constant bits and the owner field (always the tag's top two bits) are not stored. Each channel's head is loaded into a register of its own from the bank's one read port after its pointer has crossed, so `desc_valid` rises one flash cycle after the crossing instead of with it. The descriptor is now written in the commit cycle instead of the settle cycle, which takes back most of that cycle and the 64-bit descriptor register (see Tests for why).

## Flow

Figures come from `yosys -p "read_verilog -DSYNTHESIS ...; synth_ecp5 -nowidelut -top tag_engine; stat"` (yosys 0.69) with the files of `tests/unit/tag/ooc.sh`, and TRELLIS_COMB from `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only` (nextpnr 0.11.1). The row of `flow/unit_resources.py` (every file of `rtl/tag` and `rtl/common`) gives 5,780 LUT4 on 464adfa and 5,430 on the last commit, with the other columns as below.

| Commit | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | TRELLIS_COMB |
|---|---:|---:|---:|---:|---:|---:|
| 464adfa (main) | 5,750 | 505 | 4,292 | 306 | 4 | 8,918 |
| part-selects | 5,498 | 497 | 4,236 | 306 | 4 | 8,642 |
| block RAM collisions | 5,427 | 497 | 4,074 | 306 | 4 | 8,571 |
| event width | 5,416 | 497 | 4,050 | 298 | 4 | 8,512 |
| descriptor bank | 5,448 | 497 | 3,792 | 183 | 4 | 7,854 |

The engine's row falls from 6,790 to 6,424 LUT equivalents (LUT4 plus twice CCU2C, the LUT RAM apart), still 1,924 over the estimate, and its packed cells from 8,918 to 7,854, 1,064 fewer. Out of context (`tests/unit/tag/ooc.sh`, 120 MHz core and 107 MHz flash targets):

| Commit | Seed 1 core | Seed 2 core | Seed 1 flash | Seed 2 flash |
|---|---:|---:|---:|---:|
| 464adfa (main) | 122.62 MHz | 125.28 MHz | 149.34 MHz | 147.08 MHz |
| descriptor bank | 123.06 MHz | 133.26 MHz | 132.54 MHz | 132.21 MHz |

## Tests

`tests/unit/tag` passes 23 of 23, `tests/unit/tag_windows` 35 of 35 and `tests/unit/read_window` 22 of 22 on the last commit. With the bank pushing in the settle cycle, as the FIFOs did, `random` failed with three operations of die 11 never completed. A trace showed the die with a chained program and a READ at the head of its other queue, and `window_flush_ok` low from the program's OP_DONE at 12.7 µs to the end of the test at 2.24 ms, so the FLUSH before the READ was never issued. The bank's FIFO pointers and data were correct throughout. The traffic of `random` depends on port timing through its `$urandom` calls, so the later `desc_valid` gave it another sequence, and the push in the commit cycle gives one on which it passes again. The engine of 464adfa with nothing changed but its descriptor push delayed by one core cycle fails `random` with the same three lines, so the failure does not come from the bank. Whether a READ should wait that long behind a window was not settled here, and the sensitivity of `random` to port timing stays open.

`tests/unit/common` passes 40 of 40 with the new bench. `tb_fifo_bank` runs random traffic on eight channels with drifting clocks and resets each side alone in mid traffic. It was seen to fail with three planted faults in a copy of the bank: the head read from the other entry (data_integrity), a channel never full (depth, data_integrity, no_lost_entries), and the head flag not cleared by the hold (reset_holds_ports and four others). The block RAM check of `tb_tag_engine` was seen to fail in `basic` with the status write left high after its cycle.

`TOP_JOBS=2 tests/top/run.sh record_playback record_while_playing program_fail erase_fail reset_core reset_flash power_fail read_late rate_short` passed eight scenarios, and reset_flash failed only with its listed line (DR-40, 16 of 32 frames absent). `flow/lint.sh` passes, and `python3 flow/unit_paths.py` finds 93 chains with none unknown.

The flash clock's worst path is now the bank's head load, from a channel's Gray pointer through the pick of the channel to refill and the LUT RAM read into another channel's head register (7.5 ns). The core clock's worst path runs from the registered context into `act_context` on seed 1 and from `event_channel` into `job_die` on seed 2. On 464adfa they ran from `event_channel` into `table_die` and from `done_request` into `job_die`.

```
Info: Max frequency for clock  'clk_core': 123.06 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock 'clk_flash': 132.54 MHz (PASS at 107.01 MHz)
Info: 	        TRELLIS_COMB:    7854/  83640     9%
Info: 	        TRELLIS_RAMW:     183/  10455     1%
```

## Not done or not checked

The die words stay in LUT RAM. They are 103 bits wide, so block RAM would take three DP16KD for about 32 LUT RAMs (about 190 cells), and the issue job, which reads its die word in the start stage to choose the context address, would need another stage. The event FIFOs stay one per channel, because a shared bank would need a write arbiter on the flash side and would change when `evt_ready` falls. The whole design was not placed and routed, and the routed crossing delays of the bank were not read. The Murphi models were not run, since the job pipeline is unchanged.
