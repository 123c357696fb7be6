# Faults of release 2.0 mended and laid out again

The faults of DR-66 to DR-81 were mended in the RTL and the sign-off flow on one tree, each with a test of the project's own testbench that failed on 51ff1ff and passes now, and the design was then synthesized, placed and routed once more. The known-miss rows were bounded at the same time (DR-82). This record gives the tests before and after, and the sign-off run of the result.

## Tests before and after

| Row | Test | On 51ff1ff | Now |
|---|---|---|---|
| DR-66 | `tests/unit/tag` case `flash_reset_codeword` | `owner 1 left in a codeword after 21 words`, `0 of 4 codewords cut by the flash reset ended with rd_last` | 4 cut codewords end with `rd_last`, 4 marked |
| DR-66 | `tests/unit/eth` case "codeword cut by a flash reset" (on a31fd7e, whose padding had no mark) | `only the frame ahead of the cut codeword sent (2 frames, frame 1 sent)`, `LOST_FRAMES counts the cut frame and the 14 after it (14)` | 1 frame sent, LOST_FRAMES 15, READ_FAILURES 1 |
| DR-66 | `tests/unit/index`, `tb_index` case "load with a codeword cut by a flash reset" (on a31fd7e) | `cut codeword of die 0 leaves the load unchanged (1 cut, 0 whole-page reads of die 13, ...)` | pass |
| DR-67 | `tests/unit/tag` case `flash_reset_submit` | `op 7 of owner 2 on die 0 tag 16, reset 0 cycles into its submission, has no completion` | 36 completions, 5 OK and 31 ABORTED |
| DR-68 | `tests/unit/ingest`, `tb_ingest_relock` check `sync_like_relock` | `3 lock_lost pulses`, `0 start flags after the relock` | one lock loss, one start flag |
| DR-69 | `tests/unit/ingest`, `tb_ingest_relock` check `dropout_data_relock` | `no lock after 1500 us, status 0000000b, taps 8102040` | relocked at 2,212 µs at the trained taps (c86f19d) |
| DR-70 | `tests/unit/eth` case "stop that meets a frame in the sender" | 9 of 10 stop timings fail, for example `unit 104 frame 1 half 0 word 0 is 0680005a, expected 0681005a` | 10 of 10 pass |
| DR-71 | `tests/unit/host`, reads and writes right after a late eth_rx access | `read of 0000 870 ns after it: status a3, data 30000000`, 3 reads and 3 writes wrong | none wrong |
| DR-72 | `tests/unit/tag_windows` case `lend_low_limit` | `LATE_LIMIT 0: 0 of 1 journal slots lent after 3 us`, `LATE_LIMIT 1: 1 of 2 journal slots lent after 3 us` | both slots lent at each limit |
| DR-73 | `tests/unit/index`, `tb_index_crypt` power fail in the load probe and in the page reads | no `journal_done` (`after -1 cycles`), the load never ends | `journal_done` 3 cycles after the request, the load ends failed |
| DR-74 | `tests/unit/host`, restarts at 149.93, 148.65 and 148.50 MHz with 0 and 100 ns of restart latency | `148.65 MHz with a restart latency of 0 ns: present after 40.0 us`, smallest window 92, and 85 at the nominal clock with 100 ns | smallest window 95 in every case |
| DR-75 | `tests/unit/onfi` cases "reset in a write" and "reset in a poll" | `CE_N held 0.0 ns after WE_N rose, tCH 5.0 ns`, `WP_N steady high through the reset (2 changes)` | 12.5 and 25.0 ns, no change |
| DR-76 | `tests/unit/onfi` case "read to write" | `read to write 255: shortest RE_N high to WE_N low 100.0 ns, bound 3200.0 ns` | 3,212.5 ns |
| DR-77 | `tests/unit/index`, the `tb_index_crypt` check of a journal page without a generation under the required bit, which the refusal of DR-97 later replaced | header words 4 to 7 `00000000 01000000 00000000 00000000` | all zero |
| DR-78 | `tests/unit/stripe` check `current_unit` | `CURRENT_UNIT 00000478 after a core reset` | 0 |
| DR-79 | `tests/unit/index`, `tb_index` case "failed spare erase in a format" | 0 and 0 erases of pair 1, flags 00000280h | 1 and 1 erases, flags 00000080h |
| DR-80 | `syncs` stage of CI on the synthesized netlist | `329 passed, 2 failed` (`locked_sync` through a LUT4 of the aligner's state, `power_fail_sync` through an inverter) | `331 passed, 0 failed` |
| DR-80 | `tests/report/run.sh` and `tests/unit/ingest` `sync_inputs.py` | `bad gives 3 crossing failures, 5 expected`; `3 through logic` | 5 failures as planted; 43 inputs, 0 through logic |
| DR-81 | `tests/misses/run.sh`, seeds part on a stubbed place and route | `every seed stopped at the limit (exit 0, expected 1)`, `every seed at 71 MHz core (exit 0, expected 1)` | every planted case as expected |
| DR-82 | `tests/misses/run.sh`, figures below each bound | 8 of 13 pass the classifier, for example `rate_maximum at 5.00 MB/s (exit 0, expected 1)` | every one fails the classifier |

The eth and index cases of DR-66 were written against the padding that a31fd7e added without a mark, so they fail there, and 51ff1ff fails them earlier, at the missing `rd_last`.

## Sign-off run

The tree was synthesized once, at ccfbe63, whose RTL, constraints and flow equal those of 4b19511. The parts of `make release` then ran side by side on a clone of 4b19511 with their own scripts and the same settings as `flow/release.sh`, started by hand so that place and route could begin while CI ran, and with eight seeds in place of four. The netlist's source line reads `v2.0-35-gccfbe63-dirty` because the review table was being edited in the synthesis checkout; no RTL file differed from ccfbe63. The machine ran the eight routers beside the full-rate runs, coverage, the netlist test and a CI run, at a load of 15 to 43 on 15 cores.

## Seeds

| Seed | Result | core | flash | eth_rx | eth_tx | word | mgmt |
|---|---|---|---|---|---|---|---|
| 1 | stopped at the limit of 4,800 s while routing, 49,556 arcs left | | | | | | |
| 2 | stopped at the limit, 62,843 arcs left | | | | | | |
| 3 | stopped at the limit, 43,604 arcs left | | | | | | |
| 4 | stopped at the limit, 49,580 arcs left | | | | | | |
| 5 | routed in 4,544 s, core FAIL | 89.3 FAIL | 84.4 | 140.2 | 155.5 | 108.6 | 109.7 |
| 6 | stopped at the limit, 23,568 arcs left | | | | | | |
| 7 | first run routed (router 3,255 s) and stopped at 4,800 s while nextpnr wrote its reports; run again with `PNR_LIMIT=7200`, routed and judged in 4,906 s, every clock met | 90.1 | 85.7 | 184.5 | 131.3 | 88.9 | 118.4 |
| 8 | stopped at the limit, 64,925 arcs left | | | | | | |

`flow/pnr.sh` prints the router's count of arcs still to route where it says wires overused. Seed 7's second run, on the same netlist and seed, gave the figures of the first in nextpnr's log and then `report: PASS (0 failures)`: hold met with 0.357 ns or more at the fast corner on every clock, 8,903 crossing arcs with 0 failures and 163 ports. Seed 7 is now the committed seed, so `make seeds` runs it with seeds 1 to 3, which did not route within 4,800 s here, and the closure stays the listed X-23. Seeds 9 to 12 were started with a limit of 5,400 s and stopped after five minutes to give their cores to the second run of seed 7.

```
seed 7
clock clk_core: 90.1 MHz against 90 MHz, met
clock clk_flash: 85.7 MHz against 80 MHz, met
crossings: 8903 arcs, 0 failures
hold: nextpnr reports 0 hold violations
pins: 163 ports, 0 without pin or standard
report: PASS (0 failures)
```

![Placement of seed 7](placement.png)

Seed 5 meets every clock but the core, hold with 0.357 ns or more at the fast corner, 8,903 crossing arcs with 0 failures and 163 ports. Its worst core path runs from `power_fail.pf_stop` at (13,18) across the die to the engine at (68,62), 4.49 ns of wire, and then through the stage enables into the reset of `xts_engine.key2_stage`, 11.20 ns in all. The same cone was the worst path of a failed seed in the run record Closure candidates of the second release.

The routers took longer than those of 849ad29, whose seeds routed in 2,067 to 2,794 s beside the other parts: here seven of eight still had arcs to route at 4,800 s. The packed design grew by 306 logic cells, to 66,163 of 83,640 (79.1 %).

## Full-rate runs

`make rate` on 4b19511 with five jobs: `6 passed, 0 failed` with 4 known misses in 7,930 s, every figure equal to that of 849ad29 within one stream word.

| Scenario | Figure | Verdict |
|---|---|---|
| `rate_typical` | 40.45 MB/s, 175 buffers free at the lowest | pass |
| `rate_maximum` | 22.52 MB/s, below 38 MB/s and the 27.11 MB/s of release 1.0, 166 free | listed misses (DR-46 and DR-61, each held at 22.30 MB/s) |
| `rate_random` | 37.05 MB/s against 38 MB/s | listed miss (DR-63, held at 30.00 MB/s) |
| `rate_pause` | 181 free | pass |
| `rate_journal` | 151 free | pass |
| `rate_power_fail` | done 6,142.5 µs after the input fell, 254 frames played and decrypted before it, 0 dropped | pass |
| `rate_reset_flash` | units 28 to 31 lost of the 16 allowed | pass |
| `rate_clock_loss` | recordings closed at their last received words, 1,051,325 and 1,135,886 | pass |
| `rate_hold_3600`, `rate_hold_3950` | 197 to 202 and 343 to 350 words lost at each of 27 holds | listed misses (DR-62, held at those figures) |

The second recording of `rate_clock_loss` closed one word later than on 849ad29, where the last received word was 1,135,885, and the check compares each close with the last word received in its own run. Why the word moved by one was not traced.

## Netlist, coverage, resources and CI

| Part | Verdict | Figures |
|---|---|---|
| Netlist | 3 passed | `configure` and `record_playback` pass in the first run; `encrypted_load` stopped at its limit of 3,600 s on the loaded machine, at 5,652 µs of simulated time, and passed when run again alone on the same build with a limit of 7,000 s, in 3,659 s |
| Coverage | 98.0 %, part FAIL on 4b19511 | 6,724 of 6,860 lines, 92.1 % from the top level and 97.4 % from the unit suites, in 9,353 s; the part failed because `clock_dropout` failed with `time stamps 8 and 9 are 149.0 ticks a frame apart`, which 4b19511 did not list yet and the row DR-84 of 66b24a6 accepts |
| Resources | PASS, 1,616 s | whole design 51,312 LUT4, 4,094 CCU2C, 650 TRELLIS_DPR16X4, 196 DP16KD, 39,240 TRELLIS_FF, 59,500 LUT equivalents against the 54,500 estimate (+5,000); the engine's row 5,848 and 32 DP16KD against 10,000; 66,163 of 83,640 packed logic cells (79.1 %) |
| CI | 13 of 14 stages passed on 66b24a6 | `.ci/run` on a clean clone with an empty HOME beside the routers and full-rate runs: units 1,199 passed with the two listed misses of `tests/unit/onfi`, striper faults 17 of 17, mutation 4, model 126, `syncs` 331 of 331, report 4, misses 32; the top-level stage stopped at its time-out of 3,600 s with 24 of 33 scenarios done, and the other nine, run at once on its build, passed with `clock_dropout` and `reset_flash` failing as listed |

The time-outs of a CI stage, a netlist scenario, place and route and a release part were raised after this run, from the times measured here, to 5,400, 7,200, 7,200 and 10,800 s.

The Murphi models were not run again. The lend rule of Recorder specification, section Read admission, rule 5, changed (DR-72), and whether the models follow the new rule was not checked.

## Not met or not checked

The closure of two seeds stays the listed X-23, and seed 7's core meets 90 MHz by 0.1 MHz. `clock_dropout` fails as DR-84, a fault found while its failure was traced, whose mend would change the layout and is not in it. The whole sign-off ran as separate parts rather than as one `make release`, with eight seeds, the second run of seed 7 and of `encrypted_load` given longer limits than the defaults of that day, and the CI part of 66b24a6 stopped at its stage time-out. The Murphi models were not run again.
