# Sixth place and route, on the merged design

The register slices and reset tree of the fifth run, the engine's read-window pipeline and FLUSH at the typical program time, the sixteen-slot playback and the index and host changes were merged and routed three times, each time from a clean export of the commit named, with `flow/synth.sh` and `flow/pnr.sh` (`--placer static`, no allow-fail or allow-unconstrained option). Hold is judged on the whole design for the first time: `flow/post_route_hold.py` now leaves out the users of the LVDS edge-clock nets, whose bank wires have no pips in nextpnr's routing map (d1a31ca, tried first on a small gearing design that times its 16 fabric endpoints). Every seed of these runs met hold on every clock, with 0.301 ns or more of slack at the fast corner, and nextpnr reported no hold violation.

| Commit, seed | core (90) | flash (80) | word (75) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 9701735, 1 | 81.6 | 88.6 | 102.2 | 155.9 | 123.2 | 112.6 | 2 failures |
| 9701735, 2 | 88.1 | 95.5 | 99.1 | 145.7 | 141.6 | 111.4 | 1 failure |
| 9701735, 3 | 78.1 | 83.4 | 96.7 | 173.6 | 145.5 | 107.4 | 1 failure |
| dd5ddf3, 1 | 88.1 | 90.1 | 98.0 | 137.6 | 111.8 | 104.5 | 2 failures |
| dd5ddf3, 2 | 94.1 | 85.3 | 98.8 | 143.6 | 129.7 | 96.4 | PASS |
| dd5ddf3, 3 | 81.7 | 95.2 | 98.3 | 126.8 | 133.1 | 103.3 | 1 failure |
| dd5ddf3, 4 | 87.0 | 88.2 | 94.6 | 158.0 | 127.7 | 108.4 | 1 failure |
| 82fd516, 1 | 93.6 | 85.8 | 103.0 | 135.0 | 129.7 | 113.9 | PASS |
| 82fd516, 2 | 68.1 | 88.3 | 101.6 | 149.1 | 119.4 | 118.4 | 2 failures |
| 82fd516, 3 | 91.1 | 88.2 | 107.5 | 123.9 | 117.1 | 122.4 | 2 failures |
| 82fd516, 4 | 85.2 | 88.3 | 105.2 | 146.3 | 122.0 | 104.5 | 2 failures |

Every run bounded and synchronized all its crossing arcs (7,089 at 9701735, 7,210 at dd5ddf3, 7,109 at 82fd516) and gave every port its pin and standard. Synthesis of dd5ddf3 gave 46,903 LUT4, 4,463 CCU2C, 34,123 TRELLIS_FF and 162 DP16KD, and 62,392 of the 83,640 TRELLIS_COMB cells were placed (75 %). Synthesis of 82fd516 gave 46,931 LUT4, 4,463 CCU2C, 34,123 TRELLIS_FF and 162 DP16KD, and seed 1 placed 62,418 cells.

## Worst paths

At 9701735 the worst core paths of seeds 1 and 3 ran from the frame slice's full flag through the pool's write slot into its per-slot codeword counters, which commit c7f2a93 moved a cycle later, and seed 2's from a reset copy through the engine's sweep step into its read table's write enable (``rst_core`` was a term of that enable although the reset block overrides it, and dd5ddf3 took it out).

At dd5ddf3 seed 2 met every clock. Its worst core path lies inside the striper's release pick (10.63 ns, 2.70 ns of logic). Seeds 1 and 4 missed the core on the path from the frame slice's full flag through the pool's write address into its free-buffer counter, and 82fd516 counts a taken buffer a cycle later. Seed 3 missed it on a path from the engine's reject flag through the index's completion handling into its tag rows, which crosses from the engine to the index and was not cut. Seed 1 missed eth_tx on the eth_tx reset's fan-out into the MDIO shift register (8.01 ns of 8.95 ns in routing), because that reset has no per-unit copy.

```
dd5ddf3 seed 2
clock clk_core: 94.1 MHz against 90 MHz, met
clock clk_flash: 85.3 MHz against 80 MHz, met
hold clk_core: worst slack 0.357 ns at the fast corner, ..., 34529 endpoints, met
crossings: 7210 arcs, 0 failures
report: PASS (0 failures)
```

## The commit of the final RTL

82fd516 adds to dd5ddf3 the channel's fix of DR-50 (a FLUSH stops only in a cycle without a poll request) and the pool's free-buffer counter a cycle late. Its seed 1, the committed seed, met every clock, setup and hold, with every crossing bounded and every port placed. Seeds 2, 3 and 4 failed, so the release's second passing seed is not there.

- Seed 1: the worst core path runs from the reset hold of the decoded-codeword FIFO through the logic of the event FIFOs into channel 2's event read data (10.68 ns, 8.66 ns of routing).
- Seed 2 (core 68.1 MHz): from the striper's unit state through the frame slice's handshake into the playback's monitor capture and its `monitor_full` flag, with the playback's monitor logic split between columns 35 and 113 (11.96 ns of 14.68 ns in routing). The monitor taps the handshake between the frame slice and the striper, and the chain check does not see it, because it starts at a register of the striper rather than at a unit input. A registered copy of that tap for the monitor would remove it.
- Seed 3: the core met (91.1 MHz). eth_rx missed on the receive MAC's frame decision spread over rows 31 to 67, and eth_tx on the register bus's eth_tx port into the transmit MAC's read data.
- Seed 4 (core 85.2 MHz): from the power-fail sequencer's `pf_stop` across the device into the engine's read-first and FLUSH choices (9.90 ns of 11.73 ns in routing). A local register of `pf_quiesce` in the engine would remove it.

```
82fd516 seed 1
clock clk_core: 93.6 MHz against 90 MHz, met
clock clk_flash: 85.8 MHz against 80 MHz, met
clock clk_eth_rx: 135.0 MHz against 125 MHz, met
clock clk_eth_tx: 129.7 MHz against 125 MHz, met
hold clk_core: worst slack 0.357 ns at the fast corner, ..., met
hold: nextpnr reports 0 hold violations
crossings: 7109 arcs, 0 failures
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
```

The seeds differ by up to 25 MHz on the same netlist, because at 75 % fill the placer still pulls parts of a unit across the device. The next fixes are the monitor's registered tap, a local `pf_quiesce` register, a per-unit copy of the eth_tx reset, and a slice between the engine and the index.

The placement picture is that of 82fd516, seed 1.

Not run: a region constraint (nextpnr-ecp5 0.11.1 ignores REGION and UGROUP in an LPF, as the fifth run found), a per-unit copy of the eth_tx reset, and a slice between the engine and the index.
