# Layout of the mended faults closed

## Changes

Five registers or terms take the worst paths of the layout of 2c02147 (run record Faults of release 2.0: last mend and layout) off long wires. The RTL is that of aa3a649.

| Unit | Change | Path it was on, layout of 2c02147 |
|---|---|---|
| `recording_index` | each probe header goes through a register beside the probe (`probe_header_valid`, `probe_header_die`) before its offset compare; the patch `probe-header-register.patch` of the earlier record, against 2c02147 | seeds 1 and 2, 11.71 and 11.23 ns from `port_rd_data` into `probe_run` |
| `striper` | an ABORTED completion joins the releases one cycle later, from `aborted_held` | seeds 3 and 4, 11.78 and 11.56 ns from a core reset leaf through `take_completion` and the release pick into `release_slot` |
| `striper` | `address_last` kept beside `word_address` in place of the compare with 8191 on the write handshake | seed 8, 11.79 ns from `word_address` through the pool's write into `spare_valid` |
| `xts_engine` | the stage enables judge the power fail from the engine's own `power_failed` register | seed 6, 12.84 ns from `pf_stop` (4.62 ns of wire) into `key1_stage` |
| `eth_tx_mac` | the checksum's first step bit has a term of its own, so synthesis no longer shares one flip-flop between it and `stage_start` at the pins | seed 2, eth_tx 8.23 ns with 4.28 ns from `stage_start` to the checksum adder |

Tests for the changes: `tests/unit/stripe` check `address_last` compares the flag with the address in every cycle, and planted fault `address_last_stale` is caught. `tests/unit/eth` counts every transmit cycle in which the step bit and `stage_start` differ. That check failed on a planted wrong step, its first difference at 3,028 ns, and passes on aa3a649 (1,746 starts, 0 differ). A stage write whose access falls in the cycle of the stop's rise is refused with cause 6 and still lands in its stage, which the power fail's clear zeroes (AES-256-XTS engine, section Power fail). No test drives a write in that one cycle.

Unit suites on aa3a649: stripe 30 passed, striper planted faults 20 of 20, crypt 37 passed, index 371 passed, stream 3 passed, eth 98 passed.

## Layout

Synthesis of aa3a649 took 1,338 s: 51,789 LUT4, 4,165 CCU2C, 39,416 TRELLIS_FF, 666 TRELLIS_DPR16X4, 196 DP16KD. `flow/pnr.sh` placed and routed it on seeds 5, 1, 2, 3, 4, 6 and 8 side by side with `PNR_LIMIT=7000`, beside CI and later beside the full-rate runs, the netlist test and coverage. Every routed seed packs 66,898 of 83,640 logic cells (80.0 %) and 196 of 208 DP16KD.

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt | Report |
|---|---|---|---|---|---|---|---|---|
| 8 (committed) | 5,416 s | 94.4 | 92.9 | 146.1 | 169.2 | 96.6 | 110.8 | PASS |
| 3 | 3,995 s | 94.4 | 86.2 | 138.6 | 174.1 | 101.9 | 95.8 | PASS |
| 5 | 5,460 s | 88.2 | 83.9 | 137.1 | 137.1 | 103.1 | 115.7 | FAIL, core |
| 2 | 4,336 s | 85.8 | 87.5 | 120.6 | 143.8 | 95.6 | 117.6 | FAIL, core and eth_tx |
| 6 | 4,276 s | 82.4 | 94.8 | 116.3 | 169.3 | 89.7 | 107.2 | FAIL, core and eth_tx |

All figures are in MHz, against 90 (core), 80 (flash), 125 (eth_tx and eth_rx), 75 (word) and 50 (mgmt). Seeds 1 and 4 stopped at the limit of 7,000 s with 25,528 and 18,308 arcs still to route, with no report.

Every routed seed meets hold with 0.357 ns or more at the fast corner on every clock. Each has 8,899 crossing arcs with 0 failures and 163 ports with their pins and standards. On seeds 8 and 3 the CS_N to `qspi_io` enable path is 3.27 and 5.20 ns, against 38 ns.

Excerpt of `build/pnr-seed8.out`:

```
pnr: nextpnr exit 0 after 5416 s
use TRELLIS_COMB: 66898 of 83640
use DP16KD: 196 of 208
clock clk_word: 96.6 MHz against 75 MHz, met
clock clk_core: 94.4 MHz against 90 MHz, met
clock clk_flash: 92.9 MHz against 80 MHz, met
clock clk_eth_rx: 169.2 MHz against 125 MHz, met
clock clk_eth_tx: 146.1 MHz against 125 MHz, met
clock clk_mgmt: 110.8 MHz against 50 MHz, met
crossings: 8899 arcs, 0 failures
hold clk_core: worst slack 0.357 ns at the fast corner, framer.stream_slice.out_word_TRELLIS_FF_Q_22 -> framer.buffer.0.1_DIA4_TRELLIS_FF_Q.M (depth 0), 51747 endpoints, met
qspi: CS_N to qspi_io[1]$tr_io.T 3.27 ns against 38 ns, met
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
```

Worst paths, from the nextpnr critical path reports:

| Seed | Clock | Path | Delay |
|---|---|---|---|
| 8 | core | `index_completion_slice` output word through the probe's completion offset compare into `probe_run` | 10.59 ns, 7.22 of wire |
| 8 | flash | `slot_pool` fill count (flash copy) into the enable of `onfi[2]`'s `step` | 10.77 ns, 8.57 of wire |
| 3 | core | `tag_engine.slot_free_id` through the release pick into the striper's `release_slot` | 10.60 ns, 7.29 of wire |
| 3 | flash | the tag engine's core reset sync into `onfi[2]`'s `words_queued` | 11.60 ns, 9.58 of wire |
| 5 | core | `index_completion_slice` output word (3.20 ns of wire to the index) through the completion offset compare into `probe_run` | 11.34 ns, 8.00 of wire |
| 2, 6 | core | the index walker's `pair` into `have_defect` | 11.65 and 12.13 ns, 9.17 and 9.94 of wire |
| 2, 6 | eth_tx | the datagram FIFO's read-side reset hold (3.71 and 4.02 ns of wire) into the transmit MAC's `word_missing` | 8.30 and 8.60 ns |

Seed 8 is now committed (`flow/committed_seed`), so seed 3, one of the three others of `flow/seeds.sh` (1, 2 and 3), also meets every clock. The picture is seed 8. The table of the Recorder specification, section Floorplan, was generated from it with `flow/floorplan.py`.

![Placement of seed 8 of aa3a649](placement.png)

## Other parts on aa3a649

The parts of `make release` ran one by one on a clean clone of aa3a649, beside the routers, with the netlist of the layout above:

| Part | Result | Figures |
|---|---|---|
| `make rate` (every recording encrypted) | 8 passed, 0 failed, 2 listed misses, 6,566 s | `rate_typical` 40.45 MB/s, 175 buffers free at the lowest with playback; `rate_maximum` 22.44 MB/s (DR-46, DR-61); `rate_random` 37.05 MB/s (DR-63); `rate_pause`, `rate_journal`, `rate_power_fail` (254 frames decrypted, 0 dropped), `rate_reset_flash`, `rate_clock_loss`, `rate_hold_3600` and `rate_hold_3950` pass |
| `make netlist` | 3 passed, 0 failed, 4,388 s | `configure`, `record_playback` and `encrypted_load` pass on the netlist |
| `make coverage` | PASS, 8,396 s | 97.8 % (6,846 of 6,998 lines), top level 91.5 %, units 97.4 % |
| `make resources` | 1,261 s | whole design 51,789 LUT4, 4,165 CCU2C, 666 TRELLIS_DPR16X4, 60,119 LUT equivalents, 196 DP16KD; sum of units 60,831 against 54,500 |
| `make model` | 812 s | seven models, no error found; a first run beside seven routers and the runs above timed out `messages_windows` at its 300 s wall-time limit |

The striper alone out of context (`tests/unit/stripe/ooc.sh`, seeds 1 and 2 at 120 MHz) gives 119.42 and 117.05 MHz, worst path from `slot` through the release pick into the reset input of `release_slot`; the slot pool gives 136.57 and 132.91 MHz. `flow/seeds.sh` was not run on this netlist.

`.ci/run` on a clean clone of 3bb8a15 (the RTL of 2c02147 with the planted fault of the striper fixed) with an empty HOME, beside the seven routers, passed 14 stages in 3,985 s: top level 31 passed with `clock_dropout` (DR-84) and `reset_flash` (DR-40) failing as listed, units 1,354 passed, striper faults 19 of 19, mutation 4, syncs 331, misses 31. A first CI run of 3bb8a15 was stopped when its synthesis was killed by a stop aimed at another synthesis.

`.ci/run` on a clean clone of 51bdb3d, the commit that brought this record, with an empty HOME, passed 14 stages in 3,206 s: top level 31 passed, units 1,356 passed, striper faults 20 of 20, mutation 4, syncs 331, model 126, misses 31.
