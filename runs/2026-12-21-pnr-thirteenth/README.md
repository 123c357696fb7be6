# Thirteenth place and route, on the release candidate e1d0c1f

Commit e1d0c1f adds to the twelfth run's 1a7f21f the ingest hold's clock-loss drain (DR-52), the index's bad-block and list writes from flags set a cycle ahead (DR-53), six core and four flash reset copies for the tag engine, and a second completion slice beside the striper. The run was `make synth BUILD=b` and `flow/seeds.sh b/synth b` on a clean `git clone` of e1d0c1f, `--placer static`, no allow-fail or allow-unconstrained option, beside the full-rate runs, a coverage run and the netlist smoke test on 15 cores. Synthesis took 662 s and gave 47,482 LUT4, 34,765 TRELLIS_FF and 165 DP16KD. Every seed placed 63,031 of the 83,640 TRELLIS_COMB cells (75 %) and took 17 to 21 minutes.

| Seed | word (75) | core (90) | flash (80) | eth_rx (125) | eth_tx (125) | mgmt (50) | report |
|---|---|---|---|---|---|---|---|
| 1 | 97.0 | 92.4 | 91.4 | 142.1 | 130.1 | 116.7 | PASS |
| 2 | 103.7 | 84.8 | 90.4 | 140.8 | 146.8 | 105.0 | 1 failure |
| 3 | 97.9 | 95.0 | 95.7 | 142.7 | 132.4 | 116.0 | PASS |
| 4 | 106.9 | 99.9 | 79.7 | 149.3 | 141.9 | 112.4 | 1 failure |

The committed seed and seed 3 met every clock, setup and hold, which is the bar of two seeds of four. Hold was met on every clock of every seed with 0.357 ns or more at the fast corner, and nextpnr reported no hold violation. All 6,979 crossing arcs were bounded and synchronized, and all 163 ports had a pin and a standard. The seeds' reports came from `flow/report.py` of e1d0c1f. The report of c7313c0, which judges a crossing cell by the RTL file that defined it, was then run on the same routed results and also gave 0 failing arcs of 6,979 on every seed.

## Worst paths of the failing seeds

```
seed 2, clk_core, 11.79 ns, 10.05 ns routing
clk-to-q 0.40  0.40 Source index_completion_slice.skid_full_TRELLIS_FF_Q.Q
routing  2.54  2.93 Net index_completion_slice.skid_full (29,60) -> (16,26)
routing  4.15 10.89 Net tag_engine.lane[0].busy_ram.write_data_LUT4_Z_1_C[3] (13,11) -> (58,60)
setup    0.27 11.79 Source tag_engine.read_table_ram.copy[0].memory.0.0$DPRAM_COMB3.WRE
seed 4, clk_flash, 12.54 ns against 12.50 ns, 10.06 ns routing
clk-to-q 0.40  0.40 Source slot_pool.slot_fill_flash_TRELLIS_FF_Q_24.Q
routing  2.77 10.83 Net onfi[6].channel_unit.rb_polled[1]_LUT4_B_Z_LUT4_D_Z[1] (77,33) -> (49,13)
setup    0.29 12.54 Source onfi[6].channel_unit.final_kind[1]_TRELLIS_FF_Q.LSR
```

On seed 2 the index's completion slice was placed at (29,60), away from the engine's lane at (13,11), so the retire still crosses the device between the slice's ready and the lane's write. On seed 4 a flash channel misses by 0.04 ns on the slot fill count through its ready-busy poll decode. Neither was changed after this run.

The placement picture is that of seed 1.

Not checked: the bitstreams were packed but not loaded on a device.
