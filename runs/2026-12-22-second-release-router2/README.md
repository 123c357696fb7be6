# Second release with router2, and where it congests, on 464adfa

The first place and route of the second release stopped with 54,763 overused wires after about 40 minutes of router1 (run record First place and route of the second release, on 6c0a4a5). This run asked whether the negotiated-congestion router (`--router router2`) routes the same netlist, and where the congestion lies. `flow/synth.sh` made 54,087 LUT4, 40,829 TRELLIS_FF and 189 DP16KD from 464adfa, which pack into 72,082 TRELLIS_COMB and 890 TRELLIS_RAMW. nextpnr-ecp5 0.11.1 placed it with `--placer static` on seeds 1 and 3 and routed with router2, and a third run on seed 1 wrote router2's congestion heatmaps (`--router2-heatmap`) with the placement taken by a `--pre-route` script.

| | seed 1 | seed 3 |
|---|---|---|
| placer's estimate, clk_core | 57.99 MHz | 65.38 MHz |
| placer's estimate, clk_flash | 55.79 MHz | 80.04 MHz |
| placer's estimate, clk_eth_tx | 101.70 MHz | 100.88 MHz |
| router2, overused wires at iterations 5, 10, 20 | 23,292, 19,700, 32,258 | 22,068, 16,310, 27,562 |

```
Info:     iter=10 wires=1399320 overused=19700 overuse=20184 archfail=NA   (seed 1)
Info:     iter=20 wires=1445337 overused=32258 overuse=33404 archfail=NA   (seed 1)
Info:     iter=10 wires=1387452 overused=16310 overuse=16649 archfail=NA   (seed 3)
Info:     iter=22 wires=1439532 overused=29827 overuse=30717 archfail=NA   (seed 3)
```

Router2 did not converge either. Its overuse fell to 16,310 and 19,700 by the tenth iteration and then rose again to about 30,000 by the twentieth, so both runs were stopped and no timing report, crossing check or placement picture exists. The same netlist with router1 on seeds 1 and 2 still had 85,195 and 61,482 overused wires after about 15 minutes of routing.

The heatmap of the ninth iteration (19,144 overused wires) places the congestion in the lower left quarter of the device. Summed over the nets of each unit, the engine takes 30.0 % of the overuse, the BCH decoders 19.3 %, playback 9.6 %, the decryptor 9.2 %, the index 5.9 %, the Ethernet MAC 4.7 %, the tag engine 2.9 % and the eight ONFI channels together 1.1 %. The static placer spreads the logic evenly (every four-by-four block of tiles holds 70 to 99 % of its logic cells), so the engine, the decryptor and playback, which all pull towards the framer and the Ethernet pins on the left, land among the decoders in the lower left, where the wiring-dense S-box outputs, MixColumns and round-key RAM of the engine meet the decoders' Galois-field logic.

| Congestion by 8 x 8 tiles, lower rows (x to the right) | x 0-7 | 8-15 | 16-23 | 24-31 | 32-39 | 40-47 | 48-55 | 56-63 | 64-71 | 72-79 |
|---|---|---|---|---|---|---|---|---|---|---|
| y 64-71 | 232 | 533 | 867 | 1,176 | 1,378 | 1,129 | 541 | 320 | 204 | 116 |
| y 72-79 | 519 | 1,058 | 1,184 | 1,547 | 1,698 | 1,352 | 805 | 149 | 64 | 66 |
| y 80-87 | 968 | 1,645 | 1,123 | 1,406 | 1,219 | 1,057 | 695 | 114 | 58 | 231 |
| y 88-94 | 401 | 968 | 527 | 456 | 256 | 266 | 343 | 106 | 110 | 514 |

Columns 80 to 127 stay below 320 in every row. Changing the router does not cure a fill of 86 % with this much wiring-dense logic in one corner, so the next steps are to take cells out of the units over their estimates and the engine's round-key LUT RAM, and then to give the engine, the decryptor and the decoders regions apart from each other.

## Other placers, regions and wide LUTs on the same netlist

Three more runs on the netlist of 464adfa tried to spread the wiring-dense units apart before any area was recovered, each on seed 1 with router2.

| Run | Result |
|---|---|
| heap placer, no regions | placed in 463 s; router2 overuse fell to 14,357 at iteration 11 and rose to 17,496 by iteration 16, stopped |
| static placer, `xts_engine` in x 70 to 110, y 36 to 72 and `xts_decryptor` in x 36 to 72, y 0 to 30 (`flow/regions.py`, 9,793 and 3,779 cells) | the static placer's spreading ran to iteration 703 with 10.6 % of the logic cells still overlapping and its strict legaliser ran for more than 40 minutes without finishing, stopped |
| heap placer with the same regions | `ERROR: Unable to find legal placement for cell 'xts_decryptor.tweak_offer_LUT4_B_Z_LUT4_D'` after 17,166,418 attempts |

At 86 % fill a region leaves too little room for the cells that other units already put there, so regions were set aside until the fill falls. Synthesis without `-nowidelut` gave 54,740 LUT4, 4,940 PFUMX and 72,727 packed logic cells, 645 more than with it, so `-nowidelut` stays.
