#!/usr/bin/env bash
# ONFI channel timing on its own
set -uo pipefail
cd "$(dirname "$0")/../../../.."
out=build/onfi/ooc
mkdir -p "$out"
export TMPDIR=/tmp

# Pins of channel 0, with the harness clock, reset and scan on spare sites
lpf="$out/onfi_channel_ooc.lpf"
grep -E '"nand_(dq\[[0-7]\]|cle\[0\]|ale\[0\]|we_n\[0\]|re_n\[0\]|wp_n\[0\]|ce_n\[[01]\]|rb_n\[0\])"' constraints/robin_top.lpf |
    sed -E 's/"nand_(cle|ale|we_n|re_n|wp_n|rb_n)\[0\]"/"nand_\1"/' > "$lpf"
grep -E '"clk_50m"' constraints/robin_top.lpf | grep -v FREQUENCY | sed 's/clk_50m/clk_flash/' >> "$lpf"
grep -E '"nand_dq\[8\]"' constraints/robin_top.lpf | sed 's/nand_dq\[8\]/rst_flash/' >> "$lpf"
grep -E '"nand_dq\[9\]"' constraints/robin_top.lpf | sed 's/nand_dq\[9\]/scan_in/' >> "$lpf"
grep -E '"nand_dq\[10\]"' constraints/robin_top.lpf | sed 's/nand_dq\[10\]/scan_out/' >> "$lpf"
echo "onfi ooc: $(grep -c LOCATE "$lpf") pins constrained"

encoder=rtl/bch/bch_encoder.v
[ -f "$encoder" ] || { echo "onfi ooc: $encoder missing"; exit 1; }

echo "onfi ooc: synthesis"
yosys -q -l "$out/synth.log" -p "read_verilog -I rtl/include rtl/onfi/onfi_channel.v rtl/onfi/onfi_bus.v \
    rtl/onfi/onfi_pads.v rtl/onfi/onfi_read_buffer.v $encoder tests/unit/onfi/ooc/onfi_channel_ooc.v; \
    synth_ecp5 -nowidelut -top onfi_channel_ooc -json $out/onfi_channel_ooc.json; \
    tee -o $out/stat.txt stat" || { echo "onfi ooc: synthesis failed"; exit 1; }

# Fail on a harness that leaves a channel port open or cuts its width
if grep -E "Resizing cell port|used but has no driver" "$out/synth.log"; then
    echo "onfi ooc: the harness does not match the channel's ports"
    exit 1
fi

echo "onfi ooc: place and route at 107 MHz, seed ${1:-1}"
seed=${1:-1}
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/onfi_channel_ooc.json" --seed "$seed" \
    --lpf "$lpf" --placer static --freq 107 --report "$out/report.json" --log "$out/nextpnr.log" \
    > /dev/null 2>&1
status=$?
echo "onfi ooc: nextpnr exit $status"
grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|IOLOGIC|ERROR" "$out/nextpnr.log" | tail -12
exit $status
