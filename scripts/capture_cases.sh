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
cases="abort disable reset restart abort_word disable_word reset_word reg_reset_word"

# Bad inputs, each with the file that its edit changes, the cases that must fail on it and, for
# the mid-burst checks, the messages (separated by ;) that those cases must give. The last one
# adds a synchronizer stage, so that the aimed core resets miss two cycle positions.
if [ "$design" = bad ]; then
    while IFS=: read -r name changed needed message; do
        work=$base/capture-cases-bad/$name
        rm -rf "$work"
        patched_rtl "tests/cases/$name.sed" "$work/rtl" "$changed"
        status=0
        RTL_FILES=$sources CHECK_WORK=$work "$0" rtl < /dev/null > "$work/check.log" 2>&1 || status=$?
        cat "$work/check.log"
        grep -q '^build: ' "$work/check.log" || fail "the bench was not built for the bad input $name"
        [ "$needed" != all ] || needed=$cases
        needed=${needed//,/ }
        caught=""
        for case in $needed; do
            grep -q "^case $case: checks failed" "$work/check.log" || fail "the bad input $name was not caught by the $case case"
            caught="$caught $case"
        done
        IFS=';' read -r -a messages <<< "$message"
        for text in "${messages[@]}"; do
            found=""
            for case in $needed; do
                if [ -z "$found" ] && grep -q "^FAIL .* \[$case\] .*$text" "$work/capture-cases/$case.log"; then
                    found=$case
                fi
            done
            [ -n "$found" ] || fail "no case gave '$text' for the bad input $name"
            caught="$caught, '$text' in $found"
        done
        if [ "$status" -ne 0 ] && grep -q '^CAPTURE CASES FAIL: [0-9]* of [0-9]* cases failed' "$work/check.log"; then
            echo "CAPTURE CASES BAD INPUT CAUGHT: $name, by$caught"
        else
            fail "the bad input $name was not caught"
        fi
    done <<'EOF'
capture_cases_halves_swapped:capture.v:all:
capture_cases_hold_on_odd:capture.v:all:
capture_cases_last_word_dropped:capture.v:all:
capture_cases_hold_by_count:capture.v:restart:
capture_cases_abort_drops_pair:capture.v:abort_word,disable_word:the capture bus has given;stored by the pins, but the 128-bit copy;the capture bus has dropped
capture_cases_abort_keeps_request:capture.v:abort_word,disable_word:two cycles after CONTROL was cleared;capture request of job type
capture_cases_reset_keeps_request:capture.v:reset_word:after a core reset and before an enable
capture_cases_reg_reset_reaches_core:quarto_ace.v:reg_reset_word:during a case with register resets alone
capture_cases_reg_ack_kept:reg_port.v:reg_reset_word:register edges of reset;read held over the register reset
capture_cases_reset_sync_slow:reset_sync.v:reset_word:struck in the position
EOF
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
        positions=$(grep -E 'strikes, by cycle position: ' "$log" | sed 's/.*\] //' || true)
        released=$(grep -E 'first register access after the end of each reset' "$log" | sed 's/.*core cycles: //' || true)
        [ -z "$positions" ] || result="$result; $positions"
        [ -z "$released" ] || result="$result; first register access $released core cycles after the end of each reset"
    fi
    case $result in
        pass,*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    echo "case $case: $result, $seconds s"
done

[ "$failed" -eq 0 ] || fail "$failed of $total cases failed, logs in $work"
echo "CAPTURE CASES PASS: $total cases on both capture organizations, build $build_seconds s, runs $run_seconds s"
