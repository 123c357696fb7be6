# Fifth place and route, on register slices between the units and a reset tree

The whole design met every clock but the core on c1d6a66, and both routed seeds failed the core on paths that ran combinationally from one unit through another across the device. Seed 1 (63.3 MHz) went from the core reset through the framer's frame valid, the striper, the pool's ready and back into the framer's buffer address, with 13.43 ns of its 15.80 ns in routing. Seed 2 (62.6 MHz) went from the tag engine's decoded-codeword FIFO through the playback's header decode and its readies back into the engine's completion lanes.

## Chains between the units

`flow/unit_paths.py` reads the RTL into yosys with the hierarchy kept, maps every module to gates and finds, for each instance of `robin_top`, the output bits that depend on an input bit without a register between them. It then joins these arcs through the top level's own wires and gates into chains and fails on any chain that `flow/unit_paths.tsv` does not list with a decision. On the RTL of e9ab818 it found 70 arcs and 69 chains, and on the final RTL 79 arcs and 75 chains, all listed. With the final list it fails on a copy of that RTL whose frame slice is replaced by wires (`framer.rst_core->frame_valid > striper.frame_valid->wr_en > recording_index.slot_wr_ready->slot_wr_en: not in the known list, FAIL`, exit 1).

| Chain at e9ab818 | Decision |
|---|---|
| framer frame valid, striper offer, pool `wr_addr` to `wr_ready`, striper `frame_ready`, framer buffer address (seed 1) | cut: `frame_slice` skid buffer, and the pool's `wr_ready` now comes from its spare register alone |
| engine read data, playback `rd_data`/`rd_header`/`rd_valid` to `rd_ready` and `cpl_ready`, engine lanes (seed 2) | cut: `playback_read_slice` and `playback_completion_slice` |
| playback map request, index `map_valid` to `map_ready` | cut: `map_slice` |
| engine `sub_ready`, gated by the reset, into the playback's slot logic (found in seed 1 of the first run below) | cut: `playback_submission_slice` |
| `rst_core` or `rst_flash` gating a unit's valid or ready (39 chains) | kept, the reset rules require it; each unit now has its own reset copy |
| frame slice, striper offer, journal share of the write port, index `slot_wr_ready` to `slot_wr_en`, pool | kept, three units and one LUT level in the index |
| flash registers' decode into the channel register blocks | kept, one-cycle register accesses |
| framer `stream_ready` from `record_enable`, `stop_request` and `stream_start` | kept, the framer and the ingest FIFO both sit at the left edge |
| channel `ch_rd_turn` to `ch_rd_en` and `desc_data` to `desc_ready` (8 channels each) | kept, the cut would be inside `onfi_channel`; flash met on all six seeds of the last two runs |
| engine `lent_units` to `lend_ready` | kept, a budget compare |
| striper `frame_data` to `wr_data` | kept, data only |

Every slice is a `skid_buffer` of two words, which passes one word per cycle and adds one cycle of latency. The engine counts a codeword as delivered when the read slice takes it, so a completion can reach the playback before the last words of its read. The playback holds `cpl_ready` low during a codeword and while read data waits, so it still sees the data first, and `record_playback`, `record_while_playing` and `second_recording` pass with the slices.

## Reset tree

In the first run with the slices the core reset still started seed 1's worst core path and every seed's worst flash path. Its routing alone took 5.55 ns (core) and 5.66 ns (flash), because synthesis of the flattened design merges the reset gating of different units into shared LUTs, which then sit between units far apart. Each unit now takes its own copy of `rst_core` and `rst_flash`, a flip-flop set asynchronously by the synchronizer and cleared on the next edge (`(* keep *)` on its always block, since yosys otherwise merges the copies). All copies of a domain release on the same edge, one cycle after the synchronizer, so the units still leave reset together.

```
first run, seed 1:  Source clock_reset.core_reset_sync.reset_hold_TRELLIS_FF_Q.Q
                    routing  5.55  5.95 Net journal_fill_held_slot_LUT4_C_Z_..._LUT4_D_Z[0] (14,29) -> (97,69)
                    ... playback.activate ... setup playback.slot_received[6]_TRELLIS_FF_Q_1.LSR
                    2.12 ns logic, 12.42 ns routing
first run, seed 1:  Source clock_reset.flash_reset_sync.reset_hold_TRELLIS_FF_Q.Q
                    routing  5.66  6.06 Net rst_flash (17,28) -> (87,81)
                    1.22 ns logic, 11.82 ns routing
```

## Out of context

| Module | Commit | Clock (target) | Fmax |
|---|---|---|---|
| `skid_buffer`, 34 bits (`tests/unit/common/ooc.sh`) | 6bbedb5 | 120 MHz | 529.4 MHz |
| `slot_pool` (`tests/unit/stripe/ooc.sh`) | 6bbedb5 | core 120, flash 107 MHz | 130.9, 126.0 MHz |
| `striper`, unchanged RTL | 6bbedb5 | 120 MHz | 120.6 MHz |
| `slot_pool` | c7f2a93 | core 120, flash 107 MHz | 130.2, 120.0 MHz |

At 6bbedb5 the pool's own worst path ran from the new ready through the spare refill into the free list's read address (7.6 ns). The estimate after placement of c7f2a93 put the pool's flash side at 101.1 MHz, and the routed figure is 120.0 MHz. `tests/unit/stripe/ooc.sh` had judged both and so failed that run, and it now judges the routed figures only.

## Whole design

Each run used `flow/synth.sh` and `flow/pnr.sh` (`--placer static`, no allow-fail or allow-unconstrained option) on one core per seed, the three seeds side by side.

| Commit, seed | core (90) | flash (80) | word (75) | eth_rx (125) | eth_tx (125) | mgmt (50) | crossing arcs | time (s) |
|---|---|---|---|---|---|---|---|---|
| c1d6a66, 1 (before) | 63.3 | 79.6 | 94.0 | 133.2 | 129.3 | 116.1 | 7,110 | 2,417 |
| c1d6a66, 2 (before) | 62.6 | 82.6 | 90.7 | 173.8 | 143.4 | 117.2 | 7,110 | 2,077 |
| 6bbedb5, 1 | 68.7 | 76.7 | 95.8 | 115.3 | 128.6 | 119.5 | 7,030 | 2,650 |
| 6bbedb5, 2 | 73.6 | 82.5 | 92.3 | 137.9 | 122.9 | 125.4 | 7,030 | 2,437 |
| 6bbedb5, 3 | 70.0 | 83.6 | 94.6 | 142.4 | 130.9 | 94.4 | 7,030 | 2,309 |
| 29fa0ab, 1 | 75.9 | 91.1 | 102.6 | 134.2 | 126.3 | 117.5 | 7,130 | 2,100 |
| 29fa0ab, 2 | 77.9 | 91.2 | 97.0 | 138.1 | 119.0 | 100.3 | 7,130 | 2,083 |
| 29fa0ab, 3 | 80.8 | 86.9 | 103.0 | 138.6 | 141.6 | 110.0 | 7,130 | 2,112 |
| c7f2a93, 1 | 74.6 | 85.9 | 95.5 | 113.6 | 120.6 | 105.4 | 7,039 | 1,913 |
| c7f2a93, 2 | 82.7 | 91.3 | 77.1 | 120.4 | 113.2 | 100.7 | 7,039 | 1,973 |
| c7f2a93, 3 | 77.6 | 91.1 | 105.9 | 167.2 | 115.1 | 114.7 | 7,039 | 1,908 |

Figures are in MHz. 6bbedb5 holds the slices and the pool's registered ready, 29fa0ab adds the reset tree and the submission slice, and c7f2a93 the pool's late codeword count and spare refill. The 29fa0ab netlist was built from the working tree before that commit (`6bbedb5-dirty`) and the c7f2a93 netlist at ceb355b, each with the same RTL as the commit named. Every crossing arc was bounded and synchronized and every port had its pin and standard on every run.

The placement picture (`placement.png`) is that of c7f2a93, seed 2.

Synthesis gave 44,652 LUT4 and 33,137 flip-flops at 6bbedb5, 44,787 and 33,277 at 29fa0ab and 45,127 and 33,282 at c7f2a93, against 44,571 and 32,860 at 4f355ca.

With the slices and the reset tree the core's worst path on seeds 1 and 2 lies inside the tag engine's read windows, from the scan register through the `done_time` LUT RAM and two carry chains into `flush_fits` (13.17 ns on seed 1, 4.98 ns logic). On seed 3 it ran from the striper's unit state through the frame slice's offer and the write-port select, 2.84 ns of routing to the pool's slot bookkeeping at the left edge, and into the pool's per-slot codeword counter (12.38 ns). Commit c7f2a93 moved that counter a cycle later and delayed the spare refill by a cycle, so the striper's offer no longer reaches the free list's address either. On c7f2a93 the read windows set seed 2 (12.10 ns, 82.7 MHz, the best core figure so far). Seed 1 ran from the engine's decoded FIFO through its read router into the index's read-data handling (13.41 ns, 11.57 ns of it routing, with the index at (28,39) and the engine at (78,65)), and seed 3 from `power_fail.pf_stop` at (15,8) with 3.97 ns of routing into the striper's release pick (12.88 ns).

```
29fa0ab seed 1  Source tag_engine.read_window.scan_TRELLIS_FF_Q_1.Q
                setup  0.00 13.17 Source tag_engine.read_window.flush_fits_TRELLIS_FF_Q.DI
                4.98 ns logic, 8.19 ns routing
29fa0ab seed 3  Source striper.unit_state_TRELLIS_FF_Q_1.Q
                routing  2.84  5.94 Net pool_wr_slot[1] (47,32) -> (7,18)
                setup  0.00 12.38 Source slot_pool.allocated[12]_TRELLIS_FF_Q_4.DI
                2.70 ns logic, 9.69 ns routing
```

## Tests

`tests/unit/common` (28 passed, with the new skid buffer testbench, which also caught a planted fault that dropped the held word) and `tests/unit/stripe` (23 passed at c7f2a93) pass. The top-level CI set passed each of its first 15 scenarios on 6bbedb5 and on 29fa0ab, `reset_core` and `reset_flash` among them, and each run was then stopped for the next netlist, which also ended 29fa0ab's `reset_eth_rx` part way. On c7f2a93 (built at ceb355b) all 20 scenarios were run: 19 passed, and `rate_short` missed only its listed playback rate (20.24 MB/s against 40 MB/s). `record_while_playing` and `second_recording` first failed because a runner stopped earlier went on with its scenarios into the same folders, and they were run again alone. The same `rate_short` counted 1,088 buffer waits with at least 311 buffers free, because the pool then counted its refill cycle as a wait. Commit 7e77825 counts a wait only while no buffer is free. The stripe suite passed on it (23 passed), and it was neither routed nor run at the top level, since it touches only that counter. `tests/unit/ingest` passed (27 passed) and `flow/lint.sh` passed on the final RTL.

## Region constraints

nextpnr-ecp5 0.11.1 does not act on `REGION` or `UGROUP` in an LPF. It parses such lines without a message, and it does the same for a made-up keyword, so a region written into `constraints/robin_top.lpf` would have no effect and none was committed. The Python API (`ctx.createRectangularRegion` and `ctx.constrainCellToRegion` in a `--pre-place` script) was accepted out of context on the skid buffer, but `flow/pnr.sh` has no pre-place hook, and the remaining worst paths are the logic depth of the read windows rather than a spread placement, so no region was tried on the whole design.

## Not run or not met

- The core clock is not met on any seed. The best figure is 82.7 MHz (c7f2a93, seed 2). The read-window path of the tag engine (`scan` through `done_time` into `flush_fits`) sets two of the last three seeds and needs a register inside the engine. The engine's read data for the index (owner 2) and the power-fail stop into the striper are the next cross-unit paths, and neither was cut.
- eth_tx misses on every seed of c7f2a93 (120.6, 113.2 and 115.1 MHz), on the register bus's eth_tx port address into the transmit MAC's register read data and on the eth_tx reset into the MDIO shift register, and on seed 2 of the two earlier runs. eth_rx misses on seeds 1 and 2 of c7f2a93 and seed 1 of 6bbedb5 inside the receive MAC. Neither clock's logic was changed, so these follow the placement, and c1d6a66 met both on its two seeds.
- Only the core and flash resets were given copies. The eth_tx reset into the MDIO shift register set seed 3's eth_tx path on c7f2a93.
- The whole-design route of c7f2a93 is not better than that of 29fa0ab on every clock, and only three seeds of each were run.
- Hold was not judged on any run. The hold script still stops at the LVDS edge clock (`wire X0/Y53/BNK_ECLK0 of net clk_bit$eclk6_0 (driven by TRELLIS_ECLKBUF) is not routed`).
- The list of chains is judged at port level, so a chain made of two arcs on different bits of one port is reported although no single bit runs through both. Paths that run from one unit's register through its own logic into the next unit's logic, without passing an arc, are not chains and are found only in the route.
