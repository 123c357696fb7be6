# Twelfth place and route, with the completion slices

Commit 1a7f21f adds to 2bdf86e the held recording open and the faster journal word build of the index (DR-43) and the completion slices of the striper and the index with the tag engine's ungated retire. The run was `make synth BUILD=b` and `flow/seeds.sh b/synth b` on a clean `git clone` of 1a7f21f, `--placer static`, no allow-fail or allow-unconstrained option. Synthesis took 691 s and gave 47,265 LUT4, 34,725 TRELLIS_FF and 165 DP16KD. Every seed placed 62,732 of the 83,640 TRELLIS_COMB cells and took 26 to 33 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 108.1 | 95.9 | 85.0 | 157.2 | 145.4 | 119.0 | PASS |
| 2 | 105.6 | 96.2 | 92.9 | 154.6 | 151.3 | 113.9 | PASS |
| 3 | 96.2 | 91.0 | 87.1 | 145.5 | 135.0 | 95.3 | PASS |
| 4 | 107.7 | 86.1 | 85.7 | 138.1 | 154.4 | 95.7 | 1 failure |

Seeds 1, 2 and 3 met every clock, setup and hold, against seed 2 alone in the eleventh run. Hold was met on every clock of every seed with 0.357 ns or more at the fast corner, nextpnr reported no hold violation, all 7,011 crossing arcs were bounded and synchronized, and all 163 ports had a pin and a standard.

## Worst core paths

| Seed | Chain | Delay |
|---|---|---|
| 3 | the index's main state through its close and list decode into the clock enable of `bad_wdata` | 10.99 ns, 8.62 ns routing |
| 4 | the striper's completion slice, placed beside the engine at (65,49), across the device into the striper's release pick at (24,30) and its release queue | 11.62 ns, 9.24 ns routing |

```
seed 4
clk-to-q 0.40  0.40 Source striper_completion_slice.out_word_TRELLIS_FF_Q_5.Q
routing  3.20  3.60 Net striper_cpl_data[25] (65,49) -> (24,30)
setup    0.00 11.62 Source striper.release_queue_TRELLIS_FF_Q_5.DI
2.38 ns logic, 9.24 ns routing
```

The chains through the far reset copy and the owners' readies are gone from every seed. Two changes followed this run: the index takes its bad-block and list writes from flags set a cycle ahead (DR-53), and the striper takes its completions through a second slice beside it. The tag engine's reset copies, made after the eleventh run, also followed.

The placement picture is that of seed 1.

Not checked: the bitstreams were packed but not loaded on a device. The netlist smoke test, coverage and the full-rate set were not run on this netlist.
