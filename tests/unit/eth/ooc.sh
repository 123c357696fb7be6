#!/usr/bin/env bash
# Out-of-context timing of eth_mac and playback
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${ETH_OOC_BUILD:-build/eth/ooc}
mkdir -p "$out"
export TMPDIR=/tmp
status=0
common="rtl/common/sync_bit.v rtl/common/sync_reset.v rtl/common/async_fifo.v rtl/common/handshake_bridge.v"
pads="tests/unit/eth/ooc/eth_rgmii_rx.v tests/unit/eth/ooc/eth_rgmii_tx.v"
sources_eth_mac="$common rtl/eth/eth_crc32.v rtl/eth/eth_mdio.v rtl/eth/eth_tx_mac.v rtl/eth/eth_rx_mac.v rtl/eth/eth_mac.v $pads"
sources_playback="rtl/eth/playback.v"

# Ethernet clocks at 167 MHz, core at 120 MHz
cat > "$out/clocks_eth_mac.py" <<'PY'
ctx.addClock("clk_eth_tx", 167)
ctx.addClock("clk_eth_rx", 167)
ctx.addClock("clk_core", 120)
PY
cat > "$out/clocks_playback.py" <<'PY'
ctx.addClock("clk_core", 120)
PY

for top in ${@:-eth_mac playback}; do
    sources_name="sources_$top"
    echo "eth ooc: synthesis of $top"
    if ! yosys -q -l "$out/$top.synth.log" -p "read_verilog -I rtl/include ${!sources_name}; \
            synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat.txt stat"; then
        echo "eth ooc: synthesis of $top failed"
        status=1
        continue
    fi

    # Place and route two seeds side by side
    for seed in ${ETH_OOC_SEEDS:-1 2}; do
        echo "eth ooc: place and route of $top, seed $seed"
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/$top.json" \
            --seed "$seed" --placer static --pre-pack "$out/clocks_$top.py" \
            --report "$out/$top.seed$seed.report.json" --log "$out/$top.seed$seed.log" > /dev/null 2>&1 &
    done
    for job in $(jobs -p); do
        wait "$job" || status=1
    done
    for seed in ${ETH_OOC_SEEDS:-1 2}; do
        if ! grep -q "Max frequency" "$out/$top.seed$seed.log" 2>/dev/null; then
            echo "eth ooc: $top seed $seed gave no timing report"
            status=1
        fi
        # Show the cell counts and the routed figure of each clock
        clocks=$(wc -l < "$out/clocks_$top.py")
        grep -E "TRELLIS_COMB:|TRELLIS_FF:|TRELLIS_RAMW:|DP16KD:|ERROR" "$out/$top.seed$seed.log" 2>/dev/null |
            sed "s/^/seed $seed: /"
        grep "Max frequency" "$out/$top.seed$seed.log" 2>/dev/null | tail -n "$clocks" | sed "s/^/seed $seed: /"
    done
done

echo "eth ooc: exit $status"
exit $status
