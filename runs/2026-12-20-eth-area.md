# Ethernet MAC and playback area and receive timing

`eth_mac` and `playback` together took 5,740 TRELLIS_COMB and 4,219 flip-flops out of context, against the estimate of 3,000 LUTs and 8 EBR for the MAC, playback and monitor. In the third whole-design run eth_rx reached 120.1 MHz against 125, with the worst path in the receive parser's message register. The start point is commit 29e0ae5, the end point 3ed0872.

Each unit was synthesized with `synth_ecp5 -nowidelut` (yosys 0.69) and placed and routed with `nextpnr-ecp5` 0.11.1, `--85k --package CABGA381 --speed 8 --out-of-context --placer static`, eth_tx and eth_rx at 167 MHz and the core at 120 MHz, seeds 1 and 2 side by side. `eth_mac` uses the fabric stand-ins for the RGMII cells as before. `tests/unit/eth/ooc.sh` now runs exactly this.

## Results

| Unit | Figure | Before (29e0ae5) | After (3ed0872) |
|---|---|---|---|
| `playback` | LUT4 | 2,179 | 1,680 |
| | CCU2C | 307 | 289 |
| | FF | 1,623 | 1,302 |
| | DPR16X4 | 9 | 15 |
| | EBR | 7 | 7 |
| | TRELLIS_COMB (nextpnr) | 2,985 | 2,462 |
| | clk_core, seeds 1 and 2 | 128.4, 127.0 | 134.6, 133.8 |
| `eth_mac` | LUT4 | 1,661 | 1,655 |
| | CCU2C | 299 | 299 |
| | FF | 2,596 | 2,566 |
| | DPR16X4 | 59 | 59 |
| | EBR | 0 | 0 |
| | TRELLIS_COMB (nextpnr) | 2,755 | 2,749 |
| | clk_eth_tx, seeds 1 and 2 | 178.3, 171.3 | 174.1, 168.4 |
| | clk_eth_rx, seeds 1 and 2 | 187.3, 203.0 | 185.3, 197.5 |
| | clk_core, seeds 1 and 2 | 177.8, 169.0 | 159.7, 152.0 |

The two units now take 5,211 TRELLIS_COMB and 3,868 flip-flops, still far above the estimate of 3,000 LUTs. EBR stays at 7 of the 8 estimated. Every clock meets its out-of-context target on both seeds. The core side of `eth_mac` holds only FIFO and synchronizer logic, and its drop from 177.8 to 159.7 MHz on seed 1 is placement spread, not a longer path.

## Where the cells went

Each LUT and carry cell (a carry cell counted as two) was charged to the registers that its output cone reaches. In `playback`:

| Register | LUT equivalents before | FF before | LUT equivalents after | FF after |
|---|---|---|---|---|
| assembly buffer output registers | 192 | 192 | 8 | 192 |
| slot output mux (`held_entry`) | 192 | 34 | 96 | 34 |
| die-busy check (`die_busy`) | 166 | 16 | 29 | 1 |
| slot unit numbers (`slot_unit`) | 1 | 116 | 6 DPR16X4 | 0 |
| register read mux (`reg_rdata`) | 229 | 32 | 248 | 32 |

The 192 LUTs at the buffer outputs came from yosys. It does not know that a buffer word is never read and written in one cycle, so for each 512 × 32 block RAM it added a bypass of 32 data and 9 address flip-flops with a compare and a 32-bit mux (45 LUT4 and 43 FF for a bare 512 × 32 memory in a separate test). A slot is written only after its frame has been read out, and the monitor buffer only after it has been sent, so the memories now carry `no_rw_check` and map onto a DP16KD alone. This gave most of the gain.

The other changes in `playback`:

- The slot outputs are cleared unless their slot is being sent, and merged by an OR instead of a 7-way mux.
- The unit numbers of the slots are in LUT RAM, written at activation and read by the sender.
- The die check compares only the mapped die with the six slots instead of decoding all 16 dies.

In `eth_mac` the transmit header shift register (443 LUT equivalents, 335 FF), the IPv4 checksum (205) and the two register read muxes (217 and 150) are the largest items, and none of them changed. The MDIO shift register lost its 32 preamble bits, which now come from the bit count.

## Receive timing

Out of context, the worst eth_rx path of seed 1 before the change was the one of the whole-design run:

```
Info:   clk-to-q  0.40  0.40 Source receive.frame_decide_TRELLIS_FF_Q.Q
Info:      setup  0.00  5.34 Source receive.message_data_TRELLIS_FF_Q_72.CE
```

The frame decision reached the clock enables of the 200 data flip-flops of the ARP, PAUSE and control queues. These registers now follow the header fields in every cycle in which their queue is empty, so the decision drives only the three valid flags. After that the worst path on both seeds was the 48-bit compare of the IP address and port into `ipv4_target` (4.88 and 5.40 ns). The compares of the destination MAC address and of the IP address and port are now registered in halves and joined in the second classification stage, which was already there, so the decision comes in the same cycle as before. The worst eth_rx paths left are in the write side of the ARP FIFO and in the byte-position enables of the header fields:

```
seed 1  Source message_fifo.pointer_sync[2].rd_to_wr.sync_hold_TRELLIS_FF_Q.Q
        setup  0.27  5.40 Source message_fifo.memory.0.18$DPRAM_COMB3.WRE
seed 2  Source receive.index_TRELLIS_FF_Q_9.Q
        setup  0.00  5.06 Source receive.sender_mac_TRELLIS_FF_Q_46.CE
Info: Max frequency for clock 'clk_eth_rx': 185.32 MHz (PASS at 167.00 MHz)
```

## Checks

`tests/unit/eth/run.sh` passed after every step (64 passed, 0 failed, with the structural check, lint and the four-state reset check). The eth_tx_mac, eth_rx_mac, eth_mdio and `playback` changes left the testbench as it was. The playback submission, however, had to follow the four-bit slot field that the submission record got in commit 6167620 during this work, so `playback` now packs its submission through the record macros and the testbench decodes it through them too.

The top-level scenarios record_playback, record_while_playing, reset_eth_rx, reset_eth_tx and rxc_stop passed (5 passed, 0 failed) on commit 29e0ae5 with the Ethernet sources and testbench of 3ed0872, where the submission record still has its three-bit slot field:

```
tb_top: request 1 sent 272 frames, 0 uncorrectable, 0 lost, 0 skipped at 13638.6 us
tb_top: PASS record_playback
top: record_while_playing pass after 724 s
```

A first attempt on 3ed0872 itself, with the four-bit slot field, was stopped, because no recorded unit reached the flash there (`17 units allocated, 17 not on flash at 6251.6 us`) and playback waited for units that were never written. That happens before playback submits anything, so it lies outside these units, and the scenarios were not run again on the new record layout.

The out-of-context script fails when a seed gives no timing report. A run with the seed `x` printed `playback seed x gave no timing report` and exited 1.

## Not run

Hold was not reported separately. The whole design was not placed and routed, so the eth_rx figure in context is still that of the third run. The top-level scenarios did not run with the four-bit slot field of the submission record. The planted-bug script of the unit suite was not rerun. The transmit header, the checksum, the register read muxes and the counters were left in flip-flops, and they hold most of the remaining distance to the estimate.
