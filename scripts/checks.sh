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

# The 100 MHz grade's lock, design file and bench at 10.0 ns, beside the others too.
rm -f build/ci/grade-100.log build/ci/grade-100.status
{
    start=$SECONDS
    make GRADE=100 grade-function FUNCTION_JOBS=4 > build/ci/grade-100.log 2>&1
    echo "$? $((SECONDS - start))" > build/ci/grade-100.status
} &
grade_pid=$!

step model python3 -m pytest -q model
# The cases are written to a folder of their own and compared with the committed ones: writing
# them over tests/cases would race the lock check that runs beside these steps.
step cases bash -c "rm -rf build/ci/cases && python3 model/gen_cases.py build/ci/cases > /dev/null && diff -r build/ci/cases tests/cases"
step flow make ci-flow
step equivalence make equivalence
step early make early
step floorplan make check-floorplan
step xcheck make xcheck
step pairing make pairing
step kernel-reset make kernel-reset

# beside(name, pid): wait for a check that ran beside the steps, print its log and count it.
beside() {
    local name="$1" pid="$2" status seconds
    wait "$pid"
    echo "=== $name"
    cat "build/ci/$name.log"
    read -r status seconds < "build/ci/$name.status" 2>/dev/null || { status=1; seconds="?"; }
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "--- $name passed in $seconds s, beside the steps above"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "--- $name FAILED in $seconds s, beside the steps above"
    fi
}
beside function "$function_pid"
beside grade-100 "$grade_pid"

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
