# Power fail at maximum die timings

The release asks that the worst power-fail moment at maximum die timings is run and stops within 10 ms. The new top-level scenario `rate_power_fail` (in `make rate`) records at the full link rate with every die at maximum tPROG (`+die_time_scale=1.0 +die_timing_corner=1`), and after 600 frames drops `power_fail_n` in the cycle in which die 0 starts a program in its array (`+pf_program_start`). The journal copy on die 0 then waits for the whole tPROG of that program before its own transfer and program, which is the longest path of the timeline in Power fail, section Timeline, that a full-rate recording reaches.

A first trigger waited for a cache program queued behind a program in the array, which is the 5.2 ms pair of the timeline. At sustained maximum tPROG the die's program ends 0.10 ms after its next unit is due and that unit's transfer takes 0.94 ms, so no cache program ever waited and the trigger fell through after 5 ms. That run, on e9ab818, still dropped the input with programs in flight on dies 0 and 13, and it failed:

```
power_fail_driver: done 1 after 5401.5 us, WP_N 00
check_run: ERROR flash die 12 pair 4 page 3 unit 60 slot 12: bad frame sync 00000000
Journal(sequence=1, next_unit=61, ... recordings=[Recording(number=0, flags=0, first_unit=0, last_unit=60, ... end_time=0, frame_count=0)], gaps=[60])
```

The journal showed the recording still open, so the checker compared the zero-padded unit 60 with the stream. The framer closes the recording only after the striper has padded its open unit, up to 8,192 words, and the sequencer requested the journal after a fixed 20 µs. The sequencer now waits for the framer's close and 32 cycles more, between 20 µs and 0.5 ms (Design review, DR-47). Its unit testbench gained a close after 150 µs and a close that never comes; both fail on the old sequencer (request at 20.0 µs) and pass on the new one.

| Run | Power fail at | Done after | Journal | Result |
|---|---|---|---|---|
| e9ab818, cache-pair trigger (fell through) | 13,750.9 µs | 5,401.5 µs | recording open | FAIL, 452 errors |
| new sequencer, program-start trigger | 11,960.5 µs | 6,142.5 µs | closed by power fail at unit 51 | PASS |

```
tb_top: die 0 array 2, die 13 array 2 at power fail at 11960.5 us
power_fail_driver: done 1 after 6142.5 us, WP_N 00
check_run: power fail: journal closes the recording at unit 51
check_run: recording 0: 832 frames checked, 0 wrong, 0 missing, stream from word 18754
check_run: PASS
```

The 6.14 ms is 2.6 ms of the program in flight, the journal's transfer and its 2.6 ms program, and the 5.4 ms floor is below it. The scaled `power_fail` scenario of the CI set also passes on the new sequencer.

Not run: a power fail with playback running or with a late unit on die 0, where a cache program can wait behind its predecessor; a power fail during an ERASE at maximum timings; more than one moment in the round.
