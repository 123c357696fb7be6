# CI wall time

`.ci/run` on a clean clone with an empty HOME took 1,704 s at c5630f6, and between 1,373 and 1,704 s in the runs before it. The stages ran one after another (pins, lint, model, units, top, mutation) with only synthesis and packing beside them, so the wall time was the sum of the stages. The top-level stage alone took about 700 s of `rate_short`, and `rate_short` was the last scenario handed to the runner.

`tests/run_ci.sh` now starts every stage at once, each with its own log in `build/ci/` and its own verdict. Synthesis runs on one core, the unit suites on three, and the top-level testbench on the remaining cores less one. The top-level runner hands out the scenarios longest first, so `rate_short` starts as soon as the testbench is built. Nothing is dropped or shortened, and `rate_short` keeps its 768 frames at real die timings with playback. The wall time is now set by the longer of two paths: synthesis with packing, and the top-level build followed by `rate_short`.

## Measurement

The run was made on a clean clone of b3b197d with an empty HOME, `CI_JOBS=14 .ci/run`, while one core of a coverage run went on beside it. The machine was shared with other work throughout, and the load average rose from 13 at the start to 31 and fell to 13 at the end. Every stage passed.

    ci: synth passed in 1968 s (no count printed)
    ci: pack passed in 12 s (pack: 1 passed, 0 failed)
    ci: top passed in 1924 s (19 passed, 0 failed)
    ci: units passed in 871 s (726 passed, 0 failed)
    ci: mutation passed in 294 s (3 passed, 0 failed)
    ci: pins passed in 1 s (pins: 1 passed, 0 failed)
    ci: lint passed in 27 s (lint: 1 passed, 0 failed)
    ci: model passed in 7 s (66 passed, 0 failed)
    ci: 1980 s in all
    8 passed, 0 failed

| Figure | Before | After |
|---|---:|---:|
| Wall time of `.ci/run` | 1,704 s (c5630f6), 1,373 s at best | 1,980 s at a load of 13 to 31 |
| Stages in sequence | pins, lint, model, units, top, mutation | none |
| Synthesis (`flow/synth.sh`) | 859 to 1,289 s in earlier runs | 1,935 s |
| Top-level build | about 150 s of C++ on 14 jobs | 559 s on 10 jobs |
| `rate_short` | about 700 s | 1,365 s |
| Unit suites | 216 to 687 s | 871 s on 3 jobs |

The run does not show the aim of 20 minutes. The two long paths came out even (1,980 s for synthesis and packing, 1,924 s for the top level), and both were slowed about twofold by the load. The same RTL synthesized in 892 s earlier that day on the same machine at a load of about 14, and `rate_short` took 676 s with line coverage added at a similar load. At those speeds the synthesis path would take about 940 s (892 s, 33 s for the instance tree and 12 s of packing) and the top-level path about 950 s (half of the 559 s build and 676 s of `rate_short`). Those figures are estimates, not measurements, because only one run with the full cores was allowed and no run was made on an idle machine.

Synthesis cannot be shortened from the CI script, and it spends a quarter of its time in one pass (yosys: `Time spent: 25% 1x memory_libmap (251 sec), 11% 38x opt_clean (112 sec)`). The top-level path is the build (56 s of verilation, then C++) followed by `rate_short`, which runs on one thread.

## The run of the merged design

`.ci/run` passed on a clean clone of 82fd516 with an empty HOME in 1,224 s, with the chain check as a ninth stage and the default share of 15 cores. Synthesis and four nextpnr runs of the same commit and six full-rate simulations shared the machine, and the load average was about 19.

    ci: synth passed in 1207 s (no count printed)
    ci: pack passed in 16 s (pack: 1 passed, 0 failed)
    ci: top passed in 1047 s (22 passed, 0 failed)
    ci: units passed in 487 s (798 passed, 0 failed)
    ci: mutation passed in 205 s (3 passed, 0 failed)
    ci: pins passed in 0 s (pins: 1 passed, 0 failed)
    ci: lint passed in 13 s (lint: 1 passed, 0 failed)
    ci: paths passed in 223 s (no count printed)
    ci: model passed in 3 s (66 passed, 0 failed)
    ci: 1223 s in all
    9 passed, 0 failed
    ci: finished in 1224 s

Synthesis set the wall time again (1,207 s), and the top level took 1,047 s for 22 scenarios with `rate_short` first.

## A failing stage

A planted fault was run through the same script on a clone with an undeclared net added to `rtl/common/sync_bit.v`, with only the pins, lint and model stages named. Lint failed and the run failed, while the other two stages passed and reported their own verdicts. The plant lived only in that clone.

    lint | %Error: rtl/common/sync_bit.v:24:16: Can't find definition of variable: 'undeclared_net'
    ci: stage lint FAILED (exit 1) after 1 s, see build/ci/lint.log
    ci: pins passed in 1 s (pins: 1 passed, 0 failed)
    ci: lint FAILED in 1 s (exit 1, lint: 0 passed, 1 failed)
    ci: model passed in 3 s (66 passed, 0 failed)
    2 passed, 1 failed

The same plant was also given to the synthesis and packing stages alone. Yosys accepted the undeclared net, so both passed. That run checks nothing about the failure path and is noted only because it took 1,014 s of a core.

## Not checked

- No CI run was made on an idle machine, so the wall time below 20 minutes is not shown.
- A failure in the synthesis stage, which stops the chain before packing, was not seen. Packing is then reported as failed and not run.
- The unit suites are handed out in alphabetical order, so `tag` (the longest, 549 s here) starts late. This stays off the longest path in the run above.
