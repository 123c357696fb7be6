# Faults of release 2.0 mended, second set

## Causes and fixes

The framer held the word an open is raised on only while idle, so an open after a close caused by the link discarded the stream-start word and the next one in its wait. It now holds the stream for the first 64 core cycles of the wait and discards from then on (DR-86).

The recording index let commands run into the power fail: a journal search waited for a READ that the engine never issues under `pf_quiesce`, REJECTED erases counted as failures and marked every pair bad, and a COMMAND 4 whose spare erase was cut lost its end. Commands are now refused under the power fail, a running one stops submitting and ends before the power-fail journal is answered, and REJECTED counts as aborted (DR-87). A bulk erase with no index loaded now reads the newest journal page whole for its bad-block table and grown defects (DR-88). The load now reads page 0 of every die's next good pair after its probe and moves the next unit past a programmed one (DR-89). A die whose journal pair erase failed gets no copy in that pair until an erase succeeds, and a format with a failed journal erase continues the journal sequence (DR-90). A command holds the generation when its page reached a copy, so no RSJN page carries encrypted entries (DR-91).

The striper now writes a unit's words into its claimed slot from the allocation request on and submits the PROGRAM at the grant, so an allocation that waits for a unit map no longer stops the engine in mid-frame (DR-62, DR-92, run record Allocation wait with the striper taking the stream).

## Tests that fail on ee619d8

| Suite | Cases | On ee619d8 | Now |
|---|---|---|---|
| `tests/unit/ingest` | `link_reopen`, `start_word`, `open_words` | `FAIL link_reopen: first payload word 800092f6, the stream start was 800092f4 (2 words of the new lock lost)` | 56 passed, 0 failed |
| `tests/unit/stream` | `encrypted_hold_3600`, `encrypted_hold_3950`, `clear_hold_3950` | `FAIL encrypted_hold_3600: 561 stream words lost at the full ingest FIFO in 3 gaps` | 3 passed, 0 failed |
| `tests/unit/stripe` | `held_allocation` | 0 words taken in a wait of 3,600 cycles | 29 passed, 0 failed |
| `tests/unit/index` | `tb_index_power`, `tb_index_power_journal`, `tb_index_tables`, `tb_index_defects` | 15, 12, 9 and 7 failed checks, for example `FAIL  rejected erases mark no pair bad (BAD_PAIRS 16, was 0)` and `FAIL  recording after the cut one programs only erased pages (... 1 programs of a page not erased, first unit 357 die 5 pair 5 page 0)` | 363 passed, 0 failed, 2 listed misses |

The two listed misses are the case "format with a failed erase of journal pair 0" of `tb_index_power` on die 13 and on die 0 (DR-93). The mend of DR-90 keeps the failed die's copy out of pair 0 only until a core reset, and the load after the reset writes one page to that die's pair 0:

```
  FAIL  format, COMMAND 4 and the load after them program only erased pages (1 not erased, first die 13 pair 0 page 3 at cycle 3119406)
  FAIL  format, COMMAND 4 and the load after them program only erased pages (1 not erased, first die 0 pair 0 page 3 at cycle 4048267)
```

`tb_index_tables` first required NEXT_UNIT 336 after the load of the cut recording. The mend of DR-89 moves it to 8214, past the next pair of die 5, which Recording index, section Load after a cut recording, allows, so the check now takes any NEXT_UNIT at or past 336. `tb_index_crypt` case "units past the journal after a core reset" now expects 184 data reads instead of 168, for page 0 of the 16 next pairs.

## Continuous integration before the last test changes

`.ci/run` on a clean clone of f670e71, which holds the RTL of this commit, with an empty HOME:

```
ci: synth passed in 1048 s (no count printed)
ci: pack passed in 14 s (pack: 1 passed, 0 failed)
ci: syncs passed in 3 s (331 passed, 0 failed)
ci: top passed in 3144 s (31 passed, 0 failed)
ci: units FAILED in 826 s (exit 1, 1345 passed, 3 failed)
ci: faults FAILED, not run because an earlier stage of its chain failed
ci: mutation passed in 687 s (4 passed, 0 failed)
ci: pins passed in 0 s (pins: 3 passed, 0 failed)
ci: lint passed in 14 s (lint: 1 passed, 0 failed)
ci: paths passed in 200 s (no count printed)
ci: model passed in 8 s (126 passed, 0 failed)
ci: xref passed in 4 s (2 passed, 0 failed)
ci: report passed in 3 s (8 passed, 0 failed)
ci: misses passed in 4 s (34 passed, 0 failed)
```

The three failed unit checks were the two DR-93 lines above and the NEXT_UNIT check of `tb_index_tables`. The top level ran 31 scenarios with `clock_dropout` (DR-84, now a step of 148.0 ticks) and `reset_flash` (DR-40) failing as listed.

## Not run on this RTL

The full-rate set but `rate_hold_3600` and `rate_hold_3950`, coverage, the netlist test, the resources and the Murphi models were not run. The place and route of the netlist of f670e71 was started on seeds 5, 1, 2, 4 and 7, and its results are not part of this record.
