# Ethernet MAC and playback area, second pass

The resource row of the Gigabit MAC, playback and monitor framing took 5,311 LUT4, 691 CCU2C and 80 TRELLIS_DPR16X4 on 464adfa, 6,693 LUT equivalents against the estimate of 3,000, and `eth_mac` and `playback` packed into 7,582 TRELLIS_COMB out of context. The second release did not route at 86 % of the logic cells, so the row was cut down without removing a function. The start point is 464adfa, the end point 5e0bc71.

Each unit was synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and packed with `nextpnr-ecp5 --pack-only` to find the cells. Every change was then run through `tests/unit/eth/run.sh` and `tests/unit/eth/ooc.sh` (seeds 1 and 2, eth_tx and eth_rx at 167 MHz, the core at 120 MHz).

## Where the cells were

The packed netlist of `playback` on 464adfa held 1,024 TRELLIS_COMB in carry mode for 392 CCU2C, 242 cells more than the LUT4s, carry LUTs and LUT RAM that synthesis reported:

```
Info:         logic LUTs:   3694/83640     4%
Info:         carry LUTs:    784/83640     0%
Info: 	        TRELLIS_COMB:    4846/  83640     5%
```

nextpnr adds two feed cells to every carry chain (named `$nextpnr_CCU...` in the packed netlist), and the 60 chains of `playback` got 240 of them.

Thirty-two of those chains were four-bit differences, two in every slot for the frames that a read still owed, so each cost ten cells where a few LUTs do. The other large items, found by charging each LUT to the registers that its output cone reaches, were the decode of sixteen slot dies for the dies in flight (316 cells) and again for `read_room` (318), the 336-bit transmit header shift register and its checksum (about 620), the 104-bit control datagram FIFO (26 TRELLIS_DPR16X4), the seventeen-way OR of the assembly buffer outputs (182) and the register read muxes with the six receive counters.

## Changes

| Commit | Change | `playback` TRELLIS_COMB | `eth_mac` TRELLIS_COMB | Out of context, seed 1 / seed 2 (MHz) |
|---|---|---|---|---|
| 464adfa | start | 4,846 | 2,736 | core 116.3 / 118.0; eth_tx 162.3 / 167.7, eth_rx 187.2 / 171.3, eth_mac core 158.2 / 168.2 |
| 0a4ffe5 | owed frames and unit frame count in LUTs | 4,676 | | core 120.4 / 118.3 |
| c3417d1 | die of each slot one-hot, cleared at retirement | 4,124 | | core 117.9 / 124.3 |
| 9eb4269 | lost-frame difference once, after the pick | 4,042 | | core 123.3 / 121.8 |
| 82a9940 | transmit header from copies picked by position, one checksum adder | | 2,488 | eth_tx 164.5 / 173.1, eth_rx 179.7 / 172.1, core 190.9 / 177.4 |
| 8559795 | registered header byte, one-hot checksum step, priority encoder for the send choice, offset decodes | 4,040 | 2,490 | core 124.1 / 122.3; eth_tx 179.7 / 173.8, eth_rx 208.7 / 222.5, core 151.3 / 170.6 |
| bb2c372 | control datagrams through a handshake bridge | | 2,324 | eth_tx 177.6 / 178.2, eth_rx 228.8 / 219.7, core 171.4 / 179.6 |
| a9c71d3 | two slots per 1,024 × 32 assembly memory | 3,909 | | core 130.6 / 124.3 |
| 5e0bc71 | receive counters in LUT RAM behind one adder | | 2,172 | eth_tx 179.7 / 188.9, eth_rx 186.9 / 173.3, core 166.1 / 156.3 |

The two units now pack into 6,081 TRELLIS_COMB, 1,501 fewer. The row as `flow/unit_resources.py` synthesizes it:

| Row | LUT4 | CCU2C | FF | TRELLIS_DPR16X4 | DP16KD | LUT equivalents |
|---|---|---|---|---|---|---|
| 464adfa | 5,311 | 691 | 4,760 | 80 | 17 | 6,693 |
| 5e0bc71 | 4,548 | 464 | 4,642 | 62 | 17 | 5,476 |

The row is still 2,476 LUT equivalents over its estimate of 3,000. EBR stays at 17.

The first header rewrite lost timing. Its byte pick was an AND-OR eight LUTs deep into the output stage, and eth_tx fell to 155.5 MHz on seed 1 once the receive side changed placement. The pick is now registered one cycle ahead, and the checksum words are chosen by a one-hot preamble step instead of a count decode in front of the adder. The first counter memory read, incremented and wrote back in one cycle, which gave eth_rx 122.9 and 124.3 MHz. The read and the write are now a cycle apart. A build with the offset decodes alone gave 117.6 MHz on seed 2 of `playback` against 118.0 on 464adfa, with the send choice as its worst path, and the priority encoder took that back.

## Behaviour

The unit suite passed 82 of 82 after every commit, with the same testbench as on 464adfa. Two changes move a cycle at a port, and the Ethernet playback chapter says so. A receive count can be read four or five eth_rx cycles after the frame's decision instead of two. A control datagram reaches `playback` through a handshake bridge, about one core cycle later than through the FIFO, and the specification's crossing and reset tables now list the bridge.

Each change was checked against a planted fault in a copy of the sources, and the suite failed on every one, for example:

```
lostfull exit 1: 81 passed, 1 failed
  FAIL: LOST_FRAMES counts the aborted read (33)
pair exit 1: 76 passed, 6 failed
  FAIL: every datagram header and payload (540 datagrams, 0/67072 errors)
cnt exit 1: 74 passed, 8 failed
  FAIL: RX_FRAMES counts good frames (12)
```

The top-level scenarios record_playback, record_while_playing, reset_eth_rx, reset_eth_tx, rxc_stop, interrupts, pause, encrypted, bulk_erase_playing and rate_short passed on bb2c372 (10 passed, 0 failed, 1,373 s of scenarios, rate_short at 45.38 MB/s of frames over its window). On 5e0bc71 record_playback, reset_eth_rx, reset_eth_tx, pause and interrupts passed (5 passed, 0 failed, 448 s).

## Not run

record_while_playing, rxc_stop, encrypted, bulk_erase_playing and rate_short were not run on a9c71d3 and 5e0bc71, and the full top-level CI set was not run. The whole design was not synthesized or placed, so the figures above are out of context only. Hold was not reported separately. The planted bugs of `tests/unit/eth/plant.sh` were not rerun. The ARP and PAUSE FIFOs, the transmit and playback counters and the 32-bit request clipping were left as they were.
