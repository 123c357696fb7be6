# Fourth place and route, on the codeword buffer pool and the read windows

The whole design was placed and routed on the design with the codeword buffer pool, the read windows, the tag engine's storage in RAM, eight playback reads and the ONFI channel's encoder stage. Both runs took clean exports of the commit named, `flow/synth.sh` and `flow/pnr.sh` (`--placer static`, no allow-fail or allow-unconstrained option). Synthesis gave 44,571 LUT4, 4,302 CCU2C, 32,860 TRELLIS_FF and 154 DP16KD at 4f355ca, against 56,233 LUT4 and 4,334 CCU2C at the third run.

| Figure | Third run (3ebcf6e, seed 1) | First route (b35bc80, seed 1) | 4f355ca, seed 3 | 4f355ca, seed 2 |
|---|---|---|---|---|
| TRELLIS_COMB | 70,608 (84 %) | 58,987 (70 %) | 59,592 (71 %) | 59,592 (71 %) |
| core, 90 MHz | 73.1 MHz | 69.7 MHz | 56.0 MHz | 59.4 MHz |
| flash, 80 MHz | 76.4 MHz | 85.2 MHz, met | 65.4 MHz | 67.6 MHz |
| word, 75 MHz | met | 92.1 MHz, met | 83.8 MHz, met | 76.8 MHz, met |
| eth_rx, 125 MHz | 120.1 MHz | 146.7 MHz, met | 140.1 MHz, met | 151.4 MHz, met |
| eth_tx, 125 MHz | met | 127.3 MHz, met | 100.3 MHz | 122.1 MHz |
| mgmt, 50 MHz | met | 94.9 MHz, met | 112.3 MHz, met | 109.4 MHz, met |
| crossing arcs | 6,907, all bounded | not judged (no report) | 7,114, all bounded and synchronized | 7,114, all bounded and synchronized |
| hold | not reported | not judged | not judged (see below) | not judged |
| place and route time | 3,738 s | 2,986 s | 1,716 s | longer, not recorded |

The first route missed only the core clock. Its worst path ran from the index's journal lend request through the late budget into every die's read flags and the deferral counter, and commit 4f355ca registered the budget and the counter. On that commit seed 3 finished first and was worse on three clocks. Its worst core path (17.9 ns) runs from the tag engine's decoded-codeword FIFO through the playback's header decode and ready back into the engine's completion lanes, across the device, because the playback sits at the top left and the engine in the middle. Its worst flash path is the BCH decoder's error-locator loop (``bch_berlekamp``), and its worst eth_tx path a reset synchronizer's LSR. Seed 2 finished later with the same four failures. Seeds 1 and 4 were still routing when this record was written.

The hold check of `flow/post_route.py` stopped on the whole design in both runs. In the first it hid its error, and nextpnr then wrote no report and no bitstream; commit 4f355ca moved it into its own script, so seed 3 shows the error and still has its report and bitstream. The error is `wire X0/Y53/BNK_ECLK0 of net clk_bit$eclk6_0 is not routed`: the edge clock of the LVDS gearing uses dedicated routing that has no pips in nextpnr's routing map. Hold is therefore not judged on the whole design. The next step is to time such nets as clock networks without fabric arcs. 

```
clock clk_core: 56.0 MHz against 90 MHz, FAIL
clock clk_flash: 65.4 MHz against 80 MHz, FAIL
clock clk_eth_tx: 100.3 MHz against 125 MHz, FAIL
crossings: 7114 arcs, 0 failures
hold: unparsed line 'error ... RuntimeError: hold: wire X0/Y53/BNK_ECLK0 of net clk_bit$eclk6_0 is not routed'
pins: 163 ports, 0 without pin or standard
```

## Route of the final RTL

Seed 2 was routed once more on c1d6a66, whose RTL is that of 7615a39, the commit of the full-rate runs (2,077 s). It met every clock but the core: word 90.7, flash 82.6, eth_rx 173.8, eth_tx 143.4 and mgmt 117.2 MHz, and core 62.6 MHz against 90 MHz. All 7,110 crossing arcs were bounded and synchronized and every port had its pin. Its worst core path again starts at the tag engine's decoded-codeword FIFO and runs through the playback. The commit also tried to skip nets on dedicated routing in the hold check, and that change failed on the whole design (`TypeError: 'nextpnrpy_ecp5.PortRefVectorIterator' object is not iterable`), so hold is still not judged; the change was taken back. The placement picture is this route's. Seed 1 of c1d6a66 had not finished when this record was written.

```
clock clk_core: 62.6 MHz against 90 MHz, FAIL
clock clk_flash: 82.6 MHz against 80 MHz, met
clock clk_eth_tx: 143.4 MHz against 125 MHz, met
crossings: 7110 arcs, 0 failures
report: FAIL (2 failures)
```

Not run: a route of the final commit on other seeds (its engine adds the issue job's latched choice and the held window flags after 4f355ca), a region constraint for the playback beside the engine, and hold on any seed.
