#!/usr/bin/env bash
# Top-level smoke test on the synthesized netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
synth=${1:-build/synth}
build=${2:-build/netlist}
jobs=${NETLIST_JOBS:-4}
mkdir -p "$build"
export TMPDIR=${TMPDIR:-/tmp}

finish() {
    echo "netlist: $1"
    echo "$2 passed, $3 failed"
    exit "$([ "$3" -eq 0 ] && echo 0 || echo 1)"
}

for tool in yosys yosys-config verilator python3; do
    command -v "$tool" > /dev/null || finish "$tool not found" 0 1
done
cells=$(yosys-config --datdir)/ecp5/cells_sim.v
[ -f "$cells" ] || finish "no ECP5 cell models at $cells" 0 1

# Synthesize, or keep the JSON when its inputs are unchanged
started=$(date +%s)
if [ -n "${NETLIST_JSON:-}" ]; then
    json=$NETLIST_JSON
    [ -f "$json" ] || finish "$json not found" 0 1
    echo "netlist: taking $json as given, without checking that it is current"
else
    flow/synth.sh "$synth" | grep -E "^synth: (inputs|done|source)" || finish "synthesis failed" 0 1
    json=$synth/robin_top.json
fi

# Map the pads for Verilator, and invert one LUT when asked, to show that the test catches a bad netlist
# The S-box block RAMs must hold their tables, 8 in each forward round unit and 8 in the inverse unit.
echo "netlist: preparing $json for simulation"
python3 tests/netlist/prepare.py "$json" "$build/prepared.json" "$build/cells.txt" ${NETLIST_PLANT:+--plant "$NETLIST_PLANT"} \
    --table rtl/crypt/aes_sbox.hex=16 --table rtl/crypt/aes_inverse_sbox.hex=8 \
    || finish "netlist preparation failed" 0 1

# Write the simulation netlist, with the tristate buffers as expressions
echo "netlist: writing $build/robin_top.v"
yosys -q -l "$build/write.log" -p "read_json $build/prepared.json; delete t:\$scopeinfo; techmap -map +/simcells.v t:\$_TBUF_;
    write_verilog -noattr $build/robin_top.v" > /dev/null 2>&1 || finish "write_verilog failed, see $build/write.log" 0 1

# Take each cell type from sim/prims, else from the yosys models
library=$(dirname "$cells")
library_files=("$cells" "$library/common_sim.vh" "$library/ccu2c_sim.vh")
modelled=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "${library_files[@]}" | sort -u)
mapfile -t types < <(awk '$1 !~ /^[$]/ {print $1}' "$build/cells.txt")
[ ${#types[@]} -gt 0 ] || finish "no cell types found in $build/cells.txt" 0 1
prims=()
replaced=()
for type in "${types[@]}"; do
    count=$(grep "^$type " "$build/cells.txt" | cut -d' ' -f2)
    if [ -f "sim/prims/$type.v" ]; then
        prims+=("sim/prims/$type.v")
        if grep -qx "$type" <<< "$modelled"; then
            grep -q "^module $type[ (]" "$cells" || finish "$type is modelled in an include of $cells and cannot be replaced" 0 1
            replaced+=("$type")
        fi
        echo "netlist: $type ($count) from sim/prims"
    elif grep -qx "$type" <<< "$modelled"; then
        # Refuse a library model without behaviour, because its outputs would float at 0
        body=$(awk -v type="$type" '$0 ~ "^module " type "[ (]" {inside = 1} inside {print} inside && /^endmodule/ {exit}' "${library_files[@]}")
        grep -qE '\b(always|assign)\b' <<< "$body" || finish "the yosys model of $type has no behaviour and sim/prims has none" 0 1
        echo "netlist: $type ($count) from $library"
    else
        finish "no simulation model for cell type $type" 0 1
    fi
done

# Leave the replaced modules out of the yosys cell models, in a copy under the build folder
if [ ${#replaced[@]} -gt 0 ]; then
    echo "netlist: leaving ${replaced[*]} out of $cells"
    awk -v names=" ${replaced[*]} " '
        /^module / { name = $2; sub(/[ (].*/, "", name); skip = index(names, " " name " ") > 0 }
        !skip { print }
        skip && /^endmodule/ { skip = 0 }' "$cells" > "$build/cells_sim.v"
    cells=$build/cells_sim.v
fi

# Check the block RAM model on its own before trusting it with the netlist
if [ -f sim/prims/DP16KD.v ] && grep -q "^DP16KD " "$build/cells.txt"; then
    echo "netlist: checking sim/prims/DP16KD.v at every width"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_dp16kd \
        -Mdir "$build/dp16kd" -o tb_dp16kd tests/netlist/tb_dp16kd.sv sim/prims/DP16KD.v > "$build/dp16kd.log" 2>&1 &&
        timeout 300 "$build/dp16kd/tb_dp16kd" >> "$build/dp16kd.log" 2>&1
    grep "^tb_dp16kd: " "$build/dp16kd.log" | tail -3 | sed 's/^/    /'
    grep -q "^tb_dp16kd: PASS" "$build/dp16kd.log" || finish "the block RAM model failed its check, see $build/dp16kd.log" 0 1
fi

# Build the testbench around the netlist
echo "netlist: building tb_top on the netlist with Verilator"
if [ -n "${NETLIST_REUSE_BUILD:-}" ] && [ -x "$build/obj/tb_top" ] && [ "$build/obj/tb_top" -nt "$json" ]; then
    echo "netlist: reusing $build/obj/tb_top, which is newer than $json"
else
    sources=("$build/robin_top.v" "$cells" "${prims[@]}" tests/models/nand_die.sv tests/models/qspi_host.sv
             tests/models/lvds_source.sv tests/models/rgmii_peer.sv tests/models/power_fail_driver.sv tests/top/tb_top.sv)
    build_start=$(date +%s)
    # Compile the C++ without optimization, because at -Os the netlist's 600 MB of C++ takes hours
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN --x-initial fast \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --timescale 1ns/1ps --top-module tb_top -j "$jobs" -Mdir "$build/obj" -o tb_top \
        -DNO_INCLUDES -DNETLIST -I"$library" "${sources[@]}" > "$build/build.log" 2>&1 || {
        grep -m 20 "%Error" "$build/build.log"
        finish "build failed, see $build/build.log" 0 1
    }
    echo "netlist: build done in $(( $(date +%s) - build_start )) s"
fi

# Run each scenario and check it against the reference model
run_scenario() {
    local entry=$1
    local name=${entry%% *}
    local arguments=${entry#"$name"}
    local out=$build/run/$name
    rm -rf "$out"
    mkdir -p "$out"
    local start=$(date +%s)
    timeout "${NETLIST_TIMEOUT:-7200}" stdbuf -oL "$build/obj/tb_top" +scenario="$name" +out="$out" $arguments > "$out/log.txt" 2>&1
    echo "netlist: $name ended with exit $? after $(( $(date +%s) - start )) s"
    grep -E "^tb_top: " "$out/log.txt" | tail -n 8 | sed 's/^/    /'
    grep -q "^tb_top: PASS" "$out/log.txt" || return 1
    python3 tests/top/check_run.py "$out" > "$out/check.txt" 2>&1 || { tail -n 4 "$out/check.txt"; return 1; }
}

# Run the scenarios side by side, because each takes most of an hour on the netlist
IFS=';' read -ra scenarios <<< "${NETLIST_SCENARIOS:-configure +formatted;record_playback +frames=8 +formatted;encrypted_load +frames=8}"
parallel=${NETLIST_PARALLEL:-${#scenarios[@]}}
echo "netlist: running ${#scenarios[@]} scenarios, $parallel at a time"
for entry in "${scenarios[@]}"; do
    name=${entry%% *}
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
    mkdir -p "$build/run"
    rm -f "$build/run/$name.status"
    echo "netlist: running $entry"
    ( run_scenario "$entry" > "$build/run/$name.txt" 2>&1; echo $? > "$build/run/$name.status"; cat "$build/run/$name.txt" ) &
done
wait

# Tally against the list of known misses
passed=0
failed=0
missed=0
for entry in "${scenarios[@]}"; do
    name=${entry%% *}
    listed=0
    [ -z "${NETLIST_PLANT:-}" ] && python3 tests/known_misses.py listed netlist "$name" && listed=1
    if [ "$(cat "$build/run/$name.status" 2>/dev/null)" = 0 ]; then
        if [ "$listed" = 1 ]; then
            echo "netlist: $name passed but is listed as a miss, remove it from tests/known_misses.tsv"
            failed=$((failed + 1))
        else
            echo "netlist: $name passed on the netlist"
            passed=$((passed + 1))
        fi
    # Take the classifier's own exit status, because a pipe into sed would give sed's
    elif [ "$listed" = 1 ] &&
        verdict=$({ grep -hE "^tb_top: FAIL " "$build/run/$name/log.txt" | grep -vE "^tb_top: FAIL $name with"
                    grep -hE "^check_run: ERROR " "$build/run/$name/check.txt" 2>/dev/null; } |
                  python3 tests/known_misses.py classify netlist "$name"); then
        echo "${verdict//known_misses: netlist /netlist: }"
        missed=$((missed + 1))
    else
        [ "$listed" = 1 ] && echo "${verdict//known_misses: netlist /netlist: }"
        echo "netlist: $name FAILED on the netlist, see $build/run/$name/"
        failed=$((failed + 1))
    fi
done
echo "netlist: $(( $(date +%s) - started )) s in all, $missed known misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
