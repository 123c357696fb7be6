# Tag engine Murphi models: the FLUSH that preempt ends

Both models were extended before the engine took the rule: a FLUSH issued for a waiting READ can be ended by `preempt`, the channel then answers ABORTED without a result, the engine keeps the die's cache chain with its program result pending, and the due PROGRAM runs next as the following cache program. `make model` in `model/murphi` was run with rumur 2025.02.02, the C compiled with `cc -std=c11 -O2 -mcx16`. Every model finishes without an error.

| Model | Size | States | Rules fired | Time | Threads | Result |
|---|---|---|---|---|---|---|
| messages_one_die | one die, every op, both resets, LATE_LIMIT 2 | 1,531,673 | 6,064,681 | 39 s | 2 | no error found |
| messages_power_fail | one die, every op, `pf_quiesce`, no reset | 719,953 | 2,321,158 | 19 s | 2 | no error found |
| messages_windows | two dies, no erase or reset, LATE_LIMIT 1, one lent slot | 5,726,590 | 28,888,086 | 242 s | 4 | no error found |
| messages_core_reset | two dies, one read, core reset | 665,918 | 2,717,465 | 25 s | 4 | no error found |
| messages_flash_reset | two dies, one read, flash reset | 6,020,085 | 23,679,229 | 242 s | 4 | no error found |
| tag_cycles | job pipeline, one die, one program tag, three programs, two reads | 223,147 | 1,050,898 | 85 s | 4 | no error found |
| tag_cycles_flush (new) | job pipeline, one die, two program tags, two programs, one read, no lent slot | 91,015 | 248,649 | 120 s | 2 | no error found |

The tag_cycles row is its run with the final model, after the second program tag was added to the code. The first run used two threads, and messages_windows then stopped at the 300 s limit while it proved liveness. With four threads it took 242 s against 175 s before this change, so messages_windows and messages_flash_reset are now the two models nearest the limit.

```
checking messages_windows
	5726590 states, 28888086 rules fired in 242s.
messages_windows: no error found
checking messages_flash_reset
	6020085 states, 23679229 rules fired in 242s.
messages_flash_reset: no error found
checking tag_cycles_flush
	91015 states, 248649 rules fired in 120s.
tag_cycles_flush: no error found
```

## What was added

In the message model a FLUSH issued while a READ heads the other queue, and not under `pf_quiesce`, is marked as a FLUSH for a read. `preempt` rises for it under the same rule as for a read (a PROGRAM ready and the die not late, or its deadline passed), and never under `pf_quiesce`. A striper PROGRAM that arrives while such a FLUSH runs makes the die late within the budget, and the READ may then go ahead of it if the FLUSH ends with OP_DONE before the deadline. The FLUSH at the due time of rule 1 is now a rule of its own, so the late unit of that FLUSH is modelled too. The channel may end a FLUSH it sees `preempt` for at any point before ARDY, with ABORTED, and leaves the array as it is. Flash reset and `pf_quiesce` can come at any point of such a FLUSH in the sizes that have them. A new invariant says that a FLUSH for a read is always the busy op of a die that has a chained program.

In the cycle model the FLUSH for a read is chosen at the lookup of an issue job, its flag is written with the die's busy flags at commit, `preempt` covers it, a striper PROGRAM decided late in the decide stage sets the read-next flag, and the channel may end it with ABORTED. At its old size the cycle model has a single program tag, which the chained program holds until its FLUSH ends, so no PROGRAM can arrive during a FLUSH. A planted fault that raises `preempt` for every FLUSH went uncaught at that size (223,147 states, the same as the correct model). The model therefore gained a second size, `tag_cycles_flush`, with two program tags, which reaches the stop.

## What the writer decided

- A FLUSH is ended only by `preempt`, never by the channel on its own, and its ABORTED carries no result. The engine checks nothing in its status byte.
- FLUSHes for an index program's chain, the idle flush and FLUSHes under `pf_quiesce` are never preempted. The journal's result would otherwise wait for the next PROGRAM, and under `pf_quiesce` the FLUSH is wanted.
- A die that is late already is not made late again by the FLUSH, and the read-next flag is cleared by every descriptor issued on the die.
- The engine's RTL computes the flag from the head of the other queue at the issue job's start stage, one job out of date at most, which the message model covers because its FLUSH rule is a free choice.
- After the full-rate run at maximum tPROG, the RTL makes a unit late for a running FLUSH only if the array program's predicted end and the read's start fit within READ_SLACK. The models have no time, so this is not a condition in them. Both outcomes of the submission, late or `preempt` at once, are reached in them already through the late budget, so the models were not run again for it.

## Counterexamples

None. The models were written from the rule above and passed on their first run with it, so no new directed test comes from them. The directed cases that cover the same ground were written from the rule directly: `early_flush_preempt`, `early_flush_quiesce` and `early_flush_reset` in `tests/unit/tag_windows`, and "flush preempt" in `tests/unit/onfi`.

## Planted faults

`make faults` now plants twelve faults, and all twelve were run again with the final models and caught. The three new ones:

| Fault | Model size | Caught by |
|---|---|---|
| a FLUSH ended by `preempt` resolves the chained program | messages_one_die | read returned a gap that was never reported |
| `preempt` for every FLUSH, not only those for a read | messages_one_die | FLUSH stopped that was not for a read |
| `preempt` for every FLUSH, in the job pipeline | tag_cycles_flush | FLUSH stopped that was not for a read |

The nine faults of the earlier record were caught by the same checks as there.

## Cut down and not covered

The cycle model's new size has no lent slot and only one read, and the old size cannot reach a FLUSH stop. The message model still leaves out index and host PROGRAMs, so the rule that a journal chain's FLUSH is never preempted is covered only by the RTL's own condition and not by a model. The FLUSH at the typical program time is a free choice in the message model, like every other FLUSH, so the model checks what happens once it is issued, not when it is issued. The models have no time, so the claim that a FLUSH never holds a unit beyond READ_SLACK rests on the late rule and the directed cases, not on the models.
