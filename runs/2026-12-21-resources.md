# Unit resources of the release candidate

`make resources BUILD=b` was run on a clean clone of 15ccc90, whose RTL is that of the release candidate 8d1dcea. `flow/unit_resources.py` synthesized each row of the device budget out of context with `synth_ecp5 -nowidelut` (yosys 0.69), four at a time, beside a synthesis of the whole design through `flow/synth.sh` (921 s) and its `nextpnr-ecp5 --pack-only`. The units took 12 to 152 s each. The rows and their modules are those of the run record Unit resources against the estimates (2026-12-20): one ONFI channel times eight, and `flash_registers` counted with the register bus. The whole design gives the same 47,352 LUT4, 4,501 CCU2C, 34,577 TRELLIS_FF and 164 DP16KD as the synthesis of the ninth place and route.

## Results

The table is the script's own output, copied unchanged.

| Unit | Count | LUT4 | CCU2C | FF | DP16KD | LUT RAM | LUT equivalents | Estimate LUTs | Estimate RAMs |
|---|---|---|---|---|---|---|---|---|---|
| LVDS ingest, deskew, framing, time stamps | 1 | 2,200 | 359 | 2,230 | 10 | 24 | 2,918 | 2,500 | 8 |
| Elastic stream buffer and striper | 1 | 3,109 | 370 | 2,434 | 115 | 6 | 3,849 | 1,500 | 48 |
| ONFI channel, page buffer, BCH encoder | 8 | 18,232 | 2,040 | 11,760 | 8 | 112 | 22,312 | 20,800 | 72 |
| Tag engine and completion bitmap | 1 | 5,769 | 505 | 4,288 | 4 | 306 | 6,779 | 4,500 | 8 |
| BCH decoder | 2 | 9,083 | 110 | 5,558 | 4 | 18 | 9,303 | 9,000 | 4 |
| Recording index and bad-block table | 1 | 3,272 | 410 | 2,047 | 6 | 88 | 4,092 | 1,800 | 6 |
| Gigabit MAC, playback and monitor framing | 1 | 5,026 | 681 | 4,614 | 17 | 74 | 6,388 | 3,000 | 8 |
| Register bus, host port, power-fail sequencer | 1 | 1,519 | 93 | 1,653 | 0 | 0 | 1,705 | 1,400 | 0 |
| Sum of units |  | 48,210 | 4,568 | 34,584 | 164 | 628 | 57,346 | 44,500 | 154 |
| Whole design |  | 47,352 | 4,501 | 34,577 | 164 | 600 | 56,354 |  |  |
| Whole less sum (top-level glue, cross-unit optimization) |  | -858 | -67 | -7 | 0 | -28 | -992 |  |  |
| AES-256-XTS engine (second release) | 1 |  |  |  |  |  |  | 10,000 | 0 |
| Second release estimate |  |  |  |  |  |  |  | 54,500 | 154 |

LUT equivalents are LUT4 + 2 x CCU2C, because a CCU2C fills both LUT4 of a slice. LUT RAM (TRELLIS_DPR16X4) is listed apart and not counted in them.

LFE5U-85F: 83,640 LUT4 in 41,820 slices (Trellis PLC2 tiles and nextpnr), 83,640 FF, 208 DP16KD (nextpnr). AES is taken at its estimate of 10,000 LUTs and 0 RAMs.

| Resource | Whole design | LFE5U-85F | Fill | Left | Fill with AES | Left with AES |
|---|---|---|---|---|---|---|
| LUT equivalents | 56,354 | 83,640 | 67.4 % | 27,286 | 79.3 % | 17,286 |
| TRELLIS_COMB after packing | 62,943 | 83,640 | 75.3 % | 20,697 | 87.2 % | 10,697 |
| TRELLIS_FF | 34,577 | 83,640 | 41.3 % | 49,063 |  |  |
| DP16KD | 164 | 208 | 78.8 % | 44 | 78.8 % | 44 |

```
Info: 	              DP16KD:     164/    208    78%
Info: 	          TRELLIS_FF:   34393/  83640    41%
Info: 	        TRELLIS_COMB:   62943/  83640    75%
Info: 	        TRELLIS_RAMW:     600/  10455     5%
```

## Against the last record

| Unit | LUT equivalents, 29e0ae5 (2026-12-20) | This run | Estimate |
|---|---:|---:|---:|
| Tag engine and completion bitmap | 16,559 | 6,779 | 4,500 |
| Recording index and bad-block table | 6,537 | 4,092 | 1,800 |
| Gigabit MAC, playback and monitor framing | 5,042 | 6,388 | 3,000 |
| Elastic stream buffer and striper | 3,312 | 3,849 | 1,500 |
| Whole design | 64,901 | 56,354 | 44,500 |

Between the two records the tag engine's per-die state, completion bitmap and busy and abort sets, and the index's tables, were moved into RAM. The Ethernet row grew and uses 17 DP16KD against its 8; where its cells went was not broken down in this run. The whole design is 11,854 LUT equivalents (27 %) over the first-release estimate of 44,500 and 164 DP16KD against 154. With the AES engine at its estimate of 10,000 LUTs, the logic cells would be 87.2 % full after packing, 10,697 TRELLIS_COMB left, and the block RAM stays at 78.8 %, since the estimate gives AES no EBR. Whether the second release routes at that fill was not tried.

## Not run or not checked

- The difference between the whole design and the sum of its units (-992 LUT equivalents) was not broken down.
- AES is counted at its estimate only; no AES logic exists.
