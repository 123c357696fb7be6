#!/usr/bin/env bash
# Planted faults for the read window cases
set -uo pipefail
cd "$(dirname "$0")/../../.."

root=${TAG_WINDOWS_FAULTS_BUILD:-build/unit/tag_windows_faults}
mkdir -p "$root"
caught=0
missed=0

# Plant one fault in copies of the engine and window unit, then run the case that must catch it
plant() {
  local name=$1 case=$2 engine_edit=$3 window_edit=$4
  local dir=$root/$name
  mkdir -p "$dir"
  cp rtl/tag/tag_engine.v "$dir/tag_engine.v"
  cp rtl/tag/read_window.v "$dir/read_window.v"
  [ -n "$engine_edit" ] && perl -0pi -e "$engine_edit" "$dir/tag_engine.v"
  [ -n "$window_edit" ] && perl -0pi -e "$window_edit" "$dir/read_window.v"
  if cmp -s rtl/tag/tag_engine.v "$dir/tag_engine.v" && cmp -s rtl/tag/read_window.v "$dir/read_window.v"; then
    echo "tag_windows faults: $name did not apply, so it counts as missed"
    missed=$((missed + 1))
    return
  fi
  if [ -n "$engine_edit" ] && cmp -s rtl/tag/tag_engine.v "$dir/tag_engine.v"; then
    echo "tag_windows faults: $name left the engine unchanged, so it counts as missed"
    missed=$((missed + 1))
    return
  fi
  if [ -n "$window_edit" ] && cmp -s rtl/tag/read_window.v "$dir/read_window.v"; then
    echo "tag_windows faults: $name left the window unit unchanged, so it counts as missed"
    missed=$((missed + 1))
    return
  fi

  echo "tag_windows faults: $name, run against $case"
  TAG_WINDOWS_BUILD="$dir" TAG_ENGINE="$dir/tag_engine.v" READ_WINDOW="$dir/read_window.v" TESTS="$case" KNOWN_MISSES="" \
    tests/unit/tag_windows/run.sh > "$dir/run.log" 2>&1
  if grep -q "^tag_windows: $case FAILED" "$dir/run.log" && ! grep -q "did not build" "$dir/run.log"; then
    grep -m2 "^FAIL" "$dir/$case.log" | sed "s/^/tag_windows faults: $name caught: /"
    caught=$((caught + 1))
  else
    echo "tag_windows faults: $name NOT caught by $case (see $dir/run.log)"
    missed=$((missed + 1))
  fi
}

# ERASE ended by ABORTED not counted, so the PROGRAM behind it waits
plant erase_abort_not_ended pf_erase_abort_program \
  's/act_erase_done      <= snap_op == ERASE_OP;/act_erase_done      <= snap_op == ERASE_OP && event_kind == `EVT_OP_DONE;/' ""

# Lend granted without counting the late units
plant lend_ignores_late late_then_lend \
  's/wire        lend_budget = late_used </wire        lend_budget = {2\x27b00, lent_units} </' ""

# Wanted lend left out of the late budget
plant late_ignores_lend lend_holds_late \
  's/ \+ \{3.b000, lend_wanted\}//' ""

# Lend granted while a job is between its lookup and commit
plant lend_during_job lend_race \
  's/assign lend_ready = lend_budget && \([^;]*\);/assign lend_ready = lend_budget;/' ""

# Rule 4 applied to a PROGRAM still waiting for an ERASE
plant late_behind_erase late_behind_erase \
  's/late_budget\n(\s*)&& snap_erases_submitted == snap_erases_done &&/late_budget\n$1&&/' ""

# Queued ERASE issued under pf_quiesce
plant queued_erase_issued pf_queued_erase \
  's/if \(issue_op == ERASE_OP && pf_quiesce && !issue_internal\)/if (1\x27b0)/' ""

# Rule 3 applied to a die that is late already
plant late_reads_again late_no_second_read \
  's/\|\| \(!late\[d\] && program_head_striper\[d\] && program_single\[d\] && window_first_ok/|| (program_head_striper[d] \&\& program_single[d] \&\& window_first_ok/' ""

# A second striper PROGRAM re-arms the deadline of a late die, in both places that guard it
# Rule 4 no longer reaches a die with a PROGRAM queued, so only the READ after a FLUSH at the due time re-arms it.
plant deadline_rearmed flush_at_due \
  's/snap_reading && !snap_late && late_budget/snap_reading && late_budget/' \
  's/if \(late_set && !late\[late_set_die\]\)\n(\s*)deadline/if (late_set)\n$1deadline/'

# Late flag written two cycles after the commit that issues the READ
plant late_flag_delayed read_first_no_pulse \
  's/(    \/\/ Read windows, late units and their deadlines\n)/    reg [1:0] late_set_delayed;\n    always \@(posedge clk_core) late_set_delayed <= {late_set_delayed[0], commit && act_late_set};\n\n$1/; s/\.late_set\(commit && act_late_set\)/.late_set(late_set_delayed[1])/' ""

# Expiry kept after the late flag falls, until the die is late again
plant expiry_outlives_late late_again "" \
  's/\n\s*if \(late_clear\)\n\s*late_expired\[late_clear_die\] <= 1.b0;//; s/late_expired\[check_die\] <= check_expired;/if (check_expired || late[check_die]) late_expired[check_die] <= check_expired;/'

# Early FLUSH for a READ allowed into READ_SLACK again
plant early_flush_slack early_flush_due "" \
  's/(wire signed \[21:0\] flush_margin = \$signed\(\{2.b00, due_offset\(distance\)\}\))/$1 + \$signed({6\x27d0, read_slack})/'

# FLUSH at the due time without the READ_SLACK limit
plant due_flush_unbounded flush_at_due "" \
  's/flush_first_ok\[check_die\] <= flush_first_fits;/flush_first_ok[check_die] <= 1\x27b1;/'

# Unit not made late by the FLUSH at its due time
plant due_flush_not_late flush_at_due \
  's/\n\s*\|\| issue_op == FLUSH_OP && snap_flush_first\)\) begin/)) begin/' ""

# READ after that FLUSH let go past the unit's deadline
plant read_after_deadline flush_at_due \
  's/\(late_read_pending\[d\] && late\[d\] && !late_expired\[d\]\)/(late_read_pending[d] \&\& late[d])/' ""

# Late unit released when its PROGRAM issues, not at its DATA_DONE
plant late_until_issue read_first \
  's/(act_pop_program <= !issue_internal && snap_program_ready;)/$1\n                        act_late_clear  <= !issue_internal \&\& issue_op == PROGRAM_OP;/' ""

# Rule 4 applied with another PROGRAM already queued
plant late_behind_program index_then_striper \
  's/ && snap_program_count == 6.d0\)/)/' ""

echo "tag_windows faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
