# Ninth place and route, on the release candidate

Commit 8d1dcea is the eighth run's four fixes (de7639f) merged with the review-row work: the ingest's block hold (DR-20), the pool's own fill-count port for lent slots (DR-18), the engine's chain abort at a flash reset (DR-40), and the index's ABORTED repeat, COMMAND 2 refusal and kept journal page (DR-25, DR-30, DR-43). Its RTL is that of 2fcba45 and f2bdee9, whose later changes are documents and the netlist test's build. The run was `flow/synth.sh` and `flow/seeds.sh` on a clean `git archive` export of 8d1dcea (`--placer static`, no allow-fail or allow-unconstrained option), beside a CI run on ten cores. Synthesis took 1,057 s and gave 47,352 LUT4, 4,501 CCU2C, 34,577 TRELLIS_FF and 164 DP16KD. Seed 1 placed 62,943 of the 83,640 TRELLIS_COMB cells (75 %) and 164 of the 208 DP16KD. Each seed took 32 to 36 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 107.0 | 92.0 | 86.0 | 148.7 | 133.2 | 97.7 | PASS |
| 2 | 101.0 | 79.4 | 92.7 | 152.7 | 142.6 | 105.8 | 1 failure |
| 3 | 85.7 | 97.3 | 85.9 | 155.8 | 142.4 | 109.6 | PASS |
| 4 | 105.7 | 98.2 | 92.9 | 136.4 | 130.0 | 100.8 | PASS |

The committed seed and seeds 3 and 4 met every clock, setup and hold. On every seed hold was met on every timed clock with 0.357 ns of slack or more at the fast corner and nextpnr reported no hold violation, all 7,195 crossing arcs were bounded and synchronized, and all 163 ports had a pin and a standard. `flow/seeds.sh` ended with seed 1 exit 0, seed 2 exit 1, seeds 3 and 4 exit 0. None of the eighth run's failing paths came back.

## Worst core path

Seeds 1 and 2 have the same worst core path: from the striper's reset copy through the striper's submission valid, which the reset gates, into the engine's submission check and on through the lanes' busy and abort RAM reads into a lane's die value (10.87 ns on seed 1, 12.60 ns on seed 2, about 80 % of it routing). The chain check lists the reset gating of `sub_valid` as kept. On seed 2 the reset copy sat at column 43 and the engine's lanes at column 97. A submission slice between the striper and the engine, or a `sub_valid` from a flip-flop alone, would cut it. Neither was built, because three of the four seeds met every clock.

```
seed 1
clock clk_core: 92.0 MHz against 90 MHz, met
hold clk_core: worst slack 0.357 ns at the fast corner, ..., 35070 endpoints, met
hold: nextpnr reports 0 hold violations
crossings: 7195 arcs, 0 failures
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
seed 2
clock clk_core: 79.4 MHz against 90 MHz, FAIL
```

The placement picture is that of seed 1.

Not checked: the bitstream was packed for every seed but not loaded on a device.
