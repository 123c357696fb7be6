# Index write decode and journal word build out of context

Two changes to `recording_index` were timed with `tests/unit/index/ooc.sh` (`synth_ecp5 -nowidelut`, `nextpnr-ecp5 --out-of-context --placer static`, clk_core at 120 MHz). The first registers the journal word build: the page region is decoded a stage ahead of the table outputs and the built word is registered before the write queue, so the words reach the slot one cycle later in the same order (fb427d7). The second takes the bad-block table and list writes from flags that the main state sets a cycle ahead and loads their write data in every cycle without an enable (77a06bc, dde3bff, DR-53). Both were merged into e1d0c1f unchanged, and no later commit of the candidate touches the index.

| Index RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT levels into `bad_wdata`, `bad_write`, `list_write` |
|---|---|---|---|---|---|
| before the journal word change (e462193) | 112.83 | 109.94 | | | |
| journal word registered (fb427d7, as merged in 1a7f21f) | 118.39 | 116.02 | 119.30 | 113.38 | 9 (enable), 8, 6 |
| writes from flags, first step (77a06bc) | 114.55 | 111.81 | | | |
| writes from flags, final (dde3bff) | 120.35 | 111.02 | 116.96 | 117.21 | 4, 3, 2 |

Figures are MHz on clk_core. The final netlist meets 120 MHz on seed 1 only. Its worst paths are the open and close decode into `current_end` (seed 2, 9.01 ns, 77 % routing), the completion mask through `completion_marked` into `bad_pairs` (seeds 1 and 4) and a path inside the walker (seed 3). The path into `bad_wdata` is on no seed. Registering the masks, the abort compare and a flag for the last journal page gave 113.71 and 110.08 MHz on seeds 1 and 2 and was not kept.

`tests/unit/index/run.sh` gave 102 passed, 0 failed, 0 known misses after each change. The write-flag change was also run in lockstep against the index of 1a7f21f in all three index testbenches, comparing every output port and every table write in every cycle, with 0 mismatches, and 369,677 mismatches on a copy without the grown-defect fold write. That comparison is not committed, and no equivalence proof was made, because a load region flag can stay out of step in an unreachable state and defeats plain induction.

Not run or not checked: seeds 3 and 4 were not run on e462193 or on 77a06bc. A full gap list never occurs in the testbenches, so one branch of the list append is not exercised.
