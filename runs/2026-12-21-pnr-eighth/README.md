# Eighth place and route, with the seventh run's fixes

The tree of commit 5e13237 (main at 6d75324 with the seventh run's four fixes: the framer's input slice, the MDIO shift register outside the reset, the receive MAC's field strobes a byte ahead and the striper's local stop register) was exported and run with `flow/synth.sh` and `flow/seeds.sh` before the commit was made. Its RTL is that of 5e13237. Synthesis gave 46,974 LUT4, 4,463 CCU2C, 34,397 TRELLIS_FF and 162 DP16KD, and 62,465 TRELLIS_COMB cells were placed (74 %). Each seed took 36 to 41 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 99.3 | 93.2 | 92.9 | 154.2 | 130.5 | 114.6 | PASS |
| 2 | 93.3 | 94.2 | 90.7 | 116.5 | 126.0 | 101.6 | 1 failure |
| 3 | 107.3 | 93.6 | 87.5 | 148.2 | 123.7 | 103.8 | 1 failure |
| 4 | 101.1 | 95.7 | 70.1 | 139.0 | 111.5 | 118.9 | 2 failures |

Every seed met hold on every timed clock (worst slack 0.357 ns at the fast corner, no hold violation from nextpnr), bounded and synchronized its 7,195 crossing arcs and placed every port. The committed seed now meets every clock, and the core met on all four seeds for the first time. The seventh run's failing paths did not come back. Three others appeared, each with most of its delay in routing:

- Seed 2, eth_rx (116.5 MHz): from the RGMII byte register through the start-of-frame compare into the synchronous reset of the receive MAC's byte index and frame totals, spread over rows 32 to 91 (8.58 ns, 7.00 ns of routing). The fix registers the byte with its start-of-frame and preamble tests, so the reset comes from one flip-flop through one LUT.
- Seed 3, eth_tx (123.7 MHz): from the datagram FIFO's pointer synchronizer through the transmit MAC's underrun test into the enable of its 32-bit datagram counter (8.08 ns). The fix counts sent and cut datagrams a cycle after the decision.
- Seed 4, eth_tx (111.5 MHz): from the MDIO phase counter through the shift condition into the enable of the MDIO shift register, which the placer put beside the register port 50 rows from the MDIO logic (8.97 ns, 7.67 ns of routing). The fix raises the shift from a register set on the cycle before.
- Seed 4, flash (70.1 MHz): inside decoder 1's syndrome stage, from its nibble counter through the nibble select, placed at column 9 while the stage sits at column 64, into the syndrome registers and the zero count (14.26 ns, 11.54 ns of routing). The selected nibble drives all 24 syndrome updates. The fix takes the nibble from a register loaded with the byte's high half and then its low half.

```
seed 1
clock clk_core: 93.2 MHz against 90 MHz, met
clock clk_flash: 92.9 MHz against 80 MHz, met
clock clk_eth_tx: 130.5 MHz against 125 MHz, met
crossings: 7195 arcs, 0 failures
report: PASS (0 failures)
seed 4
clock clk_flash: 70.1 MHz against 80 MHz, FAIL
clock clk_eth_tx: 111.5 MHz against 125 MHz, FAIL
```

The placement picture is that of seed 1.

Not checked in this run: the block hold of the ingest and the engine's chain abort, merged after the export, and the four fixes above. They are in the next run.
