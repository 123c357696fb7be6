# Closure candidates of the second release

The release run of 44c196b routed only seed 4, at 85.1 MHz core, and failed 130 crossing arcs (run record Release runs of the second release). Three netlists were then synthesized and placed and routed on all four seeds with `flow/seeds.sh`, router1 and the limit of 4,800 s, side by side on the same machine:

| Netlist | Change against the one before |
|---|---|
| 94e839d (A) | the engine judges each register write a cycle late from registers and copies the stages from a registered enable, and playback acts on a datagram a cycle after the bridge passes it on (DR-64); the crossing check lists the parameterized `fifo_bank` (DR-65) |
| debc182 (B) | `cipher_slice` between the engine and the striper, and a second LUT RAM copy of the eth_rx receive counters for the register reads |
| 37c9aa7 (C) | the tag engine answers register reads a cycle later from a held offset, and each BCH decoder takes its own copy of the flash reset |

Each change removed the worst path of a failed seed of the netlist before it. A was synthesized from the working tree of a2424d9 with the RTL that 94e839d commits.

## Results

| Netlist, seed | Routed after | core | flash | eth_rx | eth_tx | word | mgmt | Verdict |
|---|---|---|---|---|---|---|---|---|
| A, 1 | 3,249 s | 88.7 | 73.8 | 130.0 | 150.6 | 107.1 | 99.4 | FAIL |
| A, 2 | stopped at 4,639 s with about 20,700 overused wires | | | | | | | not routed |
| A, 3 | 3,100 s | 92.3 | 83.1 | 127.8 | 145.2 | 109.9 | 113.4 | PASS |
| A, 4 | 2,290 s | 82.7 | 86.7 | 123.4 | 142.8 | 99.4 | 108.8 | FAIL |
| B, 1 | 2,494 s | 80.0 | 81.3 | 166.8 | 152.6 | 99.8 | 103.6 | FAIL |
| B, 2 | stopped at the limit of 4,800 s with 5,492 overused wires | | | | | | | not routed |
| B, 3 | 1,858 s | 89.1 | 71.5 | 154.8 | 138.7 | 96.8 | 104.3 | FAIL |
| B, 4 | 2,127 s | 94.0 | 86.2 | 139.1 | 130.5 | 84.4 | 93.7 | PASS |
| C, 1 | 2,045 s | 82.9 | 63.4 | 184.8 | 149.0 | 93.3 | 103.9 | FAIL |
| C, 2 | 2,061 s | 76.9 | 69.4 | 131.6 | 129.1 | 97.2 | 94.3 | FAIL |
| C, 3 | stopped at about 2,300 s with about 84,000 overused wires, after C was dropped | | | | | | | not routed |
| C, 4 | 2,091 s | 77.9 | 69.5 | 179.4 | 148.1 | 87.0 | 96.5 | FAIL |

Frequencies are in MHz against 90 (core), 80 (flash), 125 (eth_rx and eth_tx), 75 (word) and 50 (mgmt). Every routed seed met hold on every clock, placed 163 ports and failed no crossing arc (8,908 arcs on A, 8,904 on B). Seed 2 of A and seed 3 of C were stopped by hand to free their cores.

```
A seed 3  report: PASS (0 failures)   crossings: 8908 arcs, 0 failures
B seed 4  report: PASS (0 failures)   crossings: 8904 arcs, 0 failures
B seed 1  clock clk_core: 80.0 MHz against 90 MHz, FAIL
C seed 1  clock clk_flash: 63.4 MHz against 80 MHz, FAIL
```

## Where the failed seeds lose time

Every failed path is short in logic and long in wire, 9.3 to 12.5 ns of routing in paths of 1.0 to 4.0 ns of logic, between units that the placer put far apart:

- A, seed 1: core from the register bus address into the tag engine's read data reset (9.33 ns of routing), flash from flash reset copy 12 into decoder 1's locator (12.50 ns).
- A, seed 4: core from the engine's output flag through the striper's claim, the index's slot request and the striper's lend into its slot map, across (73,63), (29,35), (64,47) and (21,27). eth_rx from the pending counter pick through the counter LUT RAM into the register read data.
- B, seed 1: core from the framer's write state into the read address of the ingest hold's buffer, from (10,53) to (6,15).
- B, seed 3: core from `pf_stop` into the engine's stage clear, with 4.43 ns from the power-fail sequencer at (10,9) to the engine at (53,65). Flash through decoder 0's syndrome stage, which the placer spread from (79,54) to (9,85) and back to (66,57).
- C, seeds 1, 2 and 4: flash from decoder 0's locator pointer into its syndrome read, 10.4 to 12.0 ns of routing, and the core on three different paths. On seed 4 the core path starts at `tag_engine.register_offset` and ends at the engine's `copy_complete`, because synthesis merged the tag engine's held register offset with the engine's own, which hold the same bits, into one register for both units.

A and B keep their changes, and B is the candidate for the release, with seed 4 committed because it meets every clock. C made every seed worse on the flash clock, and its merged offset register joins two units that sit far apart, so it was not taken. The committed seed was seed 1 up to this record. `flow/seeds.sh` now keeps it in one variable, and the seed defaults of `flow/pnr.sh` and the Makefile's `SEED` are set to the same value by hand.

![Placement of seed 4 of debc182](placement.png)

The picture is seed 4 of B, the placement of the Recorder specification, section Floorplan. The engine (`#0082c8`) and the decryptor (`#911eb4`) fill the lower left, 29 of their 32 EBR in the bottom row at y 82.

## Not checked

The candidates were judged on one router run each, and two seeds of four, the committed one and one other, are the bar. No candidate has two passing seeds, so closure stays the listed miss X-23 for B. The merged register of C was found in its timing report and not checked in the netlists of A or B.
