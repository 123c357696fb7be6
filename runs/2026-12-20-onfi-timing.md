# ONFI channel timing with the encoder input registered

In the second and third whole-design runs the flash clock reached 74.4 and 76.4 MHz against 80 MHz. The worst paths were the channel's input into the inline BCH encoder and the prefetch counter of channel 2. Out of context the channel had reached 110.9 MHz on seed 1, so this work aimed at 107 MHz out of context on every seed run, a third above the 80 MHz clock, with each channel path short enough that the full device can take its usual share back.

The harness, options and pin constraints are those of the earlier out-of-context record (`tests/unit/onfi/ooc/ooc.sh`), with the output moved to `build/onfi-timing` and seeds 1, 2 and 3 placed and routed side by side. Every run used `yosys synth_ecp5 -nowidelut` and `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 107`, with no allow-fail or allow-unconstrained option.

## Cause and fix

Every data byte went from the bus handshake (script item, data-phase flag, tap-ready and `op_ready`) straight into the encoder's feedback and so into all 312 remainder flip-flops. The encoder now registers each byte, or parity shift, in the cycle it is taken and divides the high and low nibbles in the two cycles after, so the remainder is fed from flip-flops only. `busy` is still high in exactly the cycle after a take. Because the bus takes the first parity byte two cycles after the last data byte, while the low nibble of that byte is still being divided, the encoder works out the top byte of the finished remainder one cycle early from the top 16 remainder bits and holds it for `parity_byte`. The ports, the bus waveforms and the byte order are unchanged.

The prefetch request summed `prefetch_count` and three `return_pipe` bits every cycle. A separate three-bit count of the words held or on their way (`words_queued`) now rises with each request and falls with each word taken, so the request is a test of one bit, and the 128-word limit is a test of bit 7 of `words_requested`. The slot-pool port logic stays in one block, and `ch_rd_en`, `ch_rd_slot` and `ch_rd_addr` keep their cycle timing.

The reports then showed three more paths, fixed in turn:

- The PREEMPTIONS counter added the two stop-waiting terms and the stop at commit, which depend on the arbiter's grant, in one 32-bit adder. The stops are now registered and added one cycle later, so the counter moves one flash cycle later than before, in the cycle that READ_PREEMPTED appears at the earliest.
- The end of a read codeword tested `left - 1` and `codeword + 1` through carry chains before choosing the die's next step. It now tests `left` against 1 and the segment's page codeword against 31 and 28.
- The marker byte (byte 405 of codeword 29) was written to `marker` only when the bus took it, so the whole handshake drove the register's clock enable. It is now written while it waits at the head of the prefetch queue, where it cannot change before the bus takes it.

## Results

| Design | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|
| before (preemption and erase abort) | 110.86 | 115.55 | 108.04 | 2,957 | 1,802 |
| encoder input registered, queued-word count | 127.23 | 127.71 | 117.14 | 2,949 | 1,818 |
| stops added a cycle late | 123.38 | 117.83 | 112.10 | 2,981 | 1,820 |
| read commit without carry chains | 126.45 | 112.97 | 128.45 | 2,948 | 1,820 |
| marker kept at the head | 122.82 | 126.66 | 123.59 | 3,017 | 1,820 |

The cell counts are from seed 1 and include the harness. Synthesis of the final design gives 2,253 LUT4 and 1,843 flip-flops with the harness, 60 LUT4 and 18 flip-flops more than before, most of them in the encoder's early parity byte.

Before the change the worst paths were the encoder feed on seeds 1 and 3 and the PREEMPTIONS adder on seed 2:

```
Info:   clk-to-q  0.40  0.40 Source channel.in_data_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.02 Source channel.encoder.remainder_TRELLIS_FF_Q_128.DI
Info: 2.02 ns logic, 7.01 ns routing
Info:   clk-to-q  0.40  0.40 Source channel.grant_die_LUT4_C_Z_TRELLIS_FF_DI.Q
Info:      setup  0.00  8.65 Source channel.preemptions_TRELLIS_FF_Q_11.DI
Info: 3.43 ns logic, 5.22 ns routing
```

With the encoder registered, the next paths ran from `codeword` through the commit increment into `step` (seeds 1 and 2 with the late stops, 8.49 ns on seed 2) and from `prefetch_count` through the handshake into the `marker` clock enable (all three seeds after the read commit change, 8.85 ns on seed 2). In the final design none of the three worst paths touches the encoder, the prefetch queue or the pool port. Seed 1 ends in the training window search and seeds 2 and 3 in the bus engine's wait count, loaded from the selected `op_wait`:

```
Info:   clk-to-q  0.40  0.40 Source channel.latest_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.14 Source channel.die_status[0]_TRELLIS_FF_Q_5.DI
Info: 2.83 ns logic, 5.31 ns routing
Info:   clk-to-q  0.40  0.40 Source channel.item_TRELLIS_FF_Q_5.Q
Info:      setup  0.00  8.09 Source channel.bus.remaining_TRELLIS_FF_Q_5.DI
Info: 2.45 ns logic, 5.64 ns routing
```

The spread between seeds is about 15 MHz on the same netlist, so single steps in the table above are not ranked by one seed alone.

## Checks

The BCH unit suite (`tests/unit/bch/run.sh`) passed 11 of 11, and the encoder testbench, built against a copy of the encoder whose early parity byte skipped the low nibble, failed with wrong parity bytes from case 1 on, so the suite covers the new path. The ONFI unit suite (`tests/unit/onfi/run.sh`) passed 143 of 143 on all four corners. The top-level scenarios record_playback, bit_errors, program_fail and reset_flash all passed (`TOP_BUILD=build/onfi-timing-top TOP_JOBS=3 tests/top/run.sh ...`, 4 passed, 0 failed, 599 s), and `flow/lint.sh` passed. These runs used the final channel and encoder in a checkout that also held uncommitted work on other units, and the wider slot field of the descriptor landed in the channel between the first and second designs of the table.

## Not checked

The whole design was not placed and routed again, so the gain inside the full device is not known. Only seeds 1 to 3 were run, hold was not reported separately, and the clock is not on a global network out of context. In "BCH encoder and decoder pool", the encoder section says that `parity_byte` shows parity byte 0 once the last data byte has been absorbed. It now shows it one cycle before the low nibble is finished, in the same cycle after the take as before, so that sentence holds at the ports only.
