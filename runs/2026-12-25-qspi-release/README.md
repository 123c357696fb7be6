# QSPI pad released with CS_N and laid out again

The host port cleared the enable of `qspi_io` only when its CS_N synchronizer showed the rise, two to three mgmt cycles late. With CS_N high for the 50 ns minimum of Interface, section Host protocol, the recorder still drove the nibble of a read cut after its status byte or a data nibble while the host drove the first nibble of the next frame. The enable is now held in a flip-flop that the status phase sets and that the CS_N pin clears asynchronously, and the pin also gates its output (DR-85). `flow/report.py` times the one pad-to-pad path that this makes, CS_N to the `qspi_io` enables, against 38 ns (LVDS and QSPI timing budgets, section QSPI host port).

The change was synthesized, placed and routed at 6491c25, whose RTL and constraints are those of the commit this record comes with, and the sign-off parts of `make release` ran on that netlist.

## Tests before and after

| Check | On 12c2c92, laid out at ccfbe63 | On 6491c25 |
|---|---|---|
| `tests/unit/host`, case "no drive after CS_N rose", reads cut after 2, 5 and 10 nibbles at eight CS_N phases | 24 of 24 fail with 40.0 to 57.5 ns of drive after CS_N rose, for example `read cut after 2 nibbles, CS_N edge 32.5 ns into the mgmt cycle: no drive after CS_N rose (57.5 ns seen)`; the sampled contention watch also fails 12 times | 24 of 24 pass with 0 ns; host suite 369 passed, 0 failed |
| QSPI release check of `flow/report.py` on the routed layout | seed 7 of ccfbe63: `qspi: no pad-to-pad path in the timing report, FAIL` | 3.59 to 6.76 ns against 38 ns on the five seeds that routed, 6.76 ns on seed 5 |
| Planted timing reports in `tests/report/run.sh` | not present | `good` passes, `slow`, `missing` and `other` fail; report 8 passed, 0 failed |

## Seeds

Six seeds ran side by side with `flow/pnr.sh` and its limit of 7,200 s: seeds 1, 2, 3 and 7 as `flow/seeds.sh` with seed 7 committed, and seeds 4 and 5 beside them. The machine also ran the full-rate runs, coverage, the netlist test and a CI run, at a load of 17 to 26 on 15 cores.

| Seed | Result | core | flash | eth_rx | eth_tx | word | mgmt | CS_N to `qspi_io` |
|---|---|---|---|---|---|---|---|---|
| 1 | routed in 5,385 s, every check met | 90.8 | 86.6 | 158.3 | 154.3 | 100.7 | 100.1 | 5.64 ns |
| 2 | routed in 5,824 s, core FAIL | 83.0 | 85.6 | 141.0 | 149.9 | 94.7 | 113.0 | 3.59 ns |
| 3 | stopped at the limit while routing, 37,286 arcs left | | | | | | | |
| 4 | routed in 5,815 s, core FAIL | 87.1 | 84.8 | 150.3 | 138.5 | 99.6 | 120.8 | 3.69 ns |
| 5 | routed in 4,419 s, every check met | 90.5 | 85.7 | 169.0 | 145.5 | 97.7 | 107.7 | 6.76 ns |
| 7 | routed in 5,692 s, core FAIL | 89.4 | 85.9 | 160.0 | 129.7 | 94.8 | 100.6 | 5.48 ns |

Every seed that routed meets hold with 0.357 ns or more at the fast corner on every clock, with 0 hold violations in nextpnr's own check, and has 8,903 crossing arcs with 0 failures and 163 ports with their pins and standards. The packed design takes 66,139 of 83,640 logic cells (79.1 %).

Seed 7, committed until this run, misses the core at 89.4 MHz on a path from the striper's lent-unit count through its grant into `slot_free_map`, 11.19 ns with 9.36 ns of wire, so the seeds part as run failed on its committed seed. Seed 5 meets every clock and is now the committed seed. The part's rule then takes seeds 1 to 3 as the three others, and seed 1 meets every clock, so the committed seed and one of the three others close, and the closure row X-23 left the known-miss list. `flow/seeds.sh` then ran again with seed 5 committed, on the same netlist and beside a CI run. Seeds 1, 2 and 5 gave the same reports as above, seed 3 stopped at the limit again with 29,580 arcs left, and the part passed in 7,202 s:

```
seeds: seed 1 exit 0
report: PASS (0 failures)
seeds: seed 2 exit 1
report: FAIL (1 failures)
seeds: seed 3 exit 1
pnr: FAIL, stopped at the limit of 7200 s while routing, 29580 wires overused
seeds: seed 5 exit 0
report: PASS (0 failures)
seeds: committed seed 5 and 1 other seeds pass
```

```
seed 5
clock clk_core: 90.5 MHz against 90 MHz, met
clock clk_flash: 85.7 MHz against 80 MHz, met
crossings: 8903 arcs, 0 failures
hold: nextpnr reports 0 hold violations
qspi: CS_N to qspi_io[2]$tr_io.T 6.76 ns against 38 ns, met
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
```

Seed 5's release path runs from the CS_N pad at (9,0) to the enable's LUT at (20,35), 2.97 ns of wire, and back to the inverter beside `qspi_io[2]`, 2.71 and 0.71 ns, with 0.36 ns of logic.

![Placement of seed 5](placement.png)

## Before and after

| Figure | ccfbe63 (`runs/2026-12-24-faults-of-2.0`) | 6491c25 |
|---|---|---|
| Committed seed | seed 7: core 90.1, flash 85.7, eth_rx 184.5, eth_tx 131.3, word 88.9, mgmt 118.4 MHz | seed 5: core 90.5, flash 85.7, eth_rx 169.0, eth_tx 145.5, word 97.7, mgmt 107.7 MHz |
| Seeds meeting every clock | 1 of 8, six stopped at a limit of 4,800 s | 2 of 6, one stopped at a limit of 7,200 s |
| CS_N to `qspi_io` released | no path, the enable waited for the synchronizer (40 to 57.5 ns in the testbench) | 6.76 ns routed on seed 5 |
| Whole design | 51,312 LUT4, 4,094 CCU2C, 59,500 LUT equivalents, 66,163 packed cells | 51,290 LUT4, 4,095 CCU2C, 59,480 LUT equivalents, 66,139 packed cells |
| Full-rate runs | 6 passed, 4 listed misses | 6 passed, 4 listed misses, every figure the same |
| Netlist test | 3 passed, `encrypted_load` after a second run | 3 passed in 4,419 s |
| Line coverage | 98.0 % (6,724 of 6,860) | 98.0 % (6,729 of 6,867) |

The whole design is 22 LUT4 smaller, although the host port gained a flip-flop and a LUT, because synthesis packed the rest a little differently.

## Full-rate runs, netlist, coverage and resources

| Part | Verdict | Figures |
|---|---|---|
| `make rate`, five jobs | 6 passed, 0 failed, 4 listed misses, 7,580 s | `rate_typical` 40.45 MB/s with 175 buffers free; `rate_maximum` 22.52 MB/s (DR-46 and DR-61); `rate_random` 37.05 MB/s (DR-63); `rate_pause` 181 free; `rate_journal` 151 free; `rate_power_fail` done 6,142.5 µs after the input fell with 254 frames played and decrypted, 0 dropped; `rate_reset_flash` units 28 to 31 lost of 16 allowed; `rate_clock_loss` closed at 1,051,325 and 1,135,886, the last words received; `rate_hold_3600` and `rate_hold_3950` 197 to 202 and 343 to 350 words at each of 27 holds (DR-62) |
| `make netlist` | 3 passed, 0 failed, 4,419 s | `configure`, `record_playback` and `encrypted_load` (3,535 s) on the netlist of 6491c25 |
| `make coverage` | PASS, 8,280 s | 98.0 % of lines, 92.0 % from the top level, 97.3 % from the unit suites; `host_port.v` 98.6 %; its 33 scenarios pass but `clock_dropout` (DR-84) and `reset_flash` (DR-40), which fail as listed |
| `make resources` | PASS, 1,342 s | 51,290 LUT4, 4,095 CCU2C, 650 TRELLIS_DPR16X4, 196 DP16KD, 39,241 TRELLIS_FF, 59,480 LUT equivalents against the 54,500 estimate (+4,980) |

## Not met or not checked

`.ci/run` on a clean clone of 9decc15 with an empty HOME passed its 14 stages in 3,353 s beside four routers: top level 31 passed with `clock_dropout` and `reset_flash` failing as listed, units 1,247 passed, striper faults 17, mutation 4, model 126, `syncs` 331, report 8 and misses 34. The top-level stage took 3,352 s, of which the Verilator build took about 35 minutes, against the twenty-minute aim of the whole CI. An earlier run on 07fb91f, beside six routers, the full-rate runs, coverage and the netlist test at a load of 22 to 25, failed on time alone: the `crypt` suite reached its limit of 1,200 s and the top-level stage its limit of 5,400 s with `encrypted` stopped at its scenario limit of 1,500 s. Both pass on 9decc15 and in the coverage run, so the limits stay, and a CI run beside the release parts can still fail on time.

The Murphi models were not run, since the host port is not in them. The 38 ns limit of the release rests on assumed pad figures. Nothing of the pad timing is measured on a device.
