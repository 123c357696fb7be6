# Unit resources against the estimates

Every row of the device budget was synthesized out of context with `synth_ecp5 -nowidelut` (yosys 0.69) and set beside its estimate and beside the whole design. The source was a clean `git archive` export of commit 29e0ae5 in `build/resources/tree`, because the tag engine, index, Ethernet and ONFI sources were being changed in the working tree at the same time. `flow/unit_resources.py` and the `resources` target of commit 36be064 were copied into the export, and the run was `make resources BUILD=/var/cache/robin-ssr/build` from there. The units took 5 min 27 s on four cores. The whole design was synthesized beforehand by `flow/synth.sh` into the same build folder (1,010 s). A repeat with nothing changed kept every result by its content stamp and took 0.9 s, and a later run into an empty folder gave the same table.

Each row is the modules that `robin_top` instantiates for it:

| Row | Modules |
|---|---|
| LVDS ingest | `lvds_ingest`, `framer` |
| Elastic stream buffer and striper | `striper`, `slot_pool` |
| ONFI channel | one `onfi_channel` (CHANNEL 0) with its encoder, times eight |
| Tag engine | `tag_engine` |
| BCH decoder | `bch_decoder_pool`, which holds both decoders |
| Recording index | `recording_index` |
| Gigabit MAC and playback | `eth_mac`, `playback` |
| Register bus, host port, power fail | `clock_reset`, `host_port`, `register_bus`, `power_fail`, `flash_registers` |

The channels differ only in the CHANNEL constant placed in their event words, so one channel was synthesized. `flash_registers` is counted with the register bus, since it decodes the flash-domain end of that bus for all eight channels. The two `sync_bit` instances, the journal's fill-count hold and the clock primitives stay at the top level.

## Results

| Unit | Count | LUT4 | CCU2C | FF | DP16KD | LUT RAM | LUT equivalents | Estimate LUTs | Estimate RAMs |
|---|---|---|---|---|---|---|---|---|---|
| LVDS ingest, deskew, framing, time stamps | 1 | 2,100 | 329 | 2,029 | 8 | 24 | 2,758 | 2,500 | 8 |
| Elastic stream buffer and striper | 1 | 3,050 | 131 | 1,235 | 113 | 0 | 3,312 | 1,500 | 48 |
| ONFI channel, page buffer, BCH encoder | 8 | 17,008 | 2,040 | 11,576 | 8 | 112 | 21,088 | 20,800 | 72 |
| Tag engine and completion bitmap | 1 | 15,181 | 689 | 6,342 | 3 | 201 | 16,559 | 4,500 | 8 |
| BCH decoder | 2 | 9,079 | 110 | 5,550 | 4 | 18 | 9,299 | 9,000 | 4 |
| Recording index and bad-block table | 1 | 5,727 | 405 | 2,969 | 8 | 51 | 6,537 | 1,800 | 6 |
| Gigabit MAC, playback and monitor framing | 1 | 3,830 | 606 | 4,217 | 7 | 68 | 5,042 | 3,000 | 8 |
| Register bus, host port, power-fail sequencer | 1 | 1,513 | 82 | 1,647 | 0 | 0 | 1,677 | 1,400 | 0 |
| Sum of units | | 57,488 | 4,392 | 35,565 | 151 | 474 | 66,272 | 44,500 | 154 |
| Whole design | | 56,233 | 4,334 | 35,046 | 151 | 442 | 64,901 | | |
| Whole less sum | | -1,255 | -58 | -519 | 0 | -32 | -1,371 | | |
| AES-256-XTS engine (second release) | 1 | | | | | | | 10,000 | 0 |
| Second release estimate | | | | | | | | 54,500 | 154 |

LUT equivalents are LUT4 plus two per CCU2C, because a carry cell fills both LUT4 of a slice. LUT RAM (TRELLIS_DPR16X4) is listed apart and left out of them. The whole design is 1,371 LUT equivalents below the sum of its units, so optimization across unit boundaries outweighs the top-level glue. That difference was not broken down. Ports that the top level ties off or leaves open, such as the idle diagnostics owner of the tag engine and each channel's `status`, can only be trimmed in the whole design.

The design is 20,401 LUT equivalents over the first-release estimate of 44,500 before any AES logic. The tag engine (3.7 times its estimate), the index (3.6 times) and the striper with the slot pool (2.2 times) account for 18,608 of that. The ONFI channels and the decoders are within 4 % of theirs. Block RAM totals 151 against 154, split differently from the estimate: the slot pool holds the channels' write buffers (112 DP16KD), each channel keeps one, and the tag engine uses 3 of its 8.

## Against the device

The device figures were read where the tools keep them: 10,455 PLC2 tiles in the Trellis tile grid of the LFE5U-85F, four slices of two LUT4 each, give 41,820 slices and 83,640 LUT4, which matches the TRELLIS_COMB total of `nextpnr-ecp5 --pack-only`. The 208 DP16KD come from the same nextpnr report.

```
Info: 	              DP16KD:     151/    208    72%
Info: 	          TRELLIS_FF:   34862/  83640    41%
Info: 	        TRELLIS_COMB:   70608/  83640    84%
Info: 	        TRELLIS_RAMW:     442/  10455     4%
```

| Resource | Whole design | LFE5U-85F | Fill | Left | Fill with AES | Left with AES |
|---|---|---|---|---|---|---|
| LUT equivalents | 64,901 | 83,640 | 77.6 % | 18,739 | 89.6 % | 8,739 |
| TRELLIS_COMB after packing | 70,608 | 83,640 | 84.4 % | 13,032 | 96.4 % | 3,032 |
| TRELLIS_FF | 35,046 | 83,640 | 41.9 % | 48,594 | | |
| DP16KD | 151 | 208 | 72.6 % | 57 | 72.6 % | 57 |

AES is taken at its estimate of 10,000 LUTs and no block RAM. By count the engine still fits, but the packed design would fill 96 % of the logic cells, and the third place and route already missed the core and flash clocks at 84 %.

## Checks and what was not checked

The script stops with a message when a synthesis fails or a statistics line is missing. Both were shown once. A copy of the tree with a comma removed from the `power_fail` port list failed the register-bus row and the whole design with `rtl/host/power_fail.v:13: ERROR: syntax error, unexpected TOK_INPUT`, and `make resources` exited non-zero after the other rows finished. With the LUT4 line deleted from the tag engine's kept statistics, the run stopped with `stat_tag_engine.txt: no LUT4 line for tag_engine`. Every row's cell lines must also add up to the cell total that yosys states.

Not checked: the units were not placed, so their packed size is not known. The packed TRELLIS_COMB of the whole design exceeds the LUT4, the CCU2C halves and two cells per LUT RAM by about 4,800, and that excess was not traced. Scaling one channel by eight assumes that CHANNEL changes no logic beyond a constant. Both the tag engine alone and the whole design warn that upper bits of `tag_engine.cpl_index` are used but have no driver. They are the unwritten bits above each 9-bit field, read through a variable part-select, and their effect was not examined.
