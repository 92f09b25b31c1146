#!/usr/bin/env bash
# The CI checks, each run even when an earlier one fails, with a closing count.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
    local name="$1"
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $((SECONDS - start)) s"
    fi
}

step model python3 -m pytest -q model
step cases bash -c "python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases"
step function make signoff-function
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step xcheck make xcheck
step pairing make pairing

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
