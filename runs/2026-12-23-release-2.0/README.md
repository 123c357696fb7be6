# Release run of 2.0

`make release` ran on a clean clone of 849ad29 with an empty HOME and `RELEASE_RATE_JOBS=6`, alone on the machine. It ended with `7 passed, 0 failed, 74 listed misses` after 7,713 s, and 849ad29 is tagged `v2.0`. Every failure line of every part matched its row of `tests/known_misses.tsv`.

| Part | Verdict | Figures |
|---|---|---|
| CI | PASS, 2,052 s | 13 of 13 stages: top level 32 passed with `reset_flash` its listed miss (DR-40), units 1,077 passed with the two listed misses of `tests/unit/onfi` (DR-44), striper faults 17 of 17, mutation 4 passed, model 126 passed, pins 3 passed, xref 2 passed, report 2 passed, unit paths passed |
| Models | PASS, 658 s | seven Murphi models, no error found |
| Seeds | PASS with the listed miss X-23, 4,836 s | seed 4, the committed seed, meets every clock and hold; seeds 1 and 3 miss the core clock, seed 3 also the flash clock, and seed 2 stopped at the limit with 7,267 overused wires |
| Full-rate runs | PASS with listed misses, 3,780 s | as below |
| Netlist | PASS, 3,000 s | `configure`, `record_playback` and `encrypted_load` pass on the netlist |
| Coverage | PASS, 5,003 s | 98.0 % of the RTL (6,664 of 6,803 lines), 92.3 % from the top level and 97.3 % from the unit suites, against 90 % |
| Resources | PASS, 814 s | whole design 51,060 LUT4, 4,078 CCU2C, 650 TRELLIS_DPR16X4, 196 DP16KD, 59,216 LUT equivalents against the 54,500 estimate (+4,716); the engine's row 5,848 LUT equivalents and 32 DP16KD against 10,000; 65,857 of 83,640 packed logic cells (78.7 %) |

## Seeds

| Seed | Routed after | core | flash | eth_rx | eth_tx | word | mgmt |
|---|---|---|---|---|---|---|---|
| 1 | 2,794 s | 80.0 FAIL | 81.3 | 166.8 | 152.6 | 99.8 | 103.6 |
| 2 | stopped at 4,800 s, 7,267 overused wires | | | | | | |
| 3 | 2,067 s | 89.1 FAIL | 71.5 FAIL | 154.8 | 138.7 | 96.8 | 104.3 |
| 4 | 2,305 s | 94.0 | 86.2 | 139.1 | 130.5 | 84.4 | 93.7 |

```
seed 4
clock clk_core: 94.0 MHz against 90 MHz, met
clock clk_flash: 86.2 MHz against 80 MHz, met
crossings: 8904 arcs, 0 failures
hold: nextpnr reports 0 hold violations
pins: 163 ports, 0 without pin or standard
```

Every clock of seed 4 meets its target, hold is met on every clock with 0.357 ns or more at the fast corner, and 8,904 crossing arcs have no failure. The frequencies and the placement of seeds 1, 3 and 4 equal those of the same netlist in the run record Closure candidates of the second release, where the causes of the failed seeds are given. Seed 2 reached 5,492 overused wires at the limit there and 7,267 here, because the router ran beside the other parts. The bar of the committed seed and one other is missed, so the closure stays listed as X-23.

![Placement of seed 4, the engine in #0082c8 and the decryptor in #911eb4](placement.png)

## Full-rate runs

| Scenario | Figure | Verdict |
|---|---|---|
| `rate_typical` | 40.45 MB/s, 175 buffers free at the lowest | pass |
| `rate_maximum` | 22.52 MB/s, below 38 MB/s and the 27.11 MB/s of release 1.0, 166 free | listed miss (DR-46, DR-61) |
| `rate_random` | 37.05 MB/s against 38 MB/s, 140 free | listed miss (DR-63) |
| `rate_pause` | 181 free | pass |
| `rate_journal` | 151 free | pass |
| `rate_power_fail` | done 6,142.5 µs after the input fell, 254 frames played and decrypted before it, 0 dropped | pass |
| `rate_reset_flash` | units 28 to 31 lost of the 16 allowed | pass |
| `rate_clock_loss` | both recordings closed at their last received word (1,051,325 and 1,135,885), 220 free | pass |
| `rate_hold_3600`, `rate_hold_3950` | 197 to 202 and 343 to 350 words lost at each of 27 holds | listed misses (DR-62) |

No other scenario lost a stream word, every frame on flash equalled the model's ciphertext and every played frame the plaintext. The rates equal those of 44c196b, where the stream had no `cipher_slice` and the engine judged writes in their own cycle.

## Out of context

`tests/unit/crypt/ooc.sh` with `CRYPT_TOPS=xts_engine`, on the engine of 94e839d, which 849ad29 keeps, placed the engine with its datapath at 145.52 and 150.24 MHz on seeds 1 and 2 against 120 MHz, where 5915e31 gave 137.34 and 134.19.

## Not met

The CI part took 2,052 s, over the twenty-minute aim, because the top-level stage runs 33 scenarios on the jobs it is given and decides the part's time. The closure of two seeds, playback at maximum and random tPROG and the allocation holds are listed misses with their causes in the Design review.
