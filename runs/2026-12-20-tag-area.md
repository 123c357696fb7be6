# Tag engine storage in RAM

The tag engine of 29e0ae5 held its 512-bit busy, completion and abort sets and every per-die field in flip-flops, read and written through variable indices. Synthesis gave 15,181 LUT4 and 689 CCU2C (16,559 LUT equivalents against the 4,500 of the estimate), and the worst path of every run before this one ran through one of those index decodes or 16:1 reads.

The engine now keeps each set as one 32-bit word per die in LUT RAM, split into four 8-bit lanes, one per owner, so each owner's retire has its own write port. Each owner port keeps a flip-flop per die that says whether its lane of that die holds a completion, and the search takes the lowest such die, reads the lane and takes its lowest bit. The epoch, the op and tag on the bus, the chain tag, both queues' pointers, counts and heads and the four ordering counters form one 103-bit word per die in LUT RAM, read in the lookup stage (in the start stage for an issue job, whose die comes from the pick) and written in the settle cycle. The flags that the issue, flush, read-done and preempt logic reads for all 16 dies in every cycle stay in flip-flops, and the two ordering compares of the queue heads became flags written from the word that the job writes back. After a core reset or a flash reset a sweep rewrites every die word, two cycles per die. The context, queue and status RAMs are instances of one `tag_ram` module, which also builds the LUT RAMs.

The storage change alone took the core clock down to 95.5 to 99.1 MHz. The worst paths were then, in turn: the BRAM output of the queue RAM through the prefetched head into the ordering compare (fixed by writing the die word and the compare flags in the settle cycle from a registered word), `last_die` through two carry chains of the round-robin pick (fixed by registered masks above the last pick and an encoder without adders), `table_die` through the 16:1 read of the chain flag into the sweep's abort bits (fixed by reading the chain a cycle ahead of each sweep step and updating the die summaries a cycle behind the lanes), and `route_die` through the codeword count, an adder and the compare with the read's total (fixed by taking the next count a cycle ahead). The last step gave the owner lanes their own copy of the sweep's die, since `table_die` also drives the address of every die-word RAM.

Three things are now seen later at the ports, all within the documented protocol. The owner ports and the job pipeline wait for the sweep, 32 core cycles after a reset ends. An owner's next completion is found three cycles after a retire instead of one, because the search drops what it read before the retire was written. A settle-cycle set waits one cycle when its owner retires a tag of another die in the same cycle. The router's count also changed in one case: a codeword that finishes in the cycle after a new read was opened on its die is no longer counted for that read, since it belongs to the closed one.

## Flow

`yosys -p "read_verilog ...; synth_ecp5 -nowidelut -top tag_engine"` (yosys 0.69) and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 120 --seed N`, with the engine, `tag_ram`, the FIFOs and the synchronizers, as in the run record of the tag engine out of context. The three seeds ran side by side.

| Run | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| before (29e0ae5) | 15,181 | 689 | 6,342 | 3 | 201 | 105.10 MHz | 99.21 MHz | 103.42 MHz |
| storage in RAM | 4,366 | 325 | 3,282 | 4 | 286 | 95.54 MHz | 97.42 MHz | 99.13 MHz |
| timing fixes | 4,288 | 227 | 3,447 | 4 | 286 | 122.87 MHz | 121.09 MHz | 126.47 MHz |
| lanes' own sweep die (final) | 4,226 | 227 | 3,451 | 4 | 286 | 129.99 MHz | 126.68 MHz | 128.09 MHz |

The LUT equivalents (LUT4 plus twice CCU2C) fall from 16,559 to 4,680, still 180 over the estimate. The 286 DPR16X4 are apart from that count. 201 of them are the FIFOs as before, 37 hold the die words with their DIE_STATE copy and the open-read table, and 48 hold the owner lanes (three sets, four owners, two read ports each). The context RAM takes two DP16KD since the slot field grew to four bits and the context to 40 bits, so the engine uses 4 EBR against 8.

```
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    3451/  83640     4%
Info: 	        TRELLIS_COMB:    6594/  83640     7%
Info: 	        TRELLIS_RAMW:     286/  10455     2%
Info: Max frequency for clock 'clk_flash': 154.25 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock  'clk_core': 126.68 MHz (PASS at 120.00 MHz)
```

The final worst paths differ by seed. On seeds 1 and 3 they run from `sweep_active` or `reject_pending` through an owner lane's write select and read into its summary flag (7.69 and 7.81 ns). On seed 2 the context RAM's registered output goes through the READ_PREEMPTED range compare, two carry chains, into `act_context` (7.89 ns, 5.18 ns of it routing), which is logic of the decide stage that this work left as it was. The flash clock closes at 139.2, 154.3 and 169.1 MHz.

## Tests

The unit suite passes, 22 of 22. One test changed because it read an internal vector: `stale_event` took the die's epoch from `die_epoch`, which no longer exists, and now reads it from DIE_STATE on the register bus. A new test, `lane_meet`, makes an owner retire in the same cycle as the settle-cycle set, once on the same die word and once on another die of the same lane, and retires during the sweep of a flash reset. The existing `bitmap_word` retires one cycle before the set, so it never met the set in one cycle, before or after this change. `lane_meet` was seen to fail with two planted faults: a pending set dropped whenever its lane retires (the program on die 11 never completes), and the sweep not held by a retire on another die (caught only by the test's count of held sweep steps, since no tag of the swept die was busy).

The top-level scenarios reset_flash, power_fail, reset_core and icarus_reset pass with the final RTL (TOP_JOBS=3). record_playback fails in its run check with "a frame left 111 frames ahead" against the checker's limit of 95, while the testbench itself passes. The same scenario fails the same way, with the same lead of 111, when the engine of 9aed0e6 (before this work) is put into a copy of the same tree, so the miss comes from the playback side and not from the engine. It stays open there.

## Not checked

Hold time, the routed delays of the clock crossings, and the whole-design place and route with the new engine were not run. The Murphi models were not run again, and they do not model the lanes or the sweep. The functional effect of a lost sweep write on another die is not tested. The full top-level CI set was not run.
