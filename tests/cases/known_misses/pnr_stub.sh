#!/usr/bin/env bash
# Stand-in for flow/pnr.sh that prints the lines of a planted case
seed=$3
committed=$(cat flow/committed_seed)
mkdir -p "$2"
echo "pnr: seed $seed into $2, planted case $SEEDS_CASE"

# Print a seed that meets every check
pass() {
  echo "clock clk_core: 94.0 MHz against 90 MHz, met"
  echo "clock clk_flash: 86.2 MHz against 80 MHz, met"
  echo "crossings: 8904 arcs, 0 failures"
  echo "hold: nextpnr reports 0 hold violations"
  echo "pins: 163 ports, 0 without pin or standard"
  echo "report: PASS (0 failures)"
  exit 0
}

# Print a seed that misses the core clock
slow() {
  echo "clock clk_core: 71.0 MHz against 90 MHz, FAIL"
  echo "report: FAIL (1 failures)"
  exit 1
}

case "$SEEDS_CASE" in
  limit)
    echo "pnr: FAIL, stopped at the limit of 4800 s while routing, 5492 wires overused"
    echo "report: report.json missing, FAIL"
    exit 1 ;;
  slow) slow ;;
  listed) [ "$seed" = "$committed" ] && pass || slow ;;
  closed) pass ;;
  committed_hold)
    [ "$seed" = "$committed" ] || slow
    echo "clock clk_core: 94.0 MHz against 90 MHz, met"
    echo "hold clk_core: worst slack -0.104 ns at the fast corner, a -> b.DI (depth 0), 9000 endpoints, FAIL"
    echo "report: FAIL (1 failures)"
    exit 1 ;;
  committed_silent)
    [ "$seed" = "$committed" ] || slow
    echo "clock clk_core: 94.0 MHz against 90 MHz, met"
    exit 0 ;;
  unlisted)
    [ "$seed" = "$committed" ] && pass
    echo "crossings: a -> b (logic) reaches a synchronizer through logic or a RAM, FAIL"
    echo "report: FAIL (1 failures)"
    exit 1 ;;
esac
echo "pnr: no planted case $SEEDS_CASE"
exit 1
