# Tag engine Murphi models: read windows, late units, resumed reads and aborts

The two models were extended for the read window rules before the engine's RTL takes them: rules 1 to 5 of Read admission and the whole of Read preemption in the Recorder specification (section Scheduling and recovery rules), `pf_quiesce` raising `preempt` for reading and erasing dies, ERASE answered ABORTED, and the release of every PROGRAM's unit slot exactly once. `make model` in `model/murphi` was run with rumur 2025.02.02, the C compiled with `cc -std=c11 -O2 -mcx16` and four checker threads. Every model finishes without an error.

| Model | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| messages_one_die | one die, every op, both resets, LATE_LIMIT 2 | 1,503,945 | 5,969,834 | 26 s | no error found |
| messages_power_fail | one die, every op, `pf_quiesce`, no reset | 692,229 | 2,251,012 | 11 s | no error found |
| messages_windows | two dies, no erase or reset, LATE_LIMIT 1, one lent slot | 4,902,246 | 25,079,988 | 175 s | no error found |
| messages_core_reset | two dies, one read, core reset | 628,841 | 2,568,888 | 16 s | no error found |
| messages_flash_reset | two dies, one read, flash reset | 5,761,049 | 22,733,949 | 206 s | no error found |
| tag_cycles | job pipeline, one die, three programs, one read | 222,247 | 1,048,308 | 87 s | no error found |

The five message sizes took 9 min 11 s of wall time together, and the cycle model 1 min 32 s. No model is near the 300 s limit except messages_flash_reset.

```
checking messages_windows
	4902246 states, 25079988 rules fired in 175s.
messages_windows: no error found
checking messages_flash_reset
	5761049 states, 22733949 rules fired in 206s.
messages_flash_reset: no error found
checking tag_cycles
	222247 states, 1048308 rules fired in 87s.
tag_cycles: no error found
```

## What the models check

The message model keeps its owners, channel and flash from the earlier runs and adds the late flag of each die with its deadline, the late count, the lent slots (an input that rises and falls at any time), `pf_quiesce`, ABORTED events, and a channel that stops a read at any codeword boundary once it sees `preempt`, including before its first codeword. Time is not modelled. A read window is a free choice of the checker, so a deferred READ is a rule that has not fired yet, and "the deadline of a late die passes" is an event that can come at any point after the die became late. It checks:

- ownership: each queued tag sits in exactly one queue, and the chained program is a PROGRAM,
- data: a READ delivers each codeword once, completes OK only with every codeword delivered, returns its program's data or a gap that was reported, and a READ_PREEMPTED never moves the first codeword back,
- slots: every PROGRAM releases its slot exactly once, at DATA_DONE, at ABORTED or at the flash-reset abort, and never again after DATA_DONE,
- late units: the late count equals the number of late dies, never exceeds LATE_LIMIT, a die is made late only while late units plus lent slots are below LATE_LIMIT and only when it is not late already, a late die always has its PROGRAM queued, and `preempt` of a late die rises only after its deadline or under `pf_quiesce`,
- order: the flash rejects a program of a page that is not erased, a READ or ERASE while the array is busy and a first descriptor after a reset that is not RESET, and a READ that returns another generation's data,
- deadlock: from every reachable state the engine can reach idle, or under `pf_quiesce` a state where every PROGRAM has ended and only READs and ERASEs wait.

The deadlock property is rumur's liveness property, so it holds when the checker makes the free choices fairly: read windows keep opening, every deadline passes, the array finishes and the idle flush comes. No stronger fairness is needed, because a late die's PROGRAM is never held by anything but the array.

The cycle model adds, to the job pipeline of the earlier run, the late flag and count written in the commit edge, the read-first choice at the lookup of an issue job, the late decision of a PROGRAM submission in the decide stage, the deadline and the scan of the window unit (both inputs of the clock rule), lent slots, `preempt` gated by the late flag and the scan's expired flag, and the channel's stop before the first codeword. It checks the earlier properties plus the late count, the deadline rule for `preempt` and the first codeword of a READ_PREEMPTED.

## Cut down

The message model at one die with every feature (both resets, power fail, a lent slot) explored 10.4 million states in 209 s and was then cut by the limit while proving liveness. It is therefore run in five sizes, and none has both resets and `pf_quiesce`. A lent slot appears only in messages_windows, where no die erases or resets. LATE_LIMIT is 2 only at one die, so two late dies at once with the budget spent by one of them is checked only with LATE_LIMIT 1 and a lent slot.

The message model leaves out everything listed in the earlier run except ERASE aborts, ABORTED events and `pf_quiesce`, which are now in. It also leaves out index and host PROGRAMs (every PROGRAM is the striper's, so "preempt at once" is reached only through a spent budget), READ_LIMIT, TRAIN, the READ's own ABORTED, rule 1 as a separate condition (the FLUSH is a free choice because the idle flush can always come), and any order of the due times between dies. A `pf_quiesce` that falls again is not modelled.

The cycle model leaves out the same as before, and also ERASE, `pf_quiesce`, the budget of a second die and the scan period. The scan is an input that can come in any cycle or not for any number of cycles, which is stricter than the 16-cycle scan of the window unit.

## Counterexamples and decisions

Each case below was found by the model as written from the contract, and the model was changed as decided. The test descriptions are for the engine's testbench (`tests/unit/tag`). None of these tests has been written or run yet.

M1. ERASE aborted under power fail, then the PROGRAM behind it (message model, one die). Trace: PROGRAM p0 and p1, both resolved, ERASE of the pair issued, PROGRAM p0 of the next generation accepted (it waits for the ERASE), `pf_quiesce` rises, `preempt` aborts the ERASE, the channel answers ABORTED, and the PROGRAM is issued on a pair of unknown state. Decided: when an ERASE ends ABORTED, every PROGRAM of the die accepted after it ends ABORTED at once and releases its slot.
Test `pf_erase_abort_program`: submit ERASE on die 3, then a striper PROGRAM on die 3. Let the ERASE reach the channel, raise `pf_quiesce`, check `preempt` bit 6 (die 3) within a few cycles, answer ABORTED. Expect the ERASE and then the PROGRAM completed ABORTED, one `slot_free_valid` with the PROGRAM's slot, and no PROGRAM descriptor.

M2. Lent slot after a die became late (message model, two dies). Trace: die 0 issues a READ ahead of a queued PROGRAM with LATE_LIMIT 1 and nothing lent, and the striper then lends a slot, so late units plus lent slots come to 2. The engine cannot refuse a lend. Decided: the engine keeps the budget at every decision that makes a die late, and that is what the model now asserts. The sum can still exceed LATE_LIMIT by the slots lent later (at most two). This is open: either the pool margin of Throughput and buffering, section Buffer pool, counts LATE_LIMIT late units plus two lent slots (366 buffers instead of 238), or the striper holds a lend while late units plus lent slots reach LATE_LIMIT.
Test `late_then_lend`: LATE_LIMIT 1, lent_units 0. Make die 2 late through a READ ahead of its PROGRAM, then raise lent_units to 1. Expect LATE_UNITS to read late 1 and lent 1, the late die keeps its deadline, and a striper PROGRAM for another reading die raises `preempt` at once.

M3. Late die without a PROGRAM (message model, one die). Trace: a READ is outstanding, the ERASE of the pair waits behind it, and a striper PROGRAM of the next generation is accepted. Rule 4 made the die late although the PROGRAM waits for the ERASE. Under power fail the ERASE was then aborted, the PROGRAM with it (M1), and the die stayed late with no PROGRAM, holding the budget for ever. Decided: a PROGRAM makes a reading die late only if every ERASE accepted before it has ended.
Test `late_behind_erase`: READ on die 5 issued, ERASE on die 5 queued, striper PROGRAM on die 5 accepted. Expect DIE_STATE bit 29 low, LATE_UNITS 0, no `preempt` until the READ ends, then the ERASE, then the PROGRAM.

M4. Chained program kept across a flash reset loses its FAILC (message model, one die). This is the flash-reset rule that the earlier run did not cover. Trace: PROGRAM p0 is in the chain, PROGRAM p1 transfers, p0 fails in the array, p1 starts in the array, and its OP_DONE with FAILC set is still in the event FIFO when `rst_flash` rises. The FIFO is cleared, the engine keeps p0 in the chain, and the FLUSH after the RESET reads p1's status, so p0 completes OK with a garbled page. Decided: if the die had a PROGRAM descriptor outstanding at the flash reset, the chained program ends ABORTED as well. The chain is kept only when no later PROGRAM was on the bus.
Test `flash_reset_chain_busy`: PROGRAM A on die 1 to OP_DONE (chained), PROGRAM B issued and DATA_DONE returned, OP_DONE with FAILC held back, pulse `rst_flash`. Expect A and B both ABORTED, B's slot freed once (at its DATA_DONE only), RESET, TRAIN and no FLUSH for A.

M5. PROGRAM behind a queued ERASE waits for ever under power fail (message model, liveness). Trace: ERASE and then PROGRAM accepted on die 0, `pf_quiesce` rises before the ERASE is issued. No ERASE is issued while `pf_quiesce` is high, so the PROGRAM never runs, and an index PROGRAM behind it in the program queue would never run either. Decided: while `pf_quiesce` is high, a queued ERASE ends ABORTED without being issued, and the PROGRAMs accepted after it end as in M1.
Test `pf_queued_erase`: ERASE then striper PROGRAM then index PROGRAM on die 0 while die 0 is busy, raise `pf_quiesce`. Expect the ERASE and the striper PROGRAM ABORTED with one slot release, and the index PROGRAM issued and completed.

M6. Late die made late again (message model, one die, LATE_LIMIT 2). Trace: a READ goes ahead of the queued PROGRAM (die late), the deadline passes, the channel stops the READ before its first codeword (READ_PREEMPTED with next equal to first), and the READ goes ahead of the same PROGRAM a second time, counting the die twice. Decided: rules 3 and 4 apply only to a die that is not late. A late die issues its PROGRAM next, and a second striper PROGRAM for a late reading die leaves its deadline and the count unchanged. The second half was decided by symmetry; the model cannot reach it at this size.
Test `late_no_second_read`: LATE_LIMIT 2, READ ahead of PROGRAM on die 4, deadline passes, READ_PREEMPTED with next = first. Expect the PROGRAM as the next descriptor of die 4, LATE_UNITS 1 until it is issued, then 0. Test `late_keeps_deadline`: die 4 late through rule 4, a second striper PROGRAM for die 4 before the deadline. Expect `preempt` at the first deadline (READ_SLACK after the first PROGRAM), not READ_SLACK after the second.

M7. Preempt level from before a reset aborts a later ERASE (message model, one die). Trace: `preempt` for a late die's READ is high, `rst_flash` and then a core reset come, the channel still sees the old level when it takes the ERASE issued after the resets, and aborts it. Decided: a timing assumption. The level crosses in two flash cycles, and the die's next descriptor comes after a RESET, so the model lets the channel take a descriptor only once the crossing has settled. No test: the assumption is on the crossing.

C1. `preempt` pulse at a READ issued ahead of a PROGRAM (cycle model). Trace: PROGRAM resolved, READ and a second PROGRAM queued, the read-first window open at lookup, and in the commit cycle the die is busy with the READ and has a PROGRAM ready while the late flag, written by the window unit a cycle later, is still low, so `preempt` is high for one cycle. The channel can take it and stop the READ at once. Decided: the late flag and count are written in the commit edge, together with the die's busy and reading flags.
Test `read_first_no_pulse`: READ ahead of a PROGRAM on die 7 with the window open. Expect `preempt` bit 14 (die 7) low in every cycle until the deadline.

C2. Lend between the decide and commit stages (cycle model). Trace: a striper PROGRAM for a reading die is decided late with lent 0, and lent rises to 1 in the next cycle before the commit. This is M2 one cycle later. Decided as M2: the budget holds at the decide stage, and the commit does not check it again.

C3. Expired flag from an earlier late period (cycle model, three programs). Trace: the die is late, its deadline passes, the scan sets the expired flag, the READ stops before its first codeword, the PROGRAM is issued (late cleared), and a later striper PROGRAM makes the reading die late again before the scan reaches the die, so `preempt` rises at once. With the 16-cycle scan of the window unit and seven-cycle jobs the path is at least six jobs long, so it cannot happen there, but the model does not bound the scan. Decided: the expired flag of a die is cleared whenever its late flag is set or cleared, so the result does not depend on the scan period.
Test `late_again`: on one die, late through rule 4, deadline, READ_PREEMPTED, PROGRAM issued, FLUSH, READ reissued and a new striper PROGRAM accepted within 16 cycles of the earlier PROGRAM's issue (drive the events back to back). Expect `preempt` low until READ_SLACK after the new PROGRAM.

The resumed read itself (rule 6) produced no counterexample once the model took READ_PREEMPTED with next equal to first. The engine as it stands drops that event as stale, and the die then stays busy for ever (planted fault `resume_dropped` below). Test `resume_nothing_captured`: READ of codewords 0 to 1 on die 0, `preempt` before any codeword, READ_PREEMPTED with next 0, then the PROGRAM, then the READ reissued from 0, stopped again after codeword 0 (next 1), reissued from 1, and stopped again at once (next 1). Expect each codeword delivered once, one OK completion after both, no STALE_EVENTS.

## Planted faults

`make faults` plants nine faults in copies of the models and fails unless each is caught. All nine were caught.

| Fault | Model size | Caught by |
|---|---|---|
| slot released at every flash-reset abort | messages_one_die | slot released twice |
| slot of a queued PROGRAM not released at the abort | messages_one_die | PROGRAM ended without releasing its slot |
| READ_PREEMPTED with next equal to first rejected | messages_power_fail | preempted read went back |
| first codeword not moved at READ_PREEMPTED | messages_power_fail | codeword delivered twice |
| late flag not cleared at PROGRAM issue | messages_one_die | late die has its PROGRAM queued |
| budget left out of the read-first rule | messages_windows | late unit beyond the budget |
| late flag left out of `preempt` | messages_one_die | late die keeps its read until the deadline |
| expired flag not cleared with the late flag | tag_cycles | late die keeps its read until the deadline |
| READ_PREEMPTED with next equal to first rejected | tag_cycles | preempted read went back |

## Open points

- M2 stays open until the pool margin or the striper's lend is changed.
- The ONFI channel guide, section on reads, says that at least one codeword is captured for each READ descriptor before `preempt` can end it. The Recorder specification and the models let a read stop before its first codeword. The models accept both, but a channel that never stops before a codeword makes the second half of rule 6 unreachable.
- Decisions M1, M3, M4, M5, M6 and C1, C3 change the engine contract and need to go into the Recorder specification and the tag engine guide. They are in the models only.
- The liveness check is rumur's: from every state a good state can be reached. It does not show that the engine takes that path under a fair scheduler.
