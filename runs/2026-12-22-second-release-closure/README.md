# Closure attempts of the second release

After the router2 runs on 464adfa (run record Second release with router2, and where it congests, on 464adfa), area was recovered in seven units on separate branches and merged: the tag engine (1,064 logic cells out of context), the index (59 net after the DR-57 and DR-58 fixes), the Ethernet row (1,501), the striper and pool (1,085), the ONFI channels (about 1,760 for eight) and the engine, whose forward round keys moved from 128 TRELLIS_DPR16X4 into 8 DP16KD (1,124 in the whole design). Each change kept its unit suite and its out-of-context figures, and each unit's run record gives them. Every run below used nextpnr-ecp5 0.11.1 with `--placer static`.

| Netlist | LUT4 | DP16KD | Packed logic cells |
|---|---|---|---|
| 464adfa | 54,087 | 189 | 72,082 (86.2 %) |
| integration of the branches at 9533439 (index and Ethernet area not yet in) | 51,329 | 196 | 66,384 (79.4 %) |
| f9807a7, every branch merged | 51,067 | 196 | 65,818 (78.7 %) |

## Runs

| Netlist, seed, router, regions | Placer's estimate, core and flash | Routing |
|---|---|---|
| 9533439, 1, router2 | 58.6, 64.4 MHz | overuse 14,766 at iteration 9, 22,627 at 18, stopped |
| 9533439, 3, router2 | 67.1, 69.9 MHz | overuse 18,264 at iteration 9, 26,662 at 16, stopped |
| f9807a7, 1, router2 | 58.3, 49.9 MHz | overuse 14,458 at iteration 10, 23,504 at 18, stopped |
| f9807a7, 1, router2, decoders in x 66 to 125 and y 64 to 94, engine in x 18 to 64 and y 58 to 94, decryptor in x 0 to 30 and y 46 to 94 | 64.1, 67.6 MHz | overuse 19,624 at iteration 8, 27,039 at 17, stopped |
| f9807a7, 1, router2, slot pool block RAM in the rows at y 22 and 70 and the right of 82, engine block RAM in the row at y 46 | 49.1, 67.0 MHz | overuse 24,134 at iteration 7, 25,153 at 9, stopped |
| f9807a7, 1, router1 | 58.3, 49.9 MHz | 55,285 arcs left after 2,132 s of routing and 26,873 after 4,631 s, stopped at the limit of 5,400 s |
| f9807a7, 2, router1 | 53.4, 60.9 MHz | 38,283 arcs left after 2,245 s of routing and 8,490 after 4,765 s, stopped at the limit of 5,400 s |

The placer's estimates mean little here. The netlist of v1.0 placed on seed 1 in the same way gives 67.1 MHz core and 50.8 MHz flash before routing, and it met 91.8 and 81.0 MHz after it (run record Release runs of 1.0). What decides closure is whether the router finishes.

Router2 on every placement falls to a least overuse near its tenth iteration and then climbs again. Its heatmap on f9807a7 still gives the engine 33.5 % of the overuse and the decoders 26.2 %, in the bottom rows from x 0 to 63. The placement shows why: the rows of block RAM at y 22 and 46 are almost filled by the slot pool (48 and 45 blocks), so the engine's 24 DP16KD and the decryptor's 8 take the bottom row at y 82, and their logic gathers above it beside the decoders. Moving the engine's block RAM to the row at y 46 and the pool's to the others pulled the engine into the centre (picture below, engine in `#0082c8`) but left router2 with more overuse, because the engine now sits among the tag engine, the pool and the index. Regions for the engine, decryptor and decoders alone did the same.

![Placement with the engine's block RAM in the row at y 46](placement.png)

## Not done

Router1 kept converging where router2 did not: on seed 2 the arcs left fell by about a fifth every 200 s of routing, from 38,283 to 8,490, when the limit stopped it. Both runs ended with status 126 from nextpnr under `timeout` and printed no stop line, which `flow/pnr.sh` now gives by the elapsed time. In the release run on 44c196b router1 routed seed 4 in 2,063 s at 85.1 MHz core and 88.0 MHz flash (run record Release runs of the second release). No run split the slot pool across rows by bank, moved the decoders' block RAM, or tried the decryptor's round keys in block RAM (4 DP16KD, about 190 logic cells).
