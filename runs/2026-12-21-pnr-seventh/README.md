# Seventh place and route, after the sixth run's fixes

Commit bc88447 adds to 82fd516 the fixes that the sixth run named: a registered copy of the taken frame words for the playback monitor, a local register of `pf_quiesce` in the engine's scheduling terms, reset copies for eth_tx and eth_rx, registered register ports in front of both MACs, the receive MAC's counters a cycle after its frame decision, and `keep` on the always blocks of the reset copies and synchronizers (with `keep` on the register, yosys had merged the engine's nine FIFO hold synchronizers into one flip-flop). The run was `flow/synth.sh` and `flow/seeds.sh` on a clean `git archive` export of bc88447 (`--placer static`, no allow-fail or allow-unconstrained option). The machine was loaded with unit and top-level simulations during the run. Synthesis took about 15 minutes and each seed 39 to 44 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 98.1 | 87.1 | 97.5 | 140.6 | 115.5 | 110.3 | 2 failures |
| 2 | 101.2 | 90.9 | 98.3 | 124.6 | 128.0 | 98.8 | 1 failure |
| 3 | 108.0 | 92.3 | 85.8 | 148.6 | 137.5 | 104.2 | PASS |
| 4 | 101.4 | 95.2 | 86.7 | 135.6 | 134.5 | 109.1 | PASS |

Synthesis gave 46,885 LUT4, 4,463 CCU2C, 34,310 TRELLIS_FF and 162 DP16KD, and 62,372 of the 83,640 TRELLIS_COMB cells were placed (74 %). Every seed met hold on every timed clock (worst slack 0.301 ns at the fast corner, nextpnr reports no hold violation), bounded and synchronized all 7,179 crossing arcs and gave all 163 ports a pin and a standard. The sixth run's failing paths (monitor tap, `pf_quiesce` into the engine, the MACs' register ports and frame decision) did not come back on any seed. Two other seeds met every clock, and the committed seed did not.

## Worst paths

- Seed 1, core (87.1 MHz): from the ingest FIFO's block RAM output (`stream_start`, 4.26 ns clock to output) through the framer's ready back into the FIFO's read pointer increment and read address (11.48 ns). The framer decides from the head word whether to take it, so the ready depends on the RAM output. The fix registers the stream at the framer's input with a skid buffer, so the FIFO sees a ready from flip-flops.
- Seed 1, eth_tx (115.5 MHz): from the eth_tx reset copy through the MDIO master's load condition into the clock enable of its 32-bit shift register (8.66 ns, 7.72 ns of it routing), with the MDIO logic split between column 6 and column 20. The shift register's enable included the reset. The fix moves the shift register into a block without reset, since its content matters only while a frame is active.
- Seed 2, eth_rx (124.6 MHz): from the receive MAC's byte index through the decode of the field positions into the clock enables of the header fields, the command word among them, placed 50 rows away (8.02 ns). The fix decodes each field position a byte ahead into a register, so each enable is the registered strobe and the receive qualifier.
- Seeds 2, 3 and 4, next core path (10.5 to 11.0 ns): from the power-fail sequencer's `pf_stop`, beside the host port, across the device into the striper's release queue. The fix gives the striper a local register of the stop. The stop is asynchronous to the stream, so a cycle later changes no outcome.

```
seed 1
clock clk_core: 87.1 MHz against 90 MHz, FAIL
clock clk_eth_tx: 115.5 MHz against 125 MHz, FAIL
seed 3
clock clk_core: 92.3 MHz against 90 MHz, met
crossings: 7179 arcs, 0 failures
hold: nextpnr reports 0 hold violations
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
```

The placement picture is that of seed 3.

Not checked: the four fixes were not routed in this run. They are in the next one.
