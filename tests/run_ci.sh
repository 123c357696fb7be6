#!/usr/bin/env bash
# CI set
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
logs=$build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

# Share the cores out
# Synthesis and the mutation copies take one core each and the unit suites a few. The top-level
# testbench gets the rest, because its build and rate_short set the wall time together with
# synthesis, and the unit suites end about when the top-level build does.
cores=${CI_JOBS:-$(nproc)}
unit_jobs=$(( cores >= 12 ? 3 : (cores >= 6 ? 2 : 1) ))
top_jobs=$(( cores - unit_jobs - 1 > 1 ? cores - unit_jobs - 1 : 1 ))
echo "ci: $cores cores, $top_jobs for the top level, $unit_jobs for the unit suites"

# Take the stages named on the command line, or all of them
all_stages=(synth pack syncs top units faults mutation pins lint paths model xref report misses)
stages=("${all_stages[@]}")
[ $# -eq 0 ] || stages=("$@")
for name in "${stages[@]}"; do
    [[ " ${all_stages[*]} " == *" $name "* ]] || { echo "ci: no stage $name, the stages are ${all_stages[*]}"; exit 1; }
done
[[ " ${stages[*]} " =~ " "(pack|syncs)" " && " ${stages[*]} " != *" synth "* ]] && stages=(synth "${stages[@]}")

# Run stages one after another, stopping at the first that fails
# Each stage writes its own log and verdict, and prints its lines with its name in front.
run_chain() {
    local entry name command begin status
    for entry in "$@"; do
        name=${entry%%:*}
        command=${entry#*:}
        [[ " ${stages[*]} " == *" $name "* ]] || continue
        begin=$(date +%s)
        echo "ci: stage $name started ($command)"
        timeout "${CI_STAGE_TIMEOUT:-5400}" bash -c "$command" < /dev/null 2>&1 \
            | tee "$logs/$name.log" | sed -u "s/^/$name | /"
        status=${PIPESTATUS[0]}
        echo "$status $(( $(date +%s) - begin ))" > "$logs/$name.result"
        if [ "$status" -eq 0 ]; then
            echo "ci: stage $name passed after $(( $(date +%s) - begin )) s"
        else
            echo "ci: stage $name FAILED (exit $status) after $(( $(date +%s) - begin )) s, see $logs/$name.log"
            return 1
        fi
    done
}

# Start synthesis first, because it runs longest on one core, then packing and the synchronizer inputs beside it
{
    run_chain "synth:flow/synth.sh $build/synth" || exit 1
    run_chain "pack:flow/pack.sh $build/synth $build/pack" &
    run_chain "syncs:python3 flow/check_syncs.py $build/synth/robin_top.json" &
    wait
} &

# Start the top-level testbench, whose runner starts rate_short first
run_chain "top:TOP_BUILD=$build/top TOP_JOBS=$top_jobs tests/top/run.sh" &

# Start the unit suites and then the striper's planted faults, the mutation faults and the short checks beside them
run_chain "units:UNIT_JOBS=$unit_jobs tests/run_units.sh" \
    "faults:STRIPE_FAULT_BUILD=$build/unit/stripe_faults STRIPE_FAULT_JOBS=$unit_jobs python3 tests/unit/stripe/faults.py" &
run_chain "mutation:tests/mutation/mutate.py run" &
run_chain "pins:flow/check_lpf.sh" &
run_chain "lint:flow/lint.sh" &
run_chain "paths:python3 flow/unit_paths.py" &
run_chain "model:model/run_tests.sh" &
run_chain "xref:tests/xref/run.sh" &
run_chain "report:tests/report/run.sh" &
run_chain "misses:tests/misses/run.sh" &
wait

# Collect the verdicts, counting a stage that never ran as failed
passed=0
failed=0
for name in "${stages[@]}"; do
    if [ -f "$logs/$name.result" ]; then
        read -r status seconds < "$logs/$name.result"
    else
        status=none
        seconds=0
    fi
    summary=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$logs/$name.log" 2>/dev/null | tail -1)
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s (${summary:-no count printed})"
    elif [ "$status" = none ]; then
        failed=$((failed + 1))
        echo "ci: $name FAILED, not run because an earlier stage of its chain failed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED in $seconds s (exit $status, ${summary:-no count printed})"
    fi
done
echo "ci: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
