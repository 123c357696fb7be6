#!/usr/bin/env bash
# AES round units, XTS datapath and decryptor timing on their own
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${1:-build/crypt-ooc}
sources=${CRYPT_RTL:-rtl/crypt}
seeds=${CRYPT_SEEDS:-"1 2"}
tops=${CRYPT_TOPS:-"aes_round xts_core xts_engine aes_inverse_round xts_decryptor"}
mkdir -p "$out"
export TMPDIR=/tmp
status=0

command -v yosys >/dev/null || { echo "crypt ooc: yosys not found"; exit 1; }
command -v nextpnr-ecp5 >/dev/null || { echo "crypt ooc: nextpnr-ecp5 not found"; exit 1; }
command -v python3 >/dev/null || { echo "crypt ooc: python3 not found"; exit 1; }

# Core clock a third over its 90 MHz
cat > "$out/clocks.py" <<'PY'
ctx.addClock("clk", 120)
ctx.addClock("clk_core", 120)
PY

for top in $tops; do
    build="$out/$top"
    mkdir -p "$build"
    # Read each top's own files, so a missing one fails its top
    # Each forward unit holds its round keys in four DP16KD as well
    table=SBOX
    files="$sources/aes_table.v $sources/aes_round.v"
    case $top in
        aes_round) tables=8; keys=4 ;;
        xts_core) tables=16; keys=8; files="$files $sources/aes_key_expander.v $sources/xts_core.v" ;;
        xts_engine) tables=16; keys=8; files="$files $sources/aes_key_expander.v $sources/xts_core.v $sources/xts_engine.v" ;;
        aes_inverse_round) tables=8; keys=0; table=INVERSE_SBOX; files="$sources/aes_table.v $sources/aes_inverse_round.v" ;;
        xts_decryptor) tables=8; keys=0; table=INVERSE_SBOX; files="$sources/aes_table.v $sources/aes_inverse_round.v $sources/xts_decryptor.v" ;;
        *) echo "crypt ooc: no table count for $top"; status=1; continue ;;
    esac

    # Synthesize flat
    echo "crypt ooc: synthesis of $top"
    if ! yosys -q -l "$build/synth.log" -p "read_verilog $files; \
        synth_ecp5 -nowidelut -top $top -json $build/$top.json; tee -o $build/stat.txt stat"; then
        echo "crypt ooc: synthesis of $top failed"
        status=1
        continue
    fi
    grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD)$" "$build/stat.txt"

    # Check that every S-box became one DP16KD holding the model's table, and every other DP16KD holds round keys
    mapped=$(grep -c 'sbox.memory via \$__DP16KD_' "$build/synth.log")
    echo "crypt ooc: $top maps $mapped S-box memories to DP16KD, $tables expected"
    [ "$mapped" -eq "$tables" ] || status=1
    python3 - "$build/$top.json" "$top" "$tables" "$table" "$keys" <<'PY' || status=1
import json, sys
sys.path.insert(0, "model")
from robin_model import aes
netlist, top, expected, table, keys = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4], int(sys.argv[5])
cells = json.load(open(netlist))["modules"][top]["cells"]
key_blocks = [name for name, cell in cells.items() if cell["type"] == "DP16KD" and "key_memory" in name]
blocks = [cell["parameters"] for name, cell in cells.items() if cell["type"] == "DP16KD" and name not in key_blocks]
print("crypt ooc: %s has %d DP16KD of round keys, %d expected" % (top, len(key_blocks), keys))
good = 0
for parameters in blocks:
    # Read the lowest 256 words back, two 9-bit words in each 20 bits of an INITVAL, lowest bits first
    words = []
    for row in range(8):
        value = int(parameters["INITVAL_%02X" % row], 2)
        for group in range(16):
            pair = value >> (20 * group)
            words += [pair & 0x1FF, (pair >> 9) & 0x1FF]
    width = int(parameters["DATA_WIDTH_A"], 2), int(parameters["DATA_WIDTH_B"], 2)
    if words == getattr(aes, table) and width == (9, 9):
        good += 1
print("crypt ooc: %s has %d DP16KD, %d of them 2,048 x 9 on both ports with %s" % (top, len(blocks), good, table))
sys.exit(0 if len(blocks) == expected and good == expected and len(key_blocks) == keys else 1)
PY

    # Place and route each seed, side by side
    pids=()
    for seed in $seeds; do
        echo "crypt ooc: place and route of $top, seed $seed"
        nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$build/$top.json" \
            --placer static --seed "$seed" --pre-pack "$out/clocks.py" --report "$build/seed$seed.report.json" \
            --log "$build/seed$seed.nextpnr.log" > /dev/null 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done

    # Report each seed, and fail one that did not reach the target
    for seed in $seeds; do
        log="$build/seed$seed.nextpnr.log"
        if ! grep -q "Routing complete" "$log" 2>/dev/null; then
            echo "crypt ooc: $top seed $seed did not finish routing"
            status=1
            continue
        fi
        line=$(sed -n '/Routing complete/,$p' "$log" | grep -E "Max frequency for clock +'(clk|clk_core)'" | tail -1)
        if [ -z "$line" ]; then
            echo "crypt ooc: $top seed $seed has no frequency line"
            status=1
            continue
        fi
        echo "crypt ooc: $top seed $seed: ${line#Info: }"
        grep -E "(TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD): " "$log" | sed "s/^Info: */    /" | tail -4
        echo "$line" | grep -q "PASS at" || status=1
    done
done

echo "crypt ooc: exit $status"
exit $status
