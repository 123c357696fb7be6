#!/usr/bin/env bash
# AES-256-XTS engine unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build="$root/build/unit/crypt"
vectors="$build/vectors"
here=tests/unit/crypt
mkdir -p "$build"

# The RTL is read from CRYPT_ROOT/rtl/crypt, the checkout unless told otherwise
source_root=$(cd "${CRYPT_ROOT:-$root}" && pwd)
rtl="$source_root/rtl/crypt"
export TMPDIR=${TMPDIR:-/tmp}

passed=0
failed=0
missed=0
benches=${CRYPT_BENCHES:-core engine decryptor}
selected() { [[ " $benches " == *" $1 "* ]]; }

core_tests="known_answers frames stalls rate clear_mode reset clear load tweaks"
engine_tests="registers frames key_load refuse_equal refuse_unwritten refuse_busy refuse_command refuse_recording
              refuse_playback refuse_power_fail mode mode_after_close zeroize power_fail_order core_reset reset_hold
              counters tweaks secrecy"
decryptor_tests="frames header_checks codeword_drop tweak_requests rate power_fail clear flush"
all_tests=$(for t in $core_tests; do echo "core.$t"; done; for t in $engine_tests; do echo "engine.$t"; done
            echo "engine.secrecy_planted"; for t in $decryptor_tests; do echo "decryptor.$t"; done)

# Count every listed check as failed and stop
give_up() {
    echo "crypt: $1"
    for name in $all_tests; do echo "crypt: $name not run"; done
    echo "0 passed, $(echo $all_tests | wc -w) failed"
    exit 1
}

# Check tools
for tool in verilator python3 yosys; do
    command -v "$tool" >/dev/null || give_up "$tool not found"
done

# Expected values from the model, written again when a script or a model module changes
stamp="$vectors/complete"
if [ -f "$stamp" ] && [ -z "$(find model/gen_aes_vectors.py model/robin_model "$here/make_vectors.py" \
                              tests/cases/crypt -newer "$stamp" -name '*.py' -o -newer "$stamp" -name '*.hex')" ]; then
    echo "crypt: vectors up to date in $vectors"
else
    echo "crypt: writing vectors from the reference model"
    rm -f "$stamp"
    python3 model/gen_aes_vectors.py "$vectors" > "$build/vectors.log" 2>&1 \
        && python3 "$here/make_vectors.py" "$vectors" >> "$build/vectors.log" 2>&1 \
        && cp tests/cases/crypt/known_answers.hex "$vectors/" \
        || { tail -5 "$build/vectors.log"; give_up "vector generation failed"; }
    touch "$stamp"
fi
grep -E "^[0-9]+ frames" "$build/vectors.log" | sed 's/^/crypt: /'

# Count a bench's checks as failed when it cannot run
skip_bench() {
    local bench=$1 reason=$2 tests=$3
    echo "crypt: $reason"
    for t in $tests; do
        echo "crypt: $bench.$t not run"
        failed=$((failed + 1))
    done
}

# Build one testbench; sources after the first three arguments
build_bench() {
    local bench=$1 top=$2 folder=$3
    shift 3
    echo "crypt: building $bench testbench"
    timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -O1 --x-assign unique --x-initial unique --output-split 20000 -j 2 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$root/rtl/include" -I"$rtl" -I"$here" -I"$folder" \
        --top-module "$top" -Mdir "$folder/obj" -o "$top" "$@" > "$folder/build.log" 2>&1
}

# Run each test of a bench in its own process
run_tests() {
    local bench=$1 binary=$2 folder=$3 tests=$4 seed_base=$5
    for t in $tests; do
        echo "crypt: running $bench.$t"
        (cd "$source_root" && timeout 900 "$binary" +verilator+quiet +verilator+rand+reset+2 \
            +verilator+seed+$((seed_base + ${#t})) +test="$t" +vectors="$vectors") > "$folder/$t.log" 2>&1
        status=$?
        grep "^crypt: " "$folder/$t.log"
        if [ "$status" -eq 0 ] && grep -q "^PASS $bench.$t\$" "$folder/$t.log"; then
            passed=$((passed + 1))
        elif [ "$status" -eq 0 ] && grep -q "^FAILED $bench.$t\$" "$folder/$t.log" &&
            grep -E "^crypt: $bench: $t: FAIL " "$folder/$t.log" | python3 tests/known_misses.py classify crypt "$bench.$t"; then
            missed=$((missed + 1))
        else
            grep -m3 "%Error\|%Fatal" "$folder/$t.log"
            echo "crypt: $bench.$t FAILED (exit $status, see $folder/$t.log)"
            failed=$((failed + 1))
        fi
        if [ "$status" -eq 0 ] && grep -q "^PASS $bench.$t\$" "$folder/$t.log" && python3 tests/known_misses.py listed crypt "$bench.$t"; then
            echo "crypt: $bench.$t passed but is listed in tests/known_misses.tsv"
            failed=$((failed + 1))
        fi
    done
}

# Write the round-key memory checks of a design, from the folder its memory files are read in
key_memory_task() {
    local top=$1 output=$2
    shift 2
    (cd "$source_root" && python3 "$root/$here/key_memories.py" --top "$top" --include "$root/rtl/include" \
        --include "$rtl" --log "$(dirname "$output")/facts_$top" "$output" "$@") | sed 's/^/crypt: /'
}

# Name the version of one RTL file
describe() {
    local file=$1
    if git -C "$source_root" ls-files --error-unmatch "rtl/crypt/$file" >/dev/null 2>&1; then
        echo "crypt: $file from $(git -C "$source_root" log -1 --format=%h -- "rtl/crypt/$file")"
    else
        echo "crypt: $file outside the checkout, $(md5sum < "$rtl/$file" | cut -c1-12)"
    fi
}

# Datapath
core_sources=()
for file in "$rtl"/*.v; do
    case "$(basename "$file")" in
        xts_engine.v|xts_decryptor.v|aes_inverse_round.v) ;;
        *) core_sources+=("$file") ;;
    esac
done
if ! selected core; then
    echo "crypt: core bench not selected"
elif [ ! -f "$rtl/xts_core.v" ]; then
    skip_bench core "missing rtl/crypt/xts_core.v" "$core_tests"
else
    folder="$build/core"
    mkdir -p "$folder"
    describe xts_core.v
    key_memory_task xts_core "$folder/core_key_memories.svh" "${core_sources[@]}"
    if build_bench core tb_xts_core "$folder" "${core_sources[@]}" "$here/tb_xts_core.sv"; then
        run_tests core "$folder/obj/tb_xts_core" "$folder" "$core_tests" 100
    else
        grep -m8 "%Error" "$folder/build.log"
        skip_bench core "core testbench did not build (see $folder/build.log)" "$core_tests"
    fi
fi

# Recording engine, with a copy in which one stage word is readable
engine_sources=()
for file in "$rtl"/*.v; do
    case "$(basename "$file")" in xts_decryptor.v|aes_inverse_round.v) ;; *) engine_sources+=("$file") ;; esac
done
missing=""
for file in xts_core.v xts_engine.v; do [ -f "$rtl/$file" ] || missing="$missing rtl/crypt/$file"; done
if ! selected engine; then
    echo "crypt: engine bench not selected"
elif [ -n "$missing" ]; then
    skip_bench engine "missing$missing" "$engine_tests secrecy_planted"
else
    folder="$build/engine"
    mkdir -p "$folder"
    describe xts_engine.v
    key_memory_task xts_engine "$folder/engine_key_memories.svh" --registers "stage|copy|write_data" \
        --ports "$folder/engine_ports.svh" "${engine_sources[@]}"
    [ -f "$folder/engine_ports.svh" ] || : > "$folder/engine_ports.svh"
    if build_bench engine tb_xts_engine "$folder" "${engine_sources[@]}" "$here/tb_xts_engine.sv"; then
        run_tests engine "$folder/obj/tb_xts_engine" "$folder" "$engine_tests" 200
    else
        grep -m8 "%Error" "$folder/build.log"
        skip_bench engine "engine testbench did not build (see $folder/build.log)" "$engine_tests"
    fi

    # Plant a readable stage word and expect the secrecy case to fail
    planted="$build/engine_planted"
    mkdir -p "$planted"
    sed -E 's/^( *ADDRESS_KEY_REFUSALS: +reg_rdata <= )[a-z_]+;/\1key1_stage[255:224];/' "$rtl/xts_engine.v" \
        > "$planted/xts_engine.v"
    planted_sources=("$planted/xts_engine.v")
    for file in "${engine_sources[@]}"; do [ "$(basename "$file")" = xts_engine.v ] || planted_sources+=("$file"); done
    cp "$folder/engine_ports.svh" "$folder/engine_key_memories.svh" "$planted/"
    echo "crypt: running engine.secrecy_planted"
    if cmp -s "$rtl/xts_engine.v" "$planted/xts_engine.v"; then
        echo "crypt: engine.secrecy_planted FAILED (the planted read did not apply)"
        failed=$((failed + 1))
    elif ! build_bench engine_planted tb_xts_engine "$planted" "${planted_sources[@]}" "$here/tb_xts_engine.sv"; then
        echo "crypt: engine.secrecy_planted FAILED (planted copy did not build, see $planted/build.log)"
        failed=$((failed + 1))
    else
        (cd "$source_root" && timeout 900 "$planted/obj/tb_xts_engine" +verilator+quiet +verilator+rand+reset+2 \
            +test=secrecy +vectors="$vectors") > "$planted/secrecy.log" 2>&1
        if grep -q "^FAILED engine.secrecy\$" "$planted/secrecy.log" \
           && grep -q "a word of the loaded keys" "$planted/secrecy.log"; then
            echo "crypt: engine: secrecy_planted: the copy with a readable stage word fails the secrecy case"
            grep -m2 "a word of the loaded keys" "$planted/secrecy.log"
            passed=$((passed + 1))
        else
            echo "crypt: engine.secrecy_planted FAILED (the readable stage word was missed, see $planted/secrecy.log)"
            failed=$((failed + 1))
        fi
    fi
fi

# Decryptor
decryptor_sources=("$rtl"/*.v)
missing=""
for file in xts_core.v xts_decryptor.v aes_inverse_round.v; do
    [ -f "$rtl/$file" ] || missing="$missing rtl/crypt/$file"
done
if ! selected decryptor; then
    echo "crypt: decryptor bench not selected"
elif [ -n "$missing" ]; then
    skip_bench decryptor "missing$missing" "$decryptor_tests"
else
    folder="$build/decryptor"
    mkdir -p "$folder"
    describe xts_decryptor.v
    describe aes_inverse_round.v
    key_memory_task xts_decryptor "$folder/decryptor_key_memories.svh" --registers "key" \
        --ports "$folder/decryptor_ports.svh" \
        "${decryptor_sources[@]}"
    [ -f "$folder/decryptor_ports.svh" ] || : > "$folder/decryptor_ports.svh"
    if build_bench decryptor tb_xts_decryptor "$folder" "${decryptor_sources[@]}" "$here/tb_xts_decryptor.sv"; then
        run_tests decryptor "$folder/obj/tb_xts_decryptor" "$folder" "$decryptor_tests" 300
    else
        grep -m8 "%Error" "$folder/build.log"
        skip_bench decryptor "decryptor testbench did not build (see $folder/build.log)" "$decryptor_tests"
    fi
fi

echo "$passed passed, $failed failed, $missed known misses"
[ "$failed" -eq 0 ]
