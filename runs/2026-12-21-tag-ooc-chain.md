# Tag engine out of context with the chain abort

The flash reset now ends a die's chained program ABORTED when a later PROGRAM of that die is outstanding (Design review, DR-40). The engine keeps a new flag per die for a PROGRAM on the bus (`die_programming`) and clears the chains of those dies before the sweep reads them.

The engine was synthesized with `synth_ecp5 -nowidelut -top tag_engine` (yosys 0.69) together with `tag_ram`, `read_window`, the FIFOs and the synchronizers, and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 --seed N`, seeds 1 and 2. "Before" is the engine of af6ccaf.

The first version cleared the chains in the reset's first cycle from `flash_abort`, `die_busy` and `die_programming`, which put four more inputs into the next-state logic of `die_chain`. It missed 120 MHz on seed 2. The second version registers the set of dies in that first cycle (`chain_drop`) and clears the chains one cycle later, so `die_chain` gains a single registered input. The sweep reads the chains no earlier than the cycle after that, so the aborts are unchanged.

| Run | LUT4 | CCU2C | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| before (af6ccaf) | 5,721 | 505 | 4,256 | 126.34 MHz | 126.79 MHz |
| chains cleared in the first cycle | 5,790 | 505 | 4,272 | 120.55 MHz | 119.12 MHz |
| chains cleared from `chain_drop` (committed) | 5,772 | 505 | 4,288 | 124.24 MHz | 122.06 MHz |

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    4288/  83640     5%
Info: 	        TRELLIS_COMB:    8940/  83640    10%
Info: 	        TRELLIS_RAMW:     306/  10455     2%
Info: Max frequency for clock 'clk_flash': 153.85 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'clk_core': 122.06 MHz (PASS at 120.00 MHz)
```

None of the worst paths runs through the new logic. On both seeds of the committed version the worst path ends at `flush_wanted`, starting at `read_limit` (seed 1) or `reading_count` (seed 2) and running through the carry chain of `flush_read_now` (8.05 and 8.19 ns, 5.71 and 5.80 ns of it routing). The first version's worst paths were `route_die` into the codeword count (seed 1) and the event FIFOs' pointer synchronizers into their read data (seed 2), also outside the new logic, so the loss of 6 to 7 MHz is placement and not depth. The committed version still sits 2 to 5 MHz below the engine of af6ccaf.

Not checked: seed 3 and 4, hold, and the whole design at 90 MHz.
