#!/usr/bin/env bash
# Cross-reference check
set -u
cd "$(dirname "$0")/../.."
passed=0
failed=0

# Run the check on the planted case, which must fail with exactly the expected lines
echo "xref: planted case tests/cases/xref"
output=$(python3 flow/check_xref.py --root tests/cases/xref 2>&1)
status=$?
echo "$output" | sed 's/^/case | /'
if [ "$status" -eq 1 ] && diff <(grep -E "FAIL|references checked" <<< "$output") tests/cases/xref/expected.txt; then
    echo "xref: planted case failed as expected"
    passed=$((passed + 1))
else
    echo "xref: planted case FAILED, exit $status and the lines above against tests/cases/xref/expected.txt"
    failed=$((failed + 1))
fi

# Check the documents of the checkout
if python3 flow/check_xref.py; then
    passed=$((passed + 1))
else
    echo "xref: documents FAILED"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
