#!/usr/bin/env bash
# The CI checks, each run even when an earlier one fails, with a closing count. The function
# checks, the longest step, run beside the others with a log of their own, which is printed and
# counted after the others have ended.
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

mkdir -p build/ci
rm -f build/ci/function.log build/ci/function.status
{
    start=$SECONDS
    make signoff-function FUNCTION_JOBS=12 > build/ci/function.log 2>&1
    echo "$? $((SECONDS - start))" > build/ci/function.status
} &
function_pid=$!

step model python3 -m pytest -q model
step cases bash -c "python3 model/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases"
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step xcheck make xcheck
step pairing make pairing
step grade-100 make GRADE=100 grade-function FUNCTION_JOBS=4

wait "$function_pid"
echo "=== function"
cat build/ci/function.log
read -r function_status function_seconds < build/ci/function.status 2>/dev/null \
    || { function_status=1; function_seconds="?"; }
if [ "$function_status" = 0 ]; then
    passed=$((passed + 1))
    echo "--- function passed in $function_seconds s, beside the steps above"
else
    failed=$((failed + 1))
    failures="$failures function"
    echo "--- function FAILED in $function_seconds s, beside the steps above"
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
