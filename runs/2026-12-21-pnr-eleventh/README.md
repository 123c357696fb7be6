# Eleventh place and route, on the rate limiter of two units

Commit 2bdf86e is the release candidate cf2785a with one RTL change: the playback rate limiter's credit constant grows from sixteen to thirty-two frames (run record Rate limiter credit of two units). The run was `make synth BUILD=b` and `flow/seeds.sh b/synth b` on a clean `git clone` of 2bdf86e, with `--placer static` and no allow-fail or allow-unconstrained option, beside four unit-level jobs. Synthesis took 785 s and gave 47,398 LUT4, 34,577 TRELLIS_FF and 164 DP16KD. Every seed placed 62,985 of the 83,640 TRELLIS_COMB cells and took 29 to 31 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 88.9 | 79.4 | 85.1 | 144.7 | 137.6 | 105.4 | 1 failure |
| 2 | 91.7 | 91.6 | 92.0 | 138.9 | 147.2 | 105.1 | PASS |
| 3 | 103.0 | 88.4 | 86.6 | 154.4 | 145.7 | 105.9 | 1 failure |
| 4 | 95.4 | 89.4 | 88.3 | 139.1 | 128.4 | 111.0 | 1 failure |

Only seed 2 met every clock, so the bar of two seeds of four is missed on this netlist, although cf2785a met it on seeds 1 and 4 and the change is one constant of 36 bits. Hold was met on every clock of every seed with 0.357 ns or more at the fast corner, and all 7,179 crossing arcs were bounded and synchronized.

## Worst core paths

Each failing seed fails on a different chain, and in each most of the delay is routing:

| Seed | Chain | Delay |
|---|---|---|
| 1 | the tag engine's reset copy `core_reset[9]` at (24,21), through the read window's reset term, `commit` and `act_reject`, into the reset of `reject_pending` | 12.60 ns, 11.20 ns routing |
| 3 | `reject_pending` through the engine's completion data mux into the striper's completion decode and its release pick | 11.31 ns |
| 4 | the index's main state through its close and list decode into the clock enable of `bad_wdata` | 11.18 ns, 8.99 ns routing |

```
seed 1
clk-to-q 0.40  0.40 Source core_reset_tree.tree[9].hold_TRELLIS_FF_Q.Q
routing  4.89  5.29 Net core_reset[9] (24,21) -> (89,64)
routing  1.46  7.89 Net tag_engine.commit (88,60) -> (63,59)
routing  2.16 10.23 Net tag_engine.act_reject_LUT4_C_Z[3] (63,59) -> (40,38)
routing  1.90 12.31 Net tag_engine.reject_pending_TRELLIS_FF_Q_LSR (40,38) -> (23,21)
seed 4
routing  1.52  9.66 Net recording_index.list_write_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_A_Z[0] (43,45) -> (31,57)
setup    0.00 11.18 Source recording_index.bad_wdata_TRELLIS_FF_Q_17.CE
```

The engine takes one reset copy whose sinks span the device, so nextpnr places it far from most of them, and its combinational reset terms carry that distance into the engine's decisions. The completion slices merged after this run register the engine's completion data and the owners' readies, which cuts the chain of seed 3 and the earlier chain of seeds 2 and 3 of the tenth run. The chains of seeds 1 and 4 are not cut by them.

The placement picture is that of seed 1.

Not checked: the bitstreams were packed but not loaded on a device. The netlist smoke test, coverage and the full-rate set were not run on this netlist.
