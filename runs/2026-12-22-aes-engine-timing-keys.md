# AES-256-XTS engine timing and round keys in block RAM

`xts_engine` with its datapath was placed and routed alone with `tests/unit/crypt/ooc.sh`, which now has it as a top (`CRYPT_TOPS=xts_engine`), on the same terms as the run record AES-256-XTS units out of context: `synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static` at 120 MHz, seeds 1 and 2. At 464adfa it gave 102.95 and 120.80 MHz.

## Cause

Both seeds ended on wide register groups whose synchronous clear was decoded from deep control logic in the same cycle. Seed 1 ran from the per-word key comparison through the load verdict into the reset of the 512 flip-flops of the expander's copy:

```
Info:   clk-to-q  0.40  0.40 Source words_equal_TRELLIS_FF_Q_1.Q
Info:    routing  2.30  7.78 Net cause_TRELLIS_FF_Q_CE_LUT4_Z_A[2] (93,31) -> (58,38)
Info:    routing  1.47  9.43 Net copy_drop (58,38) -> (66,52)
Info:      setup  0.29  9.71 Source key1_copy_TRELLIS_FF_Q_230.LSR
ERROR: Max frequency for clock 'clk_core': 102.95 MHz (FAIL at 120.00 MHz)
```

Seed 2 ran from the datapath's clear through `drained` into the clear of the 512 stage flip-flops. About 600 endpoints had negative slack on seed 1.

## Fix

The stage clear and the drop of the expander's copy are now registered, a write or a load in the next cycle still winning. The engine's drained flag takes the datapath's empty and busy flags a cycle late and the input offer at once. A stage write is judged on the two causes that can refuse it only. Two later runs moved the worst path into the datapath's issue logic, from a round unit's `out_valid` through the header-word pop into the input FIFO level (119.75 MHz on seed 2), and into the stage enables through the full refusal decode (119.65 MHz on seed 1). The data-result flag is therefore registered from the round units' announcement of the block that leaves in the next cycle.

The forward round keys then moved from LUT RAM to block RAM. `synth_ecp5 -nowidelut -noflatten; stat` on 464adfa gave the row's 308 TRELLIS_DPR16X4 as follows:

| Memory | Size | TRELLIS_DPR16X4 |
|---|---|---|
| round keys, `aes_round` unit 0 | 32 × 128 | 64 |
| round keys, `aes_round` unit 1 | 32 × 128 | 64 |
| input FIFO, `xts_core` | 4 banks of 8 × 35 | 36 |
| output FIFO, `xts_core` | 4 banks of 8 × 34 | 36 |
| tweak queue, `xts_core` | 8 × 128 | 32 |
| round keys, `xts_decryptor` | 16 × 128 | 32 |
| write queue, `xts_decryptor` | 16 × 139 | 35 |
| frame queue, `xts_decryptor` | 16 × 33 | 9 |

Each forward copy is read every cycle at 128 bits, so one copy cannot serve both units, and the storage sets the count. The pack log of seed 1 shows 928 RAM LUTs and 464 RAMW LUTs for the 232 TRELLIS_DPR16X4 of `xts_engine`, six logic cells each. Each forward unit now holds its keys in four DP16KD of 512 × 36 and reads them a cycle ahead, with a register between the block RAM and the XOR. The decryptor's copy stays in LUT RAM, because four more EBR would leave 7 of 208 free.

## Results

`xts_engine` with its datapath, out of context:

| Commit | Seed 1 | Seed 2 | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|---|---|
| 464adfa | 102.95 | 120.80 | 4,139 | 124 | 4,015 | 232 | 16 | 5,869 |
| bc0d059, registered clears and flags | 120.99 | 134.90 | 4,181 | 92 | 3,954 | 232 | 16 | 5,839 |
| 51b0a3e, round keys in DP16KD | 137.34 | 134.19 | 3,903 | 92 | 3,954 | 104 | 24 | 4,793 |

bc0d059 also holds the cleanup of 5631f9a (the engine reads the decryptor's counters directly), which removed the engine's two 32-bit counters, and that step was not placed alone. The move to block RAM saves 1,046 packed logic cells and 128 TRELLIS_DPR16X4 for 8 DP16KD, so the engine's row (with `xts_decryptor`) goes from 308 to 180 TRELLIS_DPR16X4 and from 24 to 32 DP16KD.

The other units of the suite on 51b0a3e, seeds 1 and 2:

| Unit | Seed 1 | Seed 2 | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|---|
| `aes_round` | 192.68 | 187.37 | 537 | 0 | 422 | 0 | 12 |
| `xts_core` | 137.40 | 140.79 | 3,303 | 73 | 2,780 | 104 | 24 |
| `aes_inverse_round` | 172.38 | 170.24 | 831 | 0 | 283 | 0 | 8 |
| `xts_decryptor` | 154.68 | 143.84 | 1,613 | 54 | 1,532 | 76 | 8 |

The datapath still sends back-to-back frames in 889 cycles on average and 892 at most (`tests/unit/crypt`, case `rate` of `tb_xts_core`), within the 924 of AES-256-XTS engine, section Rate and buffering. The changes add no cycle to a frame. A load, zeroize or mode change starts at most one cycle later. `tests/unit/crypt` passed 37 checks with no listed miss on 51b0a3e, and `model/run_tests.sh` 126. The top-level scenarios `encrypted`, `encrypted_leak`, `rate_short` and `record_playback` passed on it (`TOP_JOBS=2 tests/top/run.sh` with these and the two below), and `encrypted_reset` and `encrypted_refused` failed only with their listed lines (DR-58 and DR-59). The whole CI set of `tests/top/run.sh` (`TOP_JOBS=3`, 32 scenarios) then gave 29 passed, 0 failed and the three listed misses DR-40, DR-58 and DR-59.

The whole design, synthesized with `flow/synth.sh` and packed with `flow/pack.sh` on 464adfa and on 51b0a3e:

| Commit | LUT4 | CCU2C | FF | DPR16X4 | DP16KD | TRELLIS_COMB packed |
|---|---|---|---|---|---|---|
| 464adfa | 54,087 | 4,744 | 40,829 | 890 | 189 | 72,082 (86.2 %) |
| 51b0a3e | 53,735 | 4,742 | 40,828 | 762 | 197 | 70,958 (84.8 %) |

The design now takes 1,124 fewer logic cells and 8 more of the 19 free EBR, leaving 11.

The new key-block check of `ooc.sh` failed on bc0d059, whose round keys are still LUT RAM (`xts_engine has 0 DP16KD of round keys, 8 expected`). Not run: seeds 3 and 4, and a place and route of the whole design with these changes.
