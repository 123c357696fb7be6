#!/usr/bin/env bash
# Recording index unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/unit/index"
mkdir -p "$build"

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

# Check tools and model
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -f "$root/model/robin_model/stripe.py" ] || fail "missing model/robin_model/stripe.py"

# Index sources, from the checkout unless INDEX_RTL_DIR names another folder
rtl="${INDEX_RTL_DIR:-$root/rtl/index}"
sources=("$rtl/index_ram.v" "$rtl/index_walker.v" "$rtl/recording_index.v")
# Add the media number list where the index has one, so an earlier index can still be built against the cases
[ -f "$rtl/media_number_list.v" ] && sources+=("$rtl/media_number_list.v")
for source in "${sources[@]}"; do
    [ -f "$source" ] || fail "missing $source"
done
echo "index sources from $rtl"

# Connect the second release's ports in every testbench when the index has all of them
missing=""
for port in encrypt_on key_valid key_busy check_value required media_register media_register_written \
        index_refusal_valid index_refusal_cause generation generation_held media_number \
        media_marked recording_busy framer_closed rec_encrypted rec_check_value; do
    grep -Eq "^[[:space:]]*(input|output)[[:space:]].*\b$port\b" "$rtl/recording_index.v" || missing="$missing $port"
done
defines=()
if [ -z "$missing" ]; then
    defines=(+define+INDEX_SECOND_RELEASE)
    echo "recording_index has the second release's ports"
else
    echo "recording_index lacks the ports$missing, so only the encryption testbench connects them"
fi

# Expected results from the model
echo "writing vectors from the reference model"
python3 "$root/tests/unit/index/make_vectors.py" "$build" || fail "vector generation failed"

# Build the testbench
echo "building index testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index -GJOURNAL_PAGES=4 -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/obj" -o tb_index \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index.sv" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; fail "testbench build failed"; }

# Run it
echo "running index testbench"
timeout 1200 "$build/obj/tb_index" +verilator+quiet +vectors="$build" | tee "$build/run.log"
status=${PIPESTATUS[0]}
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed, [0-9]+ known misses$' "$build/run.log" | tail -1)
[ "$status" -eq 0 ] || fail "testbench exited with status $status"
[ -n "$summary" ] || fail "no summary line from the testbench"
missed=$(echo "$summary" | awk '{print $5}')

# Build and run the reopen case, and add its counts to the summary
echo "building reopen testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index_reopen -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/reopen" -o tb_index_reopen \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index_reopen.sv" \
    > "$build/reopen_build.log" 2>&1 || { tail -30 "$build/reopen_build.log"; fail "reopen testbench build failed"; }
echo "running reopen testbench"
timeout 300 "$build/reopen/tb_index_reopen" +verilator+quiet | tee "$build/reopen.log"
status=${PIPESTATUS[0]}
reopen=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/reopen.log" | tail -1)
[ "$status" -eq 0 ] || fail "reopen testbench exited with status $status"
[ -n "$reopen" ] || fail "no summary line from the reopen testbench"
summary="$(( $(echo "$summary" | awk '{print $1}') + $(echo "$reopen" | awk '{print $1}') )) passed, $(( $(echo "$summary" | awk '{print $3}') + $(echo "$reopen" | awk '{print $3}') )) failed"

# Build and run the directed cases
echo "building directed index testbench"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_index_directed -I"$root/rtl/include" -I"$root/tests/unit/index" -Mdir "$build/directed" -o tb_index_directed \
    "${defines[@]}" "${sources[@]}" \
    "$root/tests/unit/index/tb_index_directed.sv" \
    > "$build/directed_build.log" 2>&1 || { tail -30 "$build/directed_build.log"; fail "directed testbench build failed"; }
echo "running directed index testbench"
timeout 600 "$build/directed/tb_index_directed" +verilator+quiet | tee "$build/directed.log"
status=${PIPESTATUS[0]}
directed=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/directed.log" | tail -1)
[ "$status" -eq 0 ] || fail "directed testbench exited with status $status"
[ -n "$directed" ] || fail "no summary line from the directed testbench"

# Build one testbench and run it, and leave its counts, or one failure, in the variable named after its build folder
bench() {
    local name=$1 label=$2 limit=$3 plusarg=$4 top=$5
    shift 5
    local counts="0 passed, 1 failed" found status
    echo "building $label index testbench"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            --top-module "$top" "$@" -I"$root/rtl/include" -I"$root/tests/unit/index" \
            -Mdir "$build/$name" -o "$top" "${sources[@]}" "$root/tests/unit/index/$top.sv" \
            > "$build/${name}_build.log" 2>&1; then
        grep -m 5 "%Error" "$build/${name}_build.log"
        echo "  FAIL  $label testbench build, see $build/${name}_build.log"
    else
        echo "running $label index testbench"
        timeout "$limit" "$build/$name/$top" +verilator+quiet ${plusarg:+"$plusarg"} | tee "$build/$name.log"
        status=${PIPESTATUS[0]}
        found=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$name.log" | tail -1)
        if [ "$status" -ne 0 ] || [ -z "$found" ]; then
            echo "  FAIL  $label testbench exited with status $status"
        else
            counts=$found
        fi
    fi
    printf -v "$name" '%s' "$counts"
}

# Run the stop-request, power-fail, encryption, bad-pair, table, power-fail command, per-block flash and journal
# search cases
bench stop "stop-request" 600 "" tb_index_stop "${defines[@]}"
bench power "power-fail journal" 600 "" tb_index_power_journal +define+INDEX_SECOND_RELEASE
bench crypt "encryption" 1200 "+vectors=$build" tb_index_crypt +define+INDEX_SECOND_RELEASE
bench defects "bad-pair" 600 "" tb_index_defects +define+INDEX_SECOND_RELEASE
bench tables "table" 900 "+vectors=$build" tb_index_tables +define+INDEX_SECOND_RELEASE
bench commands "power-fail command" 900 "" tb_index_power -GJOURNAL_PAGES=4 +define+INDEX_SECOND_RELEASE
bench blocks "per-block flash" 600 "+vectors=$build" tb_index_blocks -GJOURNAL_PAGES=4 +define+INDEX_SECOND_RELEASE
bench search "journal search" 600 "+vectors=$build" tb_index_blocks -GJOURNAL_PAGES=8 -GJOURNAL_SEARCH=1 \
    +define+INDEX_SECOND_RELEASE

# Sum the counts
passed=0
failed=0
for counts in "$summary" "$directed" "$stop" "$power" "$crypt" "$defects" "$tables" "$commands" "$blocks" "$search"; do
    passed=$((passed + $(echo "$counts" | awk '{print $1}')))
    failed=$((failed + $(echo "$counts" | awk '{print $3}')))
done

# Count a testbench's failures as known misses only when the list allows every one of them, and fail a listed
# check that did not fail
listed_misses() {
    local name=$1 check=$2 others=$3 count
    count=$(echo "${!name}" | awk '{print $3}')
    if [ "$count" -gt 0 ] && [ -f "$build/$name.log" ] &&
        [ "$(grep -cE "^  FAIL  " "$build/$name.log")" -eq "$count" ] &&
        grep -E "^  FAIL  " "$build/$name.log" | python3 "$root/tests/known_misses.py" classify index "$check"; then
        failed=$((failed - count))
        missed=$((missed + count))
    else
        count=0
    fi
    if [ "$((count + others))" -eq 0 ] && python3 "$root/tests/known_misses.py" listed index "$check"; then
        echo "$check is listed in tests/known_misses.tsv but did not fail"
        failed=$((failed + 1))
    fi
}

# The encryption check also counts the main testbench's own known misses
listed_misses crypt "close journal without a generation" "$missed"
echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
