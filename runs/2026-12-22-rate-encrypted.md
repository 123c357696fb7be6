# Full-rate runs with encryption

The rate set now records encrypted only. Every scenario formats the media under media number 13579BDFh with the dies scaled down for the marker checks, loads the key pair of ``encrypted`` and sets ENCRYPTION_MODE bit 0 before its first recording, so the checker compares every frame on flash with the model's ciphertext and every played frame with the model's plaintext. The figures in clear of release 1.0 stay in the run record Release runs of 1.0 and come from a checkout of `v1.0`.

The RTL is that of 464adfa. Nine scenarios ran on the testbench of 14be2ed with 2,048 frames:

```
TOP_BUILD=build/top-rate TOP_REUSE_BUILD=1 TOP_JOBS=4 TOP_SET=rate tests/top/run.sh rate_typical rate_maximum \
    rate_random rate_pause rate_journal rate_power_fail rate_reset_flash rate_hold_3600 rate_hold_3950
```

They took 4,289 s on four jobs, from 1,202 s (`rate_reset_flash`) to 2,413 s (`rate_pause`) each. `rate_clock_loss` ran alone in 1,241 s on the testbench of 8ce3188, whose only change for it is the edge at which the last received word is taken (below). The checker of this commit was run again on every output, and the listed misses were classified with `tests/known_misses.py` on the failure lines that the runner collects.

## Results

| Scenario | Release 1.0, in clear (fec6509) | Encrypted | Bar |
|---|---|---|---|
| `rate_typical` | 39.69 MB/s, 171 buffers free at the lowest | 40.37 MB/s, 176 free, passes | 40 MB/s within 1 % |
| `rate_maximum` | 27.11 MB/s, 178 free | 22.44 MB/s, 166 free, listed miss | 38 MB/s (DR-46) and 27.11 MB/s (DR-61) |
| `rate_random` | 40.20 MB/s, 150 free | 40.96 MB/s, 140 free, passes | 38 MB/s within 1 % |
| `rate_pause` | 178 free | 182 free, passes | loss and margin only |
| `rate_journal` | 154 free | 151 free, passes | loss and margin only |
| `rate_power_fail` | done after 6.14 ms, 600 frames, no playback | done after 6.14 ms, 2,048 frames with playback, passes | 10 ms |
| `rate_reset_flash` | units 28 to 31 lost, 1,024 frames, 16 free after the reset | units 28 to 31 lost, 2,048 frames, 17 free after the reset, passes | the 16 units the reset may lose |
| `rate_clock_loss` | | both closed recordings end at their last received word, 220 free, passes | every received word recorded |
| `rate_hold_3600` | | 197 to 200 words lost at each of 27 holds, listed miss | no word lost (DR-62) |
| `rate_hold_3950` | | 343 to 347 words lost at each of 27 holds, listed miss | measured only (DR-62) |

Apart from the two hold runs, no scenario lost a stream word: no frame with the gap flag, no frame dropped, no framer gap and no stream break. Every frame on flash equalled the model's ciphertext under generation 0, no data unit number was used twice, and every played frame equalled the model's plaintext. The largest playback lead was 248, 255 and 245 frames at typical, maximum and random tPROG against the bound of 255.

```
rate_typical
check_run: rate: after the first stripe round 24.098 ms, 475 frames played, 40.37 MB/s of frames against 40.0
check_run: recording 1 generation 0: 2064 frames on flash against the model's ciphertext, 0 wrong
check_run: rate: lowest free buffers 176 with playback, 0 buffer waits, 0 stale returns
rate_maximum
check_run: ERROR rate: playback reached 22.44 MB/s, below 38.0 MB/s
check_run: ERROR rate: playback reached 22.44 MB/s, below the 27.11 MB/s of release 1.0
```

## Power fail with playback

`rate_power_fail` now records 785 frames, starts their playback at 40 MB/s and records 2,048 frames during it before `power_fail_n` falls. The input still fell as die 0 started a program, with dies 0 and 13 both programming, which is the moment of the run record Power fail at maximum die timings, and `power_fail_done` came after the same 6,142.5 µs. The playback had sent 254 frames, 18.52 MB/s in the 28.082 ms before the power fail. DECRYPTED_FRAMES counted those 254, DECRYPTION_DROPPED counted 0, and neither counter nor the frames sent moved in the millisecond after. The journal closed the second recording at unit 179.

```
tb_top: die 0 array 2, die 13 array 2 at power fail at 51551.0 us
power_fail_driver: done 1 after 6142.5 us, WP_N 00
tb_top: request 1 sent 254 frames, 0 uncorrectable, 0 lost, 0 skipped, 254 decrypted, 0 dropped at 57808.2 us
```

A short run of 256 frames first failed, because the checker gave no recording an end after a power fail and so took the padding of the first recording, which the host had closed, for frames beyond the model's end. Only the recordings that the journal closes by power fail now lack an end. The check that every journal page names a recording closed by power fail now takes only the newest page of each die, because the format and the first recording's close write earlier pages.

## Clock loss

`rate_clock_loss` records 2,048 frames at maximum tPROG, stops the forwarded clock for 3 µs, records 128 frames, drops the clock for 1 µs and records 128 more. At each loss the testbench takes the last stream word that the word side wrote into the block hold, and the checker requires the closed recording to end with it.

In the short run on 14be2ed the first recording ended one word short. The testbench had taken the word on `block_data` while `block_write` was high, but the word clock stopped before the edge that would have written it. It now takes the word at the writing edge, as the ingest unit testbench does, and both recordings of the full run end exactly there, at stream words 1,052,442 and 1,136,723. The same short run also failed the time-stamp check between frames 255 and 256 of the first recording (148.0 ticks against a bound of 147.95), at a stop at another point of the stream. That did not occur in the full run, and its outputs were not kept, so it was not followed further.

## Allocation holds

Both hold runs keep the striper's request for every fourth unit from the index, from the second stripe round on, until 3,600 or 3,950 core cycles after the last word of the unit before it. Every grant came one cycle after the release.

| Run | Hold, core cycles | Holds | Words lost at each hold | Lowest free buffers |
|---|---|---|---|---|
| `rate_hold_3600` | 3,601 | 27 | 197 to 200 (17 of them 198) | 173 |
| `rate_hold_3950` | 3,951 | 27 | 343 to 347 (14 of them 344) | 182 |

The 350 cycles between the two runs cost 146 more words, which is the stream's 0.416 words per core cycle. Both fit a stream that tolerates about 3,125 cycles (34.7 µs), where AES-256-XTS engine, section Rate and buffering, gives 43.8 µs and Recording index, section Unit map, allows an allocation up to 40 µs for one map. The loss hardly depends on where in the frame the hold starts. Both runs are listed misses under DR-62.

## The CI set on the changed testbench

The CI set ran once on the testbench of 8ce3188 with `TOP_BUILD=build/top-rate-b TOP_REUSE_BUILD=1 TOP_JOBS=3 tests/top/run.sh`, in 2,157 s. It ended with `29 passed, 0 failed` and the three listed misses `reset_flash`, `encrypted_reset` and `encrypted_refused`, each on its listed lines. `rate_short` played 41.97 MB/s with 174 buffers free at the lowest.

## Not run or not checked

- The set was not run as one `make rate` from a clean clone, and `rate_clock_loss` ran on a later testbench than the other nine.
- No scenario was run with encryption off on this RTL, so whether the engine or another change since release 1.0 causes DR-61 and DR-62 is not known.
- No hold below 3,600 cycles was run, so the tolerance of about 3,125 cycles is drawn from the losses, not measured as a run without a gap.
- Each scenario ran once, at one stream phase.
