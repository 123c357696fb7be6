# Recording index area

`recording_index` with `index_walker` and `index_ram` was synthesized alone with `synth_ecp5 -nowidelut` (yosys 0.69), flat and with `-noflatten` for the module counts, and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static` against 120 MHz on the core clock, seeds 1 and 2 side by side. `tests/unit/index/ooc.sh` runs exactly these steps. The "before" row is the RTL at 29e0ae5, the "after" row is ced5d46.

| | LUT4 | CCU2C | FF | LUT RAM | EBR | TRELLIS_COMB | seed 1 (MHz) | seed 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| before | 5,709 | 405 | 2,969 | 51 | 8 | 7,075 | 118.11 | 118.93 |
| after | 3,179 | 402 | 2,028 | 88 | 6 | 4,761 | 119.46 | 118.72 |

Both rows miss the 120 MHz target on both seeds. The earlier out-of-context record of the index reached 127.3 MHz with one seed, on an older version of the RTL. The area is still well above the 1,800 LUT of the estimate, and the EBR now meet its six.

## Where the cells went

Before the change, synthesis with the hierarchy kept gave 5,171 LUT4 and 2,285 flip-flops in `recording_index` itself, 276 LUT4 and 263 flip-flops in the walker, and 83, 83 and 90 LUT4 with 140, 140 and 141 flip-flops in the three table instances. Three structures held most of the excess:

- The busy tags of the operation loop were a 128-bit register, written at a die and tag chosen at run time, read as one die's eight bits and compared whole with zero.
- The write cursors were 16 entries of 42 bits in flip-flops, read at three dies (the next die, the reported die and the walked die) and written by three writers (a failure, a finished walk and an exhausted die).
- Each table was read on its second port with read-before-write semantics across the ports. Yosys emulated that with a delayed write and a bypass in each table, about 85 LUT4 and 76 flip-flops, and built a second copy of the bad-block table, so it took four EBR instead of two.

The busy tags are now a LUT RAM of one eight-bit row per die, with a flag per die that says the row is not empty. A command clears the flags instead of the rows, and the loop waits for all flags to be clear instead of comparing 128 bits. Issue and completion are exclusive in a cycle, so the row has one write port. The cursors are LUT RAM with one array per writer. A finished walk writes pair, start and capacity, a failure writes its cut capacity into an array of its own, and an exhausted die only sets a flag. Three 16-bit flag registers select between the arrays and stand in for the reset values, with the writers' order of priority kept. The tables now carry `no_rw_check`, so both ports share one block RAM and nothing is emulated. A read on the second port that meets a write of the same word returns an undefined word in hardware, where simulation still returns the old one. Only a map, register read or lookup that races a table update can do that (a map during a format, for example), and its answer is stale either way.

After the change, `recording_index` itself takes 2,863 LUT4 and 1,573 flip-flops, the walker 274 LUT4 and 263 flip-flops, and each table instance 64 flip-flops and no LUT. After the first step, a script that shares each LUT4 among the flip-flops and RAM writes it feeds (kept under the build folder, not committed) put about 430 of the 3,241 LUT4 on the journal word select into the word queue and about 180 on the recording table's write data. The select of the open entry's word was then shared between the journal build and the close store, which never run together. What is left is mostly scalar state and its control, with no variable-index flip-flop array except the 16-bit flags.

## Timing

```
before  ERROR: Max frequency for clock 'clk_core': 118.11 MHz (FAIL at 120.00 MHz)
        Info: 2.72 ns logic, 5.75 ns routing
after   ERROR: Max frequency for clock 'clk_core': 119.46 MHz (FAIL at 120.00 MHz)
        Info: 1.84 ns logic, 6.54 ns routing
```

| Step | seed 1 (MHz) | seed 2 (MHz) | Worst path |
|---|---|---|---|
| before | 118.11 | 118.93 | build stage through `build_word` to the journal word queue |
| cursors and busy tags in LUT RAM, `no_rw_check` | 113.71 | 111.68 | walked die through the cursor capacity read and the start adder into the cursor start RAM (seed 2) |
| walked die's next start summed a cycle ahead | 115.09 | 116.35 | main state through the shared word select into `build_word` (seed 1) |
| word select by the build stage instead of the state (ced5d46) | 119.46 | 118.72 | build stage through `build_word` to the journal word queue, on both seeds |
| register before the word queue (withdrawn) | 117.99 | 110.27 | build stage into the new register (seed 1), state through the loop's tag decode to `loop_index` (seed 2) |

The sum a cycle ahead forwards a capacity cut of the walked die made in the cycle before the walk reports done, so the cursor start is the same as when it was read at the end of the walk. The register before the word queue added 46 flip-flops, did not lift the worst seed and was withdrawn. Every path above is routing for more than two thirds of its delay.

## Verification

`tests/unit/index/run.sh` passed 46 of 46 after every step, and its output was identical line for line to the run before the change apart from the `$finish` line numbers. The three testbenches now share `index_bench.svh` (clock, design instance, check task) and print the same results. The top-level scenarios `record_playback`, `second_recording`, `power_fail` and `reset_core` passed at ced5d46 (`TOP_BUILD=build/index-area-top TOP_JOBS=3`, 428 s), run from an export of that commit so that uncommitted edits elsewhere in the checkout were left out.

Two faults were planted in a copy of the cursor logic and the unit suite was run on each. Leaving the failed-capacity flag set after an allocation walk was caught (unit 6019 placed at pair 8 instead of pair 7). Dropping the forward of a cut into the summed start was not caught, so no test reports a failure of the walked die's current pair in the cycle before its walk ends. `ooc.sh` failed as it should on a missing source folder and on both seeds that missed 120 MHz.

## Not checked

Hold was not reported separately, and out of context nextpnr puts no clock on a global network. The whole design was neither synthesized nor placed with this change, and `flow/lint.sh` was not run (the index alone is clean under `verilator --lint-only -Wall` with the flow's waivers). The undefined word of a port collision is not modelled in simulation. The unit still misses 120 MHz by about 1 MHz on both seeds.
