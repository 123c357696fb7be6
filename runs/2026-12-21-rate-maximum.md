# Playback at maximum tPROG and the loss under a PAUSE

`rate_maximum` (recording at 150 MB/s with 40 MB/s of playback, tPROG at its maximum on every program) lost no stream word but played back at 14.3 MB/s, and `rate_pause` (the same with a PAUSE of 65,535 quanta from the ground station in round 2) lost stream words. Both were traced on e9ab818, whose RTL is that of 7615a39, the playback side was changed, and the engine-side changes that the traces point to were tried in a copy that is not committed.

## Command

The unit trace of `tests/top/trace_monitor.sv` was taken together with a playback trace from `tests/top/trace_playback.sv`. `run.sh` does not know the second file, so it was passed in `TOP_VERILATOR_FLAGS`, and the file binds itself into `tb_top`.

```
TOP_TRACE=1 TOP_BUILD=build/trace TOP_RATE_FRAMES=1024 TOP_VERILATOR_FLAGS=tests/top/trace_playback.sv \
    TOP_PLUSARGS="+trace=build/trace/maximum.trace +trace_playback=build/trace/maximum.pb" \
    tests/top/run.sh rate_maximum
python3 tests/top/trace_units.py build/trace/maximum.trace
python3 tests/top/trace_playback.py build/trace/maximum.trace build/trace/maximum.pb --reads
```

`rate_pause` was traced the same way with 1,024 and with 2,048 frames. With 1,024 frames the recording closes in round 4, before the loss, so the 2,048-frame trace is the one that shows it. `trace_playback.py` walks every playback READ from its submission to its completion and charges each interval to the die's state (from the unit trace) or, while the die is idle, to the flag that holds the READ (READ_LIMIT full or the window closed).

## Causes

| Cause | Figures | Fix | Owner |
|---|---|---|---|
| With eight slots, only eight dies had a read waiting, and a die reads at most every other round at maximum tPROG | no die read for 59.0 % of the recording window, one for 26.0 %, two for 15.0 %; playback's reader waited for its next slot 100 % of the time | sixteen slots, one read on every die | playback, done |
| Slots are taken in turn, so the slowest read holds back every later unit | the read of die 0 waited 12.8 ms for its first window, behind the journal page of the first recording's close, and took 20.2 ms in all; the ninth read was submitted only at 25.4 ms, 6.4 ms after the recording closed | none in this change; taking any free slot needs a lead bound on unit distance instead (a larger reorder window at the ground station) | playback, open |
| A READ waits for a closed window | 54.1 % of the read time in the recording window (45.1 % with sixteen slots) | none at maximum tPROG, where a die has a window only every other round (Throughput and buffering, section Read windows) | engine, bound |
| A READ waits while its die programs | 30.5 % (30.4 %) | as above | engine, bound |
| READ_LIMIT (2) is full when a die's window opens, the unit goes first and the die loses the window and the next round | 6.3 % of the read time (16.0 % with sixteen slots); at READ_LIMIT 4 it is 0 % but the rate rises only from 29.76 to 30.16 MB/s | hold a due PROGRAM for the window scan also while READ_LIMIT holds the die's READ; only READ_LIMIT 4 was tried | engine, minor |
| The late budget is full | 13.7 % of the window (31.9 % with sixteen slots, 41.3 % at READ_LIMIT 4) | none: every read at maximum tPROG makes its unit late for about 1.66 ms, so LATE_LIMIT 4 allows about 4 × 3.44 / 1.66 = 8.3 windows a round, the number the windows give, and a larger budget breaks the pool margin | engine, bound |
| The owner port holds a codeword while its slot's frame waits to be sent | port held 7.4 % of the window (11.1 %); the read buffer waited on it for 25 µs of read time (0.0 %) | not a limit at this rate | none |
| Decoders | read buffer full with the port open for 50 µs of read time (0.0 %) | none | none |
| PAUSE: a resumed READ preempted while it waits for buffer space reports codeword 0, the engine drops the event, and the die hangs | see below | channel and engine (DR-48), and `read_room` | channel, engine |

## Trace summary, `rate_maximum`, 1,024 frames

Before (e9ab818), from `trace_playback.py`:

```
category              all_us   share    window_us   share  meaning
read_limit             44469   25.3%         6377    6.3%  queued, READ_LIMIT dies already reading
window                 60683   34.5%        54464   54.1%  queued, window closed (READS_DEFERRED hold)
flush                   3826    2.2%         1214    1.2%  FLUSH on the die
program                34856   19.8%        30714   30.5%  program on the die (transfer, tDBSY, RDY wait)
tr                      3888    2.2%         1677    1.7%  page read tR
bus_own                19133   10.9%         5441    5.4%  own read commands and codewords on the bus
buffer_owner            3827    2.2%           25    0.0%  read buffer full while the owner port is held
buffer_decoder          2447    1.4%           50    0.0%  read buffer full, owner port open (decoders)
In the recording window (13.782 ms):
  dies reading: 0 59.0%, 1 26.0%, 2 15.0%
  owner port held with a codeword waiting 7.4%
  playback reader waiting for its next slot 100.0%, for its die 0.0%
  late budget full 13.7%
Frames sent per 3.44 ms from the recording start:
  23 13 27 29 13 31 67 67 66
```

```
 read die tag  submit_ms  to_issue  total desc preem  time by category
    0   0   8     5.2343     12843  20162    2     1  read_limit 387, window 4891, flush 2720, program 10980, ...
    3   3  11     5.2349      6574  14063    2     1  read_limit 695, window 8626, flush 193, program 3321, ...
    8   8   8    25.4137         0   1577    1     0  queued 0, tr 152, bus_own 911, buffer_owner 249, ...
```

On die 3 two other dies were reading from 8.107 ms, when the die's unit became due at 8.268 ms. A READ held by READ_LIMIT does not hold the due PROGRAM for the window scan, so the PROGRAM was issued 0.1 µs before the die's FLUSH flag for the window rose. The window was lost, and the next came at 11.711 ms, two rounds later. It gave 33 codewords before the deadline preempted the read.

With sixteen slots (the first 16-slot RTL, before its timing changes):

```
read_limit             40969   16.3%        31742   16.0%  queued, READ_LIMIT dies already reading
window                107438   42.6%        89641   45.1%  queued, window closed (READS_DEFERRED hold)
program                66138   26.2%        60544   30.4%  program on the die (transfer, tDBSY, RDY wait)
  dies reading: 0 20.8%, 1 53.7%, 2 25.5%
  late budget full 31.9%
Frames sent per 3.44 ms from the recording start:
  35 38 49 55 8 54 66 15
```

## The loss under a PAUSE

With 2,048 frames, the PAUSE starts at 16.0 ms and lasts 33.5 ms. In it the engine still issued a FLUSH and a READ on a die at each unit's due time, and the READ stalled at once for read buffer space, because no frame could leave. The unit was late for 0.7 ms for no data, as DR-45 says, and the late budget did bound that: the pool kept at least 210 free buffers in rounds 1 to 4. The loss has a different cause. On die 7 at 22.995 ms a READ resumed from codeword 38 stalled before it captured a codeword, and its preemption at the deadline returned:

```
23597461.2 evt die=7 kind=preempted tag=15 status=e0 next=0
```

The channel clears its next-codeword register when it takes a descriptor and sets it only when a codeword is captured, so the event names codeword 0. The engine accepts READ_PREEMPTED only for a codeword within the READ's range, so it counted the event as stale, and the die's descriptor stayed outstanding for ever. Die 1 stopped the same way at 25.750 ms. Neither die was given another descriptor, their units stayed in the pool, and both still counted as reading:

```
(j) at 32.2210 ms, 0 free:
  slot  0 holds 64 buffers: unit 103 die 7 rec 2 round 4, due 9323.5 us before, transfer not started, die idle
  slot  2 holds 64 buffers: unit 113 die 1 rec 2 round 4, due 7171.2 us before, transfer not started, die idle
  slot  3 holds 64 buffers: unit 119 die 7 rec 2 round 5, due 5879.8 us before, transfer not started, die idle
  ...
tb_top: round 7: free slots 7, lowest 6, slot waits 0, frames dropped 0, framer gaps 41, frames played 50 at 33206.4 us
tb_top: round 8: free slots 8, lowest 6, slot waits 0, frames dropped 0, framer gaps 81, frames played 50 at 36646.4 us
```

The striper waited for codeword buffers (232 waits, 1,542.7 µs in all, the first at 32.2 ms), not for a unit slot (6 free at the lowest) or a lend, and the framer's buffer and the ingest FIFO filled behind it. This is the same count of 81 framer gaps as the record of the buffer-pool runs. The two stuck dies filled READ_LIMIT, so no other die read again either, and playback sent no frame after 49.85 ms. The run was stopped at 82.5 ms simulated, because it could end only at its time-out. Design review, DR-48, keeps the fault.

## Engine-side trial, not committed

A copy of the tree had three changes outside the playback side: the channel loads its next-codeword register from the READ's first codeword when it takes the descriptor, the engine holds a READ of owner 1 (and the FLUSH for it) while the die's `read_room` bit is low, and the testbench writes READ_LIMIT from a plusarg. The playback was the 16-slot RTL before its timing changes.

| Run | Change | Result |
|---|---|---|
| `rate_pause`, 2,048 frames | channel and `read_room` | no stream word lost: all 2,064 frames of the second recording on flash and equal to the model, no framer gap, lowest free slots 8, lowest free buffers 180. No playback READ, and no FLUSH for one, was issued during the PAUSE, and no unit became late in it. Reads resumed at 49.56 ms and all 624 frames of the request were played, largest lead 255. The checker's rate (3.48 MB/s) fails, because the PAUSE covers most of the window |
| `rate_maximum`, 1,024 frames, READ_LIMIT 2 | channel and `read_room` | 29.76 MB/s, the same rate and frames per round as without the changes |
| `rate_maximum`, 1,024 frames, READ_LIMIT 4 | the same | 30.16 MB/s, READ_LIMIT 0 % of the read time, window 60.4 %, late budget full 41.3 % |

## The playback change

`playback` keeps sixteen slots, each with its 2 KiB assembly buffer. Slots `s` and `s + 8` share tag `8 + s mod 8` on different dies, so a codeword or completion is matched by die and tag. The new output `read_room` gives, per die, whether the read of that die would hold the owner port at its next codeword (Ethernet playback, sections Playback and Ports). The unit takes 17 EBR instead of 9, which brings the design from 154 to 162 of the 208 DP16KD.

The first 16-slot netlist reached 88.5 MHz out of context against the 120 MHz that `tests/unit/eth/ooc.sh` asks. The slot mux after the completion's die compare (into the lost-frame count), the die-busy compare over sixteen slots, the header match into the uncorrectable count, the completion match into the slot registers, and the header match into `rd_ready` were the worst paths in turn. The lost-frame count now takes an AND-OR of per-slot counts, the dies in use are registered before the die-busy check, the uncorrectable count and the header decision are registered (a header now waits one cycle, 1 in 130 cycles of a codeword), and a completion is taken only while no read data is offered.

| `playback` | LUT4 | FF | EBR | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| before, as the out-of-context record of the Ethernet units gives it | 2,847 | 1,623 | 7 | 131.6 | 123.5 | 133.1 |
| sixteen slots, final | 3,350 | 1,946 | 17 | 122.5 | 123.6 | 125.2 |

```
seed 1: Info: Max frequency for clock 'clk_core': 122.50 MHz (PASS at 120.00 MHz)
seed 3: Info: Max frequency for clock 'clk_core': 123.59 MHz (PASS at 120.00 MHz)
seed 4: Info: Max frequency for clock 'clk_core': 125.22 MHz (PASS at 120.00 MHz)
```

`tests/unit/eth` passes 78 of 78. Run against the RTL of e9ab818 with the `read_room` checks taken out, its cases "more than eight reads in flight at the peak, never more than sixteen (8)" and "sixteen reads in flight beside the monitor (8)" fail. The suite does not build against that RTL as it is, because the port is missing. A `read_room` without its full-frame term fails "read_room low for the die of every header held three cycles", and one without its PAUSE term fails "read_room low for every die with a read in flight while paused". The monitor case found a testbench fault on the way: `framer_run` could start just before a clock edge and hand the framer's first word over twice, which moved the monitor's phase. It now starts after an edge.

## Before and after

| Run | Playback, MB/s of frames | Largest lead | Lowest free buffers | Lost |
|---|---|---|---|---|
| `rate_maximum`, 1,024 frames, e9ab818 | 13.69 | 119 | 177 | none |
| `rate_maximum`, 1,024 frames, sixteen slots | 29.76 | 255 | 177 | none |
| `rate_maximum`, 2,048 frames, 7615a39 (record of the buffer-pool runs) | 14.28 | 127 | 182 | none |
| `rate_maximum`, 2,048 frames, final RTL | 22.69 | 255 | 180 | none |
| `rate_typical`, 2,048 frames, 7615a39 (record of the buffer-pool runs) | 22.1 | 127 | 182 | none |
| `rate_typical`, 2,048 frames, final RTL | 30.34 | 250 | 145 | none |
| `rate_pause`, 2,048 frames, e9ab818 | stopped | | 0 | 81 framer gaps by round 8, two dies hung |

The bar at maximum tPROG is the 33 MB/s that the throughput chapter derived before the read windows. It is not met. In the 2,048-frame run the first sixteen reads were submitted at 9.10 ms. The read of die 0, the first unit of the request, waited 15.8 ms for its first window (the journal page of the first recording's close had put die 0 behind again) and took 23.3 ms, and the read of die 13 took 25.7 ms. Because the slots are taken in turn, the seventeenth read was submitted only at 32.39 ms, and in rounds 5 to 7 only the last reads ran:

```
  dies reading: 0 33.2%, 1 46.7%, 2 20.2%
  late budget full 21.5%
  frames sent 288, 21.40 MB/s of frames
Frames sent per 3.44 ms from the recording start:
  40 40 48 56 31 16 16 41 16 61 67 55 67 38
```

Rounds 3 and 4, with every die holding a read, reached 48 and 56 frames (28.6 and 33.3 MB/s). The shorter run ends before the first straggler matters, which is why it gives 29.76 MB/s. Taking any free slot, with the lead bounded by the distance in units from the oldest read in flight, would remove the wait on the slowest read, but it needs a larger reorder window at the ground station (32 units of distance give 511 frames, 1 MiB). It was not tried.

## Not run or not checked

- The 1,024-frame `rate_pause` run lost its log and facts when a second run was started into the same folder, so only its traces were used. It was stopped at its hang, as the 2,048-frame run was.
- Each run was made once, with one seed. The 1,024-frame runs have a recording window of four rounds, of which the first is start-up.
- `rate_random` and `rate_journal` were not run with sixteen slots, nor `rate_pause` on the committed RTL, which keeps the engine and channel of DR-48. `rate_typical` falls short of its 40 MB/s too. Its lowest free buffer count fell from 182 to 145, still above the margin of 78. Of the CI set, `record_playback`, `pause`, `record_while_playing`, `second_recording`, `bit_errors`, `program_fail` and `reset_core` were run on the final RTL and pass (7 of 7). The rest of the set was not run.
- The engine-side trial ran on the 16-slot RTL before its timing changes, and its `read_room` gating holds every READ of owner 1, not only those of the die's slot.
- The trace monitor's classes are sampled at the clock edge, as the record of the traced runs says. `trace_playback.py` gives a die's state priority over the READ's hold flags, so a READ queued behind a program is charged to the program even when its window is also closed.
