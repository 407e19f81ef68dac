#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "CAPTURE CASES FAIL: $*"
    exit 1
}

source scripts/check_common.sh

design=${1:-}
[ -n "$design" ] || fail "no design given (rtl or bad)"
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
base=${CHECK_WORK:-build/quarto_ace_ram128/checks}
cases="abort disable reset restart"

# bad inputs, each with the file that its edit changes and the cases that must catch it: the held
# pair written into the odd half, the hold register loaded on odd pairs, the word write of pair
# 1023 dropped, and the hold register loaded by the parity of the count, which misses the pair 0
# of a restart after an odd count
if [ "$design" = bad ]; then
    for entry in capture_cases_halves_swapped:capture.v:all capture_cases_hold_on_odd:capture.v:all \
        capture_cases_last_word_dropped:capture.v:all capture_cases_hold_by_count:capture.v:restart; do
        IFS=: read -r name changed needed <<< "$entry"
        work=$base/capture-cases-bad/$name
        rm -rf "$work"
        patched_rtl "tests/cases/$name.sed" "$work/rtl" "$changed"
        status=0
        RTL_FILES=$sources CHECK_WORK=$work "$0" rtl > "$work/check.log" 2>&1 || status=$?
        cat "$work/check.log"
        grep -q '^build: ' "$work/check.log" || fail "the bench was not built for the bad input $name"
        [ "$needed" != all ] || needed=$cases
        caught=""
        for case in $needed; do
            grep -q "^case $case: checks failed" "$work/check.log" || fail "the bad input $name was not caught by the $case case"
            caught="$caught $case"
        done
        if [ "$status" -ne 0 ] && grep -q '^CAPTURE CASES FAIL: [0-9]* of [0-9]* cases failed' "$work/check.log"; then
            echo "CAPTURE CASES BAD INPUT CAUGHT: $name, by$caught"
        else
            fail "the bad input $name was not caught"
        fi
    done
    exit 0
fi

[ "$design" = rtl ] || fail "unknown design $design (rtl or bad)"
[ -n "${SIM2:-}" ] || fail "no simulator command in SIM2"
[ -d tests/cases ] || fail "bench data tests/cases not found"
work=$base/capture-cases
rm -rf "$work"
mkdir -p "$work"

cell_models "$work"

# file list
files="tb/capture_cases_tb.sv $rtl_files sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v
    $rvt_files $models/empty.v $work/cells_L.v $work/cells_SL.v"
for file in $files; do
    [ -f "$file" ] || fail "source $file not found"
done
for file in $files; do
    readlink -f "$file"
done > "$work/files.f"

simulator_template capture_cases_tb "$work"

# the simulator can abort at the first $error, and no core file must be left in the checkout
ulimit -c 0
build_bench "$work" "${CAPTURE_CASES_BUILD_TIMEOUT:-1800}"
[ -n "$build_command" ] || echo "build: with each run"

# one run per case
failed=0
total=0
run_seconds=0
for case in $cases; do
    total=$((total + 1))
    log=$work/$case.log
    command=${run_template//\{plusargs\}/+case=$case}
    echo "$command" > "$work/$case.command"
    start=$SECONDS
    status=0
    timeout "${CAPTURE_CASES_TIMEOUT:-300}" bash -c "$command" > "$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))
    run_seconds=$((run_seconds + seconds))

    verdict=$(grep -E '^CAPTURE CASES (PASS|FAIL)$' "$log" | tail -1 || true)
    summary=$(grep -E "^CASE $case: " "$log" | tail -1 || true)
    if [ "$status" -eq 124 ]; then
        result="timed out"
    elif [ -z "$verdict" ] || [ -z "$summary" ]; then
        result="no verdict, simulator exit $status"
    elif [ "$verdict" = "CAPTURE CASES FAIL" ]; then
        result="checks failed, first $(grep -m1 '^FAIL ' "$log" | sed 's/^FAIL //' || true)"
    elif [ "$status" -ne 0 ]; then
        result="simulator exit $status"
    elif [[ ! $summary =~ ^CASE\ $case:\ pass,\ .*\ 20\ and\ 20\ of\ 20\ bit-exact,\ replay\ 0\ and\ 0\ pairs\ wrong,\ [1-9][0-9]*\ core\ and\ [1-9][0-9]*\ register\ cycles\ compared,\ 0\ with ]]; then
        result="unparsed summary: $summary"
    else
        result="pass, ${summary#CASE $case: pass, }"
        access=$(grep -E 'first register access after each strike' "$log" | sed 's/.*strike, in core cycles: //' || true)
        result="$result; first register access ${access:-unknown} core cycles after each strike"
    fi
    case $result in
        pass,*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    echo "case $case: $result, $seconds s"
done

[ "$failed" -eq 0 ] || fail "$failed of $total cases failed, logs in $work"
echo "CAPTURE CASES PASS: $total cases on both capture organizations, build $build_seconds s, runs $run_seconds s"
