# Unit resources of the release candidate

`make resources BUILD=b` was run on a clean clone of cf2785a, the release candidate, and before it on a clean clone of 15ccc90, whose RTL is that of the earlier candidate 8d1dcea. The two differ only in the playback rate limiter's credit, and the tables below are those of cf2785a; 15ccc90 gave 47,352 LUT4, 4,501 CCU2C and 56,354 LUT equivalents for the whole design and 62,943 logic cells after packing, and its Ethernet row was 5,026 LUT4 and 681 CCU2C (6,388 LUT equivalents). `flow/unit_resources.py` synthesized each row of the device budget out of context with `synth_ecp5 -nowidelut` (yosys 0.69), four at a time, beside a synthesis of the whole design through `flow/synth.sh` (921 s on 15ccc90) and its `nextpnr-ecp5 --pack-only`. The units took 12 to 152 s each. The rows and their modules are those of the run record Unit resources against the estimates (2026-12-20): one ONFI channel times eight, and `flash_registers` counted with the register bus. On 15ccc90 the whole design gave the same 47,352 LUT4, 4,501 CCU2C, 34,577 TRELLIS_FF and 164 DP16KD as the synthesis of the ninth place and route.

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
| Gigabit MAC, playback and monitor framing | 1 | 5,012 | 680 | 4,614 | 17 | 74 | 6,372 | 3,000 | 8 |
| Register bus, host port, power-fail sequencer | 1 | 1,519 | 93 | 1,653 | 0 | 0 | 1,705 | 1,400 | 0 |
| Sum of units |  | 48,196 | 4,567 | 34,584 | 164 | 628 | 57,330 | 44,500 | 154 |
| Whole design |  | 47,387 | 4,502 | 34,577 | 164 | 600 | 56,391 |  |  |
| Whole less sum (top-level glue, cross-unit optimization) |  | -809 | -65 | -7 | 0 | -28 | -939 |  |  |
| AES-256-XTS engine (second release) | 1 |  |  |  |  |  |  | 10,000 | 0 |
| Second release estimate |  |  |  |  |  |  |  | 54,500 | 154 |

LUT equivalents are LUT4 + 2 x CCU2C, because a CCU2C fills both LUT4 of a slice. LUT RAM (TRELLIS_DPR16X4) is listed apart and not counted in them.

LFE5U-85F: 83,640 LUT4 in 41,820 slices (Trellis PLC2 tiles and nextpnr), 83,640 FF, 208 DP16KD (nextpnr). AES is taken at its estimate of 10,000 LUTs and 0 RAMs.

| Resource | Whole design | LFE5U-85F | Fill | Left | Fill with AES | Left with AES |
|---|---|---|---|---|---|---|
| LUT equivalents | 56,391 | 83,640 | 67.4 % | 27,249 | 79.4 % | 17,249 |
| TRELLIS_COMB after packing | 62,984 | 83,640 | 75.3 % | 20,656 | 87.3 % | 10,656 |
| TRELLIS_FF | 34,577 | 83,640 | 41.3 % | 49,063 |  |  |
| DP16KD | 164 | 208 | 78.8 % | 44 | 78.8 % | 44 |

```
Info: 	              DP16KD:     164/    208    78%
Info: 	          TRELLIS_FF:   34393/  83640    41%
Info: 	        TRELLIS_COMB:   62984/  83640    75%
Info: 	        TRELLIS_RAMW:     600/  10455     5%
```

## Against the last record

| Unit | LUT equivalents, 29e0ae5 (2026-12-20) | cf2785a | Estimate |
|---|---:|---:|---:|
| Tag engine and completion bitmap | 16,559 | 6,779 | 4,500 |
| Recording index and bad-block table | 6,537 | 4,092 | 1,800 |
| Gigabit MAC, playback and monitor framing | 5,042 | 6,372 | 3,000 |
| Elastic stream buffer and striper | 3,312 | 3,849 | 1,500 |
| Whole design | 64,901 | 56,391 | 44,500 |

Between the two records the tag engine's per-die state, completion bitmap and busy and abort sets, and the index's tables, were moved into RAM. The Ethernet row grew and uses 17 DP16KD against its 8; where its cells went was not broken down in this run. The whole design is 11,891 LUT equivalents (27 %) over the first-release estimate of 44,500 and 164 DP16KD against 154. With the AES engine at its estimate of 10,000 LUTs, the logic cells would be 87.3 % full after packing, 10,656 TRELLIS_COMB left, and the block RAM stays at 78.8 %, since the estimate gives AES no EBR. Whether the second release routes at that fill was not tried.

## Not run or not checked

- The difference between the whole design and the sum of its units (-939 LUT equivalents) was not broken down.
- AES is counted at its estimate only; no AES logic exists.
