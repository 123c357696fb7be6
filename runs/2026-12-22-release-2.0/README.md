# Release runs of the second release

`make release` ran on a clean clone of 44c196b with an empty HOME and `RELEASE_RATE_JOBS=6`, beside one place and route of f9807a7 (the same RTL) and, from 19:45, a CI run of f340d82. The run ended with `3 passed, 4 failed, 70 listed misses`, so `v2.0` is not tagged. An earlier start on 95f36d4 was stopped in its CI part, because the merge of the index fix had kept the DR-57 row of the known misses although its case passes; 44c196b drops it.

| Part | Verdict | Figures |
|---|---|---|
| CI | FAIL, 2,211 s | 12 of 13 stages passed: units 1,077 passed, striper faults 17 of 17, mutation 4 passed with M6 caught in `rtl/crypt/xts_core.v`, model 126 passed, pins 3 passed. The top level gave 31 passed and `reset_flash` its listed miss (DR-40), and `icarus_reset` failed to elaborate, because `tests/top/tb_top_x.sv` still sampled `media_register_write`, which the settlement of X-21 removed |
| Models | PASS, 657 s | seven Murphi models, no error found |
| Seeds | FAIL, 4,801 s | seeds 1 to 3 stopped at the limit of 4,800 s with 32,069, 23,079 and 96,656 overused wires, listed under X-23; seed 4 routed in 2,063 s and is described below |
| Full-rate runs | FAIL, 4,058 s | `rate_random` 37.05 MB/s below 38 MB/s, not listed (now DR-63); the others as below |
| Netlist | PASS, 3,064 s | `configure`, `record_playback` and `encrypted_load` pass on the netlist, with the S-box contents checked in 24 DP16KD |
| Coverage | FAIL, 5,451 s | 98.0 % of the RTL (6,647 of 6,786 lines), 92.3 % from the top level and 97.3 % from the unit suites, against 90 %; the part fails because its top-level run includes `icarus_reset`, which failed as in CI |
| Resources | PASS, 767 s | whole design 51,067 LUT4, 4,078 CCU2C, 642 TRELLIS_DPR16X4, 196 DP16KD, 59,223 LUT equivalents against the 54,500 estimate (+4,723); the engine's row 5,814 LUT equivalents and 32 DP16KD against 10,000; 65,818 of 83,640 packed logic cells (78.7 %) |

## Seed 4

Seed 4 is the first placement of the second release that routed. It misses the core clock by 5.5 %, meets every other clock and hold, and fails the crossing check on 130 arcs.

```
clock clk_word: 103.5 MHz against 75 MHz, met
clock clk_core: 85.1 MHz against 90 MHz, FAIL
clock clk_flash: 88.0 MHz against 80 MHz, met
clock clk_eth_rx: 125.8 MHz against 125 MHz, met
clock clk_eth_tx: 136.7 MHz against 125 MHz, met
clock clk_mgmt: 111.8 MHz against 50 MHz, met
crossings: 37416 arcs, 130 failures
hold: nextpnr reports 0 hold violations
pins: 163 ports, 0 without pin or standard
```

The worst core path (11.76 ns) starts at the register bus address, decodes a write to the engine's block, passes the framer's open offer and playback's start into the engine's mode and power-fail clear terms, and ends at the enable of `xts_engine.key1_copy`. 122 of the crossing failures are arcs from `eth_mac.command_bridge.request_data`, the handshake bridge that now carries control datagrams from eth_rx to core, through the same playback-start logic into `key1_copy` and `key2_copy`, at 8.04 to 8.31 ns against the 8 ns bound. The other 8 run from the LUT RAM of the tag engine's shared descriptor store (`tag_engine.desc_bank`) into each ONFI channel's logic, and the check does not count that store as a crossing structure. Both are new with the area changes and are listed as DR-64 and DR-65.

![Placement of seed 4, the engine in #0082c8 and the decryptor in #911eb4](placement.png)

## Full-rate runs

| Scenario | Figure | Verdict |
|---|---|---|
| `rate_typical` | 40.45 MB/s, 175 buffers free at the lowest | pass |
| `rate_maximum` | 22.52 MB/s, below 38 MB/s and the 27.11 MB/s of release 1.0 | listed miss (DR-46, DR-61) |
| `rate_random` | 37.05 MB/s against 38 MB/s | FAIL, not listed (DR-63) |
| `rate_pause` | 181 free | pass |
| `rate_journal` | 151 free | pass |
| `rate_power_fail` | done after 6,142.5 µs, 254 frames played and decrypted before the power fail, 0 dropped | pass |
| `rate_reset_flash` | units 28 to 31 lost of the 16 allowed | pass |
| `rate_clock_loss` | both recordings closed at their last received word (1,051,325 and 1,135,885), 220 free | pass |
| `rate_hold_3600`, `rate_hold_3950` | 197 to 200 and 343 to 348 words lost at each hold | listed misses (DR-62) |

`rate_random` reached 40.96 MB/s on 464adfa in the run record Full-rate runs with encryption, and the commits between changed playback, the tag engine and the slot pool. Which of them lowered it was not found.

## After the run

f340d82 samples the engine's 13 remaining controls in the four-state run, and `.ci/run` on a clean clone of it with an empty HOME gave `13 passed, 0 failed` in 2,511 s beside the release parts. A release run of one commit with `rate_random`, the crossing arcs and the core clock resolved or listed is still to be made.
