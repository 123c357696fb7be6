# Netlist smoke test and protocol models of the release candidate

Both were run in a clean `git clone` of 15ccc90, whose RTL is that of the earlier candidate 8d1dcea, and the netlist smoke test again on the release candidate cf2785a (section On cf2785a).

## Netlist smoke test

`make synth BUILD=b` (938 s, source 15ccc90) and then `make netlist BUILD=b`, which found the synthesis inputs unchanged by their content stamp and kept its netlist. `tests/netlist/run.sh` wrote the flattened netlist as Verilog, took the project's own DP16KD model from `sim/prims` in place of the yosys one, which has no behaviour, checked that model at every width, and built the top-level testbench on the netlist with `NETLIST` defined (560 s). Both scenarios passed, `2 passed, 0 failed` in 2,995 s in all.

```
    tb_dp16kd: 0 failures in 4000 cycles at each of widths 1, 2, 4, 9, 18 and 36
netlist: configure ended with exit 0 after 251 s
netlist: configure passed on the netlist
netlist: record_playback ended with exit 0 after 2144 s
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3973.2 us
netlist: record_playback passed on the netlist
netlist: 2995 s in all, 0 expected misses
2 passed, 0 failed
```

The netlist has no timing, so the test shows the synthesized logic and the RAM inference, not timing. `record_playback` runs with 8 frames on the netlist instead of the 260 of the CI set.

## On cf2785a

`make synth BUILD=b` (723 s) and `make netlist BUILD=b` in a clean `git clone` of cf2785a, whose netlist has 47,387 LUT4, 4,502 CCU2C, 34,577 TRELLIS_FF and 164 DP16KD. The DP16KD model check passed at every width, the testbench built on the netlist in 501 s, and both scenarios passed, `2 passed, 0 failed` in 3,108 s.

```
netlist: configure ended with exit 0 after 249 s
netlist: configure passed on the netlist
netlist: record_playback ended with exit 0 after 2327 s
    tb_top: request 1 sent 16 frames, 0 uncorrectable, 0 lost, 0 skipped at 3973.2 us
netlist: record_playback passed on the netlist
2 passed, 0 failed
```

## Protocol models

`make model` ran the seven Murphi models with rumur 2025.02.02 on four threads, in 12 min 41 s. Every model finished without an error.

| Model | States | Time |
|---|---:|---:|
| messages_one_die | 1,531,673 | 27 s |
| messages_power_fail | 719,953 | 11 s |
| messages_windows | 5,726,590 | 230 s |
| messages_core_reset | 665,918 | 25 s |
| messages_flash_reset | 6,020,085 | 220 s |
| tag_cycles | 223,147 | 68 s |
| tag_cycles_flush | 91,015 | 73 s |

The models were not changed since the run record Tag engine Murphi models: the FLUSH that preempt ends; the planted faults of that record were not run again. `messages_windows` and `messages_flash_reset` took 230 s and 220 s of the 300 s limit.
