# Tenth place and route, on the release candidate cf2785a

Commit cf2785a is the ninth run's candidate 8d1dcea with one RTL change: the playback rate limiter holds sixteen frames of credit instead of two (Design review, DR-51), a wider constant in one comparison. The run was `make synth BUILD=b` and `flow/seeds.sh b/synth` on a clean `git clone` of cf2785a (`--placer static`, no allow-fail or allow-unconstrained option), beside the full-rate runs, a coverage run, a unit resources run and the netlist smoke test, on 15 cores. A first `make seeds BUILD=b` failed every seed at once because `flow/seeds.sh` wrote into a `build/` folder that the clone did not have; commit eb9e0f6 makes it write into the folder it is given. Synthesis took 723 s and gave 47,387 LUT4, 4,502 CCU2C, 34,577 TRELLIS_FF and 164 DP16KD. Every seed placed 62,984 of the 83,640 TRELLIS_COMB cells (75 %) and 164 of the 208 DP16KD. Each seed took 32 to 36 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 99.0 | 93.8 | 85.9 | 169.7 | 126.9 | 106.5 | PASS |
| 2 | 87.9 | 87.2 | 88.5 | 156.6 | 136.2 | 107.7 | 1 failure |
| 3 | 99.7 | 76.2 | 93.3 | 157.9 | 144.8 | 119.4 | 1 failure |
| 4 | 99.2 | 94.9 | 85.1 | 164.9 | 140.2 | 96.2 | PASS |

The committed seed and seed 4 met every clock, setup and hold, which is the bar of two seeds of four. On every seed hold was met on every timed clock with 0.357 ns of slack or more at the fast corner and nextpnr reported no hold violation, all 7,179 crossing arcs were bounded and synchronized, and all 163 ports had a pin and a standard. `flow/seeds.sh` reported seeds 1 and 4 with exit 0 and seeds 2 and 3 with exit 1. On 8d1dcea seeds 1, 3 and 4 had met every clock, so the same design with one constant changed moved seed 3 from 97.3 to 76.2 MHz on the core clock: the margin of the core clock depends on the placement that a seed happens to find.

## Worst core paths

Seeds 2 and 3 fail on the same chain: from the core reset copy `core_reset[9]` through the index's completion ready, which the reset gates, into the engine's sweep phase, the striper's completion take, the engine's sweep choice and job die, and on through a lane's busy or done RAM read into a lane's die value (seed 2, 11.47 ns, 9.27 ns of it routing) or into the write enable of the read table (seed 3, 13.11 ns, 11.19 ns routing). On seed 3 the reset copy sat at column 25 and the engine's logic at columns 57 to 64, and the done RAM's output was routed from (64,81) to the read table at (39,41). A register on the index's `cpl_ready`, or a completion taken one cycle after the sweep's choice, would cut the chain. Neither was built in this session.

```
seed 1
clock clk_core: 93.8 MHz against 90 MHz, met
hold clk_core: worst slack 0.357 ns at the fast corner, ..., 35070 endpoints, met
hold: nextpnr reports 0 hold violations
crossings: 7179 arcs, 0 failures
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
seed 3
clock clk_core: 76.2 MHz against 90 MHz, FAIL
 routing 4.45 4.85 Net core_reset[9] (25,14) -> (61,77)
 routing 3.27 12.18 Net tag_engine.lane[2].done_new_LUT4_Z_2_D[0] (64,81) -> (39,41)
 1.92 ns logic, 11.19 ns routing
```

The placement picture is that of seed 1.

Not checked: the bitstream was packed for every seed but not loaded on a device.
