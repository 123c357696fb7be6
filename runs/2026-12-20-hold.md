# Hold timing after place and route

The release asks that every clock meets hold as well as setup after routing. Until this run the flow judged only the setup figures of nextpnr's `--report` JSON, so hold was never reported.

## What nextpnr checks

The installed nextpnr-ecp5 (nextpnr-0.11.1) runs a min-delay analysis in its final timing pass. It times every register input whose launch is on the same clock, or on a clock it finds related through a common driver, with the minimum clock-to-output and cell delays of the Trellis database and the hold figure of the capturing register, and it adds the clock skew between the two clock pins. It prints only violations, as `N Hold/min time violations (showing 10 worst paths)` followed by one `ERROR: Hold/min time violation for clock ...` report per path, and reports no hold slack when hold is met. The `--report` JSON has no hold figures. With `--detailed-timing-report` it gives each register input its earliest arrival, but not the requirement it is judged against. `--help` has no hold option.

Three limits of that check matter here:

- It takes every routing delay at its maximum, so the data side of a hold path is not at its fastest.
- It takes the delay of a global clock net as zero, so no skew is ever found on the primary clock network.
- Out of context the clock port has no driver, so every clock pin is at zero there too.

## Method

`flow/post_route.py` now times hold itself, after routing, through nextpnr's Python API, and writes `hold.tsv`. Every flip-flop output, block RAM output, LUT RAM read after a write and I/O register output launches. Every flip-flop, block RAM, LUT RAM write and I/O register input captures. The earliest arrival at every capture is propagated from all launches of one clock and edge (Dijkstra over the routed nets), and slack is that arrival less the capturing clock pin's insertion delay and hold figure. Each arc is timed twice. The fast corner takes every minimum and the slow corner every maximum, clock and data alike, so the common part of the clock tree cancels. The hold figure is the largest in the database at both corners.

| Figure | Source |
|---|---|
| Clock-to-output, LUT, mux, carry and LUT RAM delays | Trellis speed-grade 8 database, first (minimum) and last (maximum) value of each triple, read where it is installed |
| Hold figure of flip-flop, LUT RAM and block RAM inputs | the same database, largest value |
| I/O register clock-to-output and hold | nextpnr's fixed figures (0.5 ns and 0 ns), since it reads none from the database |
| Net delays, including clock nets | sum of nextpnr's `getPipDelay` over the routed pips, minimum or maximum |
| Wire delays | zero, as nextpnr takes them on the ECP5 |
| Undriven clock net (out of context) | ideal, zero at every pin |

Unlike nextpnr, the pips of global clock nets are summed, so skew on the primary network is counted from nextpnr's pip figures. Arcs between opposite edges of one clock are counted but not timed, since they have half a period of margin. Crossings between clocks are not timed for hold here; the crossing check judges them.

`flow/report.py` prints one `hold` line per clock with the worst slack, its corner and its path. It fails when a slack is negative, when `hold.tsv` or `nextpnr.log` is missing, on an unparsed line, when a clock has no register arcs, and when nextpnr's log reports any hold violation. As a check of its own, the slow-corner net sum is compared with `getNetinfoRouteDelay` on every non-global net, and the script stops on any difference over 1 ps.

## Out of context (one ONFI channel)

The channel harness was synthesized and placed and routed as in the ONFI timing record, into `build/hold/ooc` (seed 1, `--freq 107`, with `--detailed-timing-report`):

```
clock clk_flash: 122.8 MHz against 80 MHz, met
hold: 1893 skipped, clock pin on an undriven net, taken as ideal (such as captured_TRELLIS_FF_Q)
hold clk_flash: worst slack 0.352 ns at the fast corner, chain_TRELLIS_FF_Q_130 -> channel.prefetch.0.3$DPRAM_COMB0.WAD0 (depth 1), 3924 endpoints, met
hold: nextpnr reports 0 hold violations
```

The worst flip-flop to flip-flop arcs are the scan chain's direct hops, at 0.357 ns (0.328 ns clock-to-output, 0.261 ns of routing, against 0.232 ns of hold). The fast corner is the worse one at every endpoint, as expected with an ideal clock.

nextpnr's detailed report lists 3,802 register inputs on `clk_flash`, and every one of them is in `hold.tsv`. The 122 more in `hold.tsv` are LUT RAM write address and data inputs that nextpnr does not time. At every shared endpoint the computed fast arrival is at or below nextpnr's own minimum arrival (by 0 to 1.46 ns), because nextpnr takes maximum routing delays. A small design with one block RAM (104 endpoints) also matched nextpnr's endpoint list exactly, and its block RAM address inputs (hold 5 ps) had about 1 ns of slack.

## Whole design

The only whole-design outputs (`build/pnr-seed1`) predate this change, so they have no `hold.tsv`. On a copy of them `flow/report.py` prints `hold: hold.tsv missing, FAIL`. Their nextpnr log reports no hold violation, which, with the global clocks taken as zero, only shows that no path in any domain is shorter than its hold figure. The whole design must be placed and routed again with this flow before hold can be judged.

| Run | Worst hold slack | nextpnr hold violations | Verdict |
|---|---|---|---|
| ONFI channel out of context, seed 1 | 0.352 ns (`clk_flash`, fast corner) | 0 | met |
| Whole design, seed 1 (old outputs) | not computed | 0 | FAIL (no `hold.tsv`) |

## Checks of the check

On copies in `build/hold`, each bad input failed:

| Input | Result |
|---|---|
| one endpoint's slack set to -40 ps | `hold clk_flash: worst slack -0.040 ns ... FAIL`, one failure more than the good copy |
| `3 Hold/min time violations` added to the log | `hold: nextpnr reports 3 hold violations`, one failure |
| `hold.tsv` removed | `hold: hold.tsv missing, FAIL` |
| a Python error in the script | nextpnr exits with 125 and no `hold.tsv` is left |

## Not checked

- No whole-design run with this flow, so neither the figures nor the run time of the analysis on the whole design are known, and block RAM launches were not seen to reach a capture.
- The skew of the primary clock network rests on nextpnr's flat global pip figures, not on measured silicon figures, and no on-chip variation or derate is applied.
- The I/O register figures are nextpnr's fixed ones, not the database's.
- Out of context the clock is ideal, so the channel's figures carry no skew.
- Only seed 1 was run, and `flow/seeds.sh` does not yet show the `hold` lines of each seed.
