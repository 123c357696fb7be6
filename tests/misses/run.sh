#!/usr/bin/env bash
# Known-miss list and its classifier
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/known_misses
passed=0
failed=0

expect() {
    local want=$1 text=$2
    shift 2
    local got
    "$@" > /dev/null 2>&1
    got=$?
    if [ "$got" -eq "$want" ]; then
        echo "  pass  $text (exit $got)"
        passed=$((passed + 1))
    else
        echo "  FAIL  $text (exit $got, expected $want)"
        failed=$((failed + 1))
    fi
}

classify() {
    local list=$1 check=$2 lines=$3
    printf '%b' "$lines" | python3 tests/known_misses.py --list "$list" classify top "$check"
}

classify_index() {
    local list=$1 check=$2 lines=$3
    printf '%b' "$lines" | python3 tests/known_misses.py --list "$list" classify index "$check"
}

echo "known misses: planted lists"
expect 0 "allowed failure line of a listed check" \
    classify $cases/good.tsv slow_case "check_run: ERROR rate: playback reached 27.11 MB/s\n"
expect 1 "a second, unlisted failure line" \
    classify $cases/good.tsv slow_case "check_run: ERROR rate: playback reached 27.11 MB/s\ncheck_run: ERROR recording 0: frames [3] missing\n"
expect 1 "a failure with no failure line" classify $cases/good.tsv slow_case ""
expect 1 "a check that is not listed" \
    classify $cases/good.tsv other_case "check_run: ERROR rate: playback reached 27.11 MB/s\n"
expect 0 "a listed check found" python3 tests/known_misses.py --list $cases/good.tsv listed top slow_case
expect 1 "an unlisted check not found" python3 tests/known_misses.py --list $cases/good.tsv listed top other_case
expect 2 "a row with four fields refused" python3 tests/known_misses.py --list $cases/four_fields.tsv show
expect 2 "a review row without its prefix refused" python3 tests/known_misses.py --list $cases/bad_row.tsv show
expect 2 "a pattern that does not compile refused" python3 tests/known_misses.py --list $cases/bad_pattern.tsv show
expect 2 "a missing list refused" python3 tests/known_misses.py --list $cases/absent.tsv show

echo "known misses: figures of the committed list"
list=tests/known_misses.tsv
maximum_38="check_run: ERROR rate: playback reached %s MB/s, below 38.0 MB/s\\n"
maximum_floor="check_run: ERROR rate: playback reached %s MB/s, below the 27.11 MB/s of release 1.0\\n"
expect 0 "rate_maximum at its recorded 22.52 MB/s" \
    classify $list rate_maximum "$(printf "$maximum_38$maximum_floor" 22.52 22.52)"
expect 1 "rate_maximum at 5.00 MB/s" \
    classify $list rate_maximum "$(printf "$maximum_38$maximum_floor" 5.00 5.00)"
expect 1 "rate_maximum at 22.29 MB/s against release 1.0 alone" \
    classify $list rate_maximum "$(printf "$maximum_38$maximum_floor" 22.52 22.29)"
expect 1 "rate_maximum above release 1.0, so its row must leave" \
    classify $list rate_maximum "$(printf "$maximum_38" 30.00)"
expect 0 "rate_random at its lowest seeded 30.26 MB/s" \
    classify $list rate_random "$(printf "$maximum_38" 30.26)"
expect 1 "rate_random at 29.99 MB/s" classify $list rate_random "$(printf "$maximum_38" 29.99)"
expect 1 "rate_random at 3.10 MB/s" classify $list rate_random "$(printf "$maximum_38" 3.10)"
hold="tb_top: FAIL %s stream gaps at the framer at 912000\\ncheck_run: ERROR recording 0: stream breaks at byte 4032 (frame 2), skips %s words\\ncheck_run: ERROR rate: the recording lost stream data\\n"
expect 1 "rate_hold_3600 with one gap of one word, no longer listed" classify $list rate_hold_3600 "$(printf "$hold" 1 1)"
expect 1 "rate_hold_3950 with one gap of one word, no longer listed" classify $list rate_hold_3950 "$(printf "$hold" 1 1)"
erased="  FAIL  format, COMMAND 4 and the load after them program only erased pages (%s not erased, first die 13 pair 0 page 3 at cycle 3119406)\\n"
expect 1 "journal pair erase failed before a core reset with one page, no longer listed" \
    classify_index $list "journal pair erase failed before a core reset" "$(printf "$erased" 1)"

echo "known misses: seeds part with a stubbed place and route"
stub=$(mktemp -d)

# Lay out a stub tree with the seeds part, the stand-in router and one known-miss list
stub_tree() {
    mkdir -p "$stub/$1/flow" "$stub/$1/tests"
    cp flow/seeds.sh flow/committed_seed "$stub/$1/flow/"
    cp $cases/pnr_stub.sh "$stub/$1/flow/pnr.sh"
    cp tests/known_misses.py "$stub/$1/tests/"
    cp "$2" "$stub/$1/tests/known_misses.tsv"
}
stub_tree planted $cases/closure.tsv
stub_tree committed tests/known_misses.tsv

# Run the seeds part on one planted case and keep its lines
seeds_case() {
    SEEDS_CASE=$2 "$stub/$1/flow/seeds.sh" "$stub/$1/synth" "$stub/$1/$2" > "$stub/$1/$2.log" 2>&1
}
expect 1 "every seed stopped at the limit" seeds_case planted limit
expect 1 "every seed at 71 MHz core" seeds_case planted slow
expect 0 "the committed seed passes and the others miss as a planted closure row allows" seeds_case planted listed
expect 1 "every seed passes while closure is listed" seeds_case planted closed
expect 1 "the committed seed misses hold" seeds_case planted committed_hold
expect 1 "the committed seed exits 0 with no report verdict" seeds_case planted committed_silent
expect 1 "another seed fails a crossing, which the list does not give" seeds_case planted unlisted
expect 0 "every seed passes, with the committed list" seeds_case committed closed
expect 1 "only the committed seed passes, with the committed list, which holds no closure row" seeds_case committed listed
for tree in planted committed; do
    for log in "$stub/$tree"/*.log; do
        name=$(basename "$log" .log)
        grep -E "^seeds: (FAIL|closure|every|committed seed [0-9]+ and)" "$log" | sed "s/^/    $tree $name: /"
    done
done
rm -rf "$stub"

echo "known misses: the committed list"
expect 0 "tests/known_misses.tsv parses" python3 tests/known_misses.py show
rows=$(python3 tests/known_misses.py show 2>/dev/null | wc -l)
expect 0 "the committed list holds $rows rows" test "$rows" -gt 0

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
