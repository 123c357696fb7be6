# Faults of release 2.0: last mend and layout

## Changes

The recording index registers its read port (`rd_valid`, `rd_data`, `rd_header`, `rd_last`) before any logic reads it. On seed 5 of f670e71 the core's worst path, 12.56 ns, ran from the tag engine's decoder FIFO pointers through the read router's valid into the load's probe and its new check of the next pairs. The index's ready is always high, and read data still reaches the index before its READ's completion, which passes a slice of one cycle as well.

A load, and a bulk erase that continues the journal after its own search, now find a die whose erase of a journal pair failed before a core reset (DR-93). Both copies of a journal page carry one sequence, so in a copy that every erase of its pair reached, each valid page's sequence less its page number is that of the newest page. A copy whose newest valid page gives another value holds pages of an earlier use of the pair, and the die gets no copy in that pair until an erase succeeds there.

Four combinational forms were rewritten for timing, each proven equal to the form it replaced by `tests/equivalence/run.sh` (yosys `miter -equiv` and `sat -verify`), which also rejects a planted wrong form of each:

| Unit | Old form | New form | Path it was on |
|---|---|---|---|
| `bch_berlekamp` | syndrome read by a chain of 47 compares | one indexed select of a 64-entry table | flash, 14.1 to 16.6 ns through 19 or 20 LUTs on seeds 1, 2, 4 and 5 of baf23de |
| `striper` | lowest ready release by a priority loop | isolated by an add, encoded with an OR per bit | core, 12.61 ns (seed 1) and 12.22 ns (seed 5) of baf23de |
| `striper` | frames dropped at a media-full grant with the handshake added into a 32-bit carry chain | two sums of registers, picked by the handshake | core, 14.39 ns on seed 2 of baf23de |
| `ingest_hold` | Gray decode as a chain from the top bit | each bit as its own parity | core, 12.86 ns on seed 4 of baf23de |

## Tests that fail before the mend

`tests/unit/index`, `tb_index_power`:

| Case | On the RTL of f429d8f | On baf23de |
|---|---|---|
| format with a failed erase of journal pair 0, die 13 and die 0 | `FAIL  format, COMMAND 4 and the load after them program only erased pages (1 not erased, first die 13 pair 0 page 3 at cycle 3119406)`, and the same on die 0: the two listed misses of DR-93 | pass |
| bulk erase after a format with a failed erase of journal pair 0, die 13 and die 0 (new) | `FAIL  format, COMMAND 4 and the bulk erase after them program only erased pages (1 not erased, first die 13 pair 0 page 3 at cycle 5080176)`, and on die 0 page 3 at cycle 6120401 | pass |

The index suite gave 367 passed, 4 failed on the RTL of f429d8f with the new case, and 371 passed, 0 failed on baf23de. The DR-93 row left `tests/known_misses.tsv`.

## Layout of baf23de

The netlist of baf23de (synthesis 1,025 s) was placed and routed with `flow/pnr.sh` on seeds 5, 1, 2, 3, 4, 6, 7 and 8 side by side with a limit of 7,000 s, beside CI and the full-rate runs. Seeds 3, 6, 7 and 8 still had 20,000 to 76,000 arcs to route after 4,300 s and were stopped to give the cores to the next netlist.

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt |
|---|---|---|---|---|---|---|---|
| 1 | 5,133 s | 79.3 | 62.7 | 153.0 | 175.6 | 93.1 | 107.1 |
| 2 | 5,731 s | 69.5 | 60.1 | 140.3 | 154.5 | 91.2 | 96.3 |
| 4 | 4,584 s | 77.8 | 70.7 | 133.7 | 153.2 | 92.4 | 114.2 |
| 5 | 6,014 s | 81.9 | 67.8 | 129.5 | 144.2 | 103.0 | 101.6 |

MHz, against 90 (core), 80 (flash), 125 (eth_tx and eth_rx), 75 (word) and 50 (mgmt). Every seed meets hold with 0.357 ns at the fast corner and has 8,903 crossing arcs with 0 failures and 163 ports placed. The index's read path is gone from the core's worst paths. The flash clock's worst path on every seed is the Berlekamp stage's syndrome read, 19 or 20 LUTs of `select_syndrome` from the stage's `pointer` to `read_syndrome`, and the core's worst paths are the striper's release pick into `release_queue` (seeds 1 and 5), the frame handshake into the striper's `frames_dropped` (seed 2) and the ingest hold's Gray decode into the drain's `limit` (seed 4). Each was rewritten as in the table above.

Out of context, the recording index of baf23de gives 109.47 and 108.14 MHz on seeds 1 and 2 against 120 MHz (`tests/unit/index/ooc.sh`); its worst path runs from the main state through the open's decode into the `current_*` registers (DR-53), not through the read port.

## Layout of 2c02147

The netlist of 2c02147, whose RTL is that of this commit (synthesis 1,202 s), was placed and routed on seeds 5, 1, 2, 3, 4, 6, 7 and 8 side by side with a limit of 7,000 s, beside the full-rate runs, coverage and the netlist test. Seed 7 stopped at the limit with no report.

| Seed | Routed in | core | flash | eth_tx | eth_rx | word | mgmt |
|---|---|---|---|---|---|---|---|
| 5 (committed) | 5,425 s | 89.0 | 88.8 | 138.0 | 159.0 | 106.9 | 122.4 |
| 1 | 4,120 s | 85.4 | 88.8 | 138.1 | 148.5 | 101.0 | 108.6 |
| 2 | 4,654 s | 89.1 | 89.8 | 121.6 | 175.3 | 87.5 | 103.5 |
| 3 | 4,914 s | 84.9 | 90.4 | 132.2 | 149.6 | 91.4 | 116.3 |
| 4 | 6,130 s | 86.5 | 84.2 | 148.1 | 152.6 | 114.6 | 96.8 |
| 6 | 4,723 s | 77.9 | 85.1 | 151.5 | 180.0 | 98.4 | 100.4 |
| 8 | 6,242 s | 84.8 | 85.7 | 130.9 | 163.4 | 100.4 | 91.9 |

The flash clock now closes on every seed that routed, 84.2 to 90.4 MHz against 80. No seed meets the core's 90 MHz: the best are seeds 2 and 5 at 89.1 and 89.0 MHz, and seed 2 also misses eth_tx at 121.6 MHz in the transmit checksum adder (8.23 ns, 6.16 of wire). On seeds 1 and 2 the core's worst path runs from the index's registered read data through the probe's offset subtract and compare into `probe_run`, 11.71 and 11.23 ns with 8.55 and 8.04 ns of wire. The picture is seed 5.

![Placement of seed 5 of 2c02147](placement.png)

`probe-header-register.patch`, against 2c02147, takes each probe header through a second register beside the probe. The index suite passed with it, 371 passed, 0 failed, but its netlist was not placed and routed before this record was written, so it is not in the RTL.

## Other parts on 2c02147

| Part | Result | Figures |
|---|---|---|
| `make rate` (every recording encrypted) | 8 passed, 0 failed, 2 listed misses, 6,784 s | `rate_typical` 40.45 MB/s, 175 buffers free at the lowest with playback; `rate_maximum` 22.44 MB/s (DR-46, DR-61); `rate_random` 37.05 MB/s (DR-63); `rate_pause`, `rate_journal`, `rate_power_fail`, `rate_reset_flash`, `rate_clock_loss`, `rate_hold_3600` and `rate_hold_3950` pass |
| `make netlist` | 5,000 s | `configure`, `record_playback` and `encrypted_load` pass on the netlist |
| `make coverage` | PASS, 8,727 s | 97.8 % (6,837 of 6,989 lines) |
| `tests/equivalence/run.sh` | 8 passed, 0 failed | each rewrite proven, each planted form rejected |

The BCH decoder pool of 2c02147 alone, out of context with `nextpnr-ecp5 --out-of-context` at 107 MHz on seed 1, routed at 112.54 MHz, with its worst path in the channel arbiter and none in the Berlekamp stage. A `make rate` and a netlist test started on baf23de were stopped before any scenario ran, the first by a stray kill of its Verilator build, and were run again on 2c02147 as above.

`tests/equivalence/run.sh` proves copies of the old and new forms kept in `tests/cases/equivalence`; it does not read the RTL files.

`.ci/run` on a clean clone of baf23de with an empty HOME passed 14 stages in 3,610 s: top level 31 passed, units 1,348 passed, faults 19, mutation 4, misses 31. CI was not run on a clean clone of 2c02147 before this record, and neither were the resources nor the Murphi models.
