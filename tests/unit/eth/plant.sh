#!/usr/bin/env bash
# Planted bugs for the eth testbench
# Each line plants one bug in a copy of the sources; the testbench must fail on every copy.
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=${ETH_PLANT_BUILD:-$root/build/unit/eth/plant}
rm -rf "$out"
mkdir -p "$out"

# Give every copy its own build folder
unset ETH_UNIT_BUILD

bugs=(
    "rtl/eth/eth_tx_mac.v|s/crc <= 32'hFFFFFFFF;/crc <= 32'hFFFFFFFE;/"
    "rtl/eth/eth_tx_mac.v|s/{pause_quanta, 6'd0}/{4'd0, pause_quanta, 2'd0}/"
    "rtl/eth/eth_rx_mac.v|s/32'hDEBB20E3/32'hDEBB20E2/"
    "rtl/eth/playback.v|s/slot_bad\[send_slot\]\[half\]}/slot_bad[send_slot][!half]}/"
    "rtl/eth/eth_rx_mac.v|s/drop_count <= drop_count + 1'b1;/drop_count <= drop_count;/"
    "rtl/eth/eth_tx_mac.v|s/20'h0C939/20'h0C938/"
    "rtl/eth/playback.v|s/monitor_due \&\& !monitor_full;/monitor_due;/"
    "rtl/eth/eth_rx_mac.v|s/good_count      <= 32'd0;/good_count      <= good_count;/"
    "rtl/eth/eth_tx_mac.v|s/((state == IDLE \&\& dgram_valid \&\& !dgram_first) || word_taken)/(word_taken)/"
    "rtl/eth/playback.v|s/uncorrectable_count <= uncorrectable_count + 1'b1;/uncorrectable_count <= uncorrectable_count;/"
    "rtl/eth/playback.v|s/next_slot <= next_slot + 1'b1;/next_slot <= next_slot;/"
    "tests/unit/eth/tb_eth_cases.svh|s/disorder <= 127,/disorder <= 60,/"
    "rtl/eth/playback.v|s/            sub_valid       <= 1'b0;//"
    "rtl/eth/playback.v|s/later_sources <= eligible_below;/later_sources <= {(SLOTS + 1){1'b0}};/"
)

# Run every copy in parallel
for i in "${!bugs[@]}"; do
    file=${bugs[$i]%%|*}
    edit=${bugs[$i]#*|}
    copy=$out/bug$i
    mkdir -p "$copy"
    tar cf - rtl sim flow/lint.vlt tests/unit/eth | tar xf - -C "$copy"
    sed -i "$edit" "$copy/$file"
    if cmp -s "$file" "$copy/$file"; then
        echo "bug$i did not apply: $edit" > "$copy/result"
        continue
    fi
    ( cd "$copy" && ./tests/unit/eth/run.sh > run.log 2>&1
      code=$?
      echo "bug$i exit $code: $file $edit" > result
      grep -E "FAIL|timed out" run.log | head -n 2 >> result ) &
done
wait

caught=0
missed=0
for i in "${!bugs[@]}"; do
    cat "$out/bug$i/result"
    if grep -q "exit [1-9]" "$out/bug$i/result"; then
        caught=$((caught + 1))
    else
        missed=$((missed + 1))
    fi
done
echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
