#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "LOCKSTEP FAIL: $*"
    exit 1
}

source scripts/check_common.sh

design=${1:-}
[ -n "$design" ] || fail "no design given (rtl or bad)"
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
base=${CHECK_WORK:-build/quarto_ace/checks}
[ -n "${CORE_PERIOD_PS:-}" ] || fail "no core period in CORE_PERIOD_PS"
[[ $CORE_PERIOD_PS =~ ^[1-9][0-9]*$ ]] || fail "CORE_PERIOD_PS is $CORE_PERIOD_PS, not a whole number of ps"
capture_settings

# bad inputs, each of which must give a mismatch: waiting and abandon_recorded moved onto the
# solver's gated clock, ABANDONED's held bits set by abandon_recorded ahead of a clearing write,
# and at 128-bit capture words the wide RAM wrapper returning the other half of the word
if [ "$design" = bad ]; then
    cases="check_lockstep_waiting_gated:solver_coef_port.v check_lockstep_abandoned_priority:reg_file.v"
    if [ "$capture_word" = 128 ]; then
        cases="$cases check_lockstep_half_swapped:capture_ram_wide.v"
    fi
    for case in $cases; do
        name=${case%%:*}
        work=$base/lockstep-bad/$name
        rm -rf "$work"
        patched_rtl "tests/cases/$name.sed" "$work/rtl" "${case##*:}"
        status=0
        RTL_FILES=$sources CHECK_WORK=$work "$0" rtl > "$work/check.log" 2>&1 || status=$?
        cat "$work/check.log"
        caught=$(grep -c '^run [0-9]* (.*): mismatch, first ' "$work/check.log" || true)
        if [ "$status" -ne 0 ] && [ "$caught" -gt 0 ] \
            && grep -q '^LOCKSTEP FAIL: [0-9]* of [0-9]* runs with a mismatch' "$work/check.log"; then
            echo "LOCKSTEP BAD INPUT CAUGHT: $name, mismatch in $caught runs"
        else
            fail "the bad input $name was not caught"
        fi
    done
    exit 0
fi

[ "$design" = rtl ] || fail "unknown design $design (rtl or bad)"
[ -n "${SIM2:-}" ] || fail "no simulator command in SIM2"
period=$(python3 -c "print($CORE_PERIOD_PS / 1000)")
work=$base/lockstep-rtl-$CORE_PERIOD_PS
rm -rf "$work"
mkdir -p "$work"

# The reference is release 1.2 at 64-bit capture words, for the coefficient port that release
# 1.3 changed, and release 1.4 at 128-bit words, against which every register that the register
# port reads is compared as well.
reference=${LOCKSTEP_REFERENCE:-$(if [ "$capture_word" = 128 ]; then echo 010ccd7; else echo fcd69be; fi)}
case $reference in
    fcd69be) reference_name="release 1.2" ;;
    010ccd7) reference_name="release 1.4" ;;
    *) reference_name="commit $reference" ;;
esac
lockstep_plusargs="+lockstep_reference='$reference_name'"
if [ "$reference" != fcd69be ]; then
    lockstep_plusargs="$lockstep_plusargs +lockstep_registers"
fi
if [ "$capture_word" = 128 ]; then
    lockstep_plusargs="$lockstep_plusargs +lockstep_held_pairs"
fi
echo "reference: $reference_name ($reference), current RTL with $capture_define"
command -v git > /dev/null || fail "git not found, so $reference_name cannot be read"
git rev-parse -q --verify "$reference^{commit}" > /dev/null 2>&1 || fail "commit $reference of $reference_name is not in this checkout"
mkdir -p "$work/release"
reference_files=""
for file in $(git ls-tree --name-only "$reference" rtl/ | grep '\.v$'); do
    git show "$reference:$file" > "$work/release/$(basename "$file")" || fail "git show $reference:$file failed"
    reference_files="$reference_files $work/release/$(basename "$file")"
done
[ -n "$reference_files" ] || fail "no RTL in commit $reference"

# Both copies get their own module names, so that the two designs can be elaborated side by
# side.
renamed_copy lockstep_new_ "$work/current" $rtl_files
current_copies=$copies
renamed_copy lockstep_old_ "$work/reference" $reference_files
reference_copies=$copies

cell_models "$work"

# file list
{
    echo "$capture_define"
    for file in tb/quarto_ace_tb.sv tb/quarto_ace_lockstep.sv $current_copies $reference_copies \
        sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
        $rvt_files "$models/empty.v" "$work/cells_L.v" "$work/cells_SL.v"; do
        [ -f "$file" ] || fail "source $file not found"
        readlink -f "$file"
    done
} > "$work/files.f"
[ -d tests/cases ] || fail "bench data tests/cases not found"

simulator_template quarto_ace_tb "$work"

# the simulator can abort at the first $error, and no core file must be left in the checkout
ulimit -c 0
build_bench "$work" "${LOCKSTEP_BUILD_TIMEOUT:-1800}"

# bench runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "no bench runs in design.json"
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"

# No bench run resets the core while a pair is held, so at 128-bit capture words two more runs
# of the core reset test do, with seeds at which the reset falls after an even pair. No seed of
# the bench was found to meet a held pair at an abort or a disable, so the capture-path bench's
# abort and disable cases run in lockstep as well, further below.
if [ "$capture_word" = 128 ]; then
    runs+=("+test=reset_core +seed=13" "+test=reset_core +seed=14")
fi
held_aborts=0
held_disables=0
held_resets=0
failed=0
mismatched=0
run_seconds=0
for index in "${!runs[@]}"; do
    number=$((index + 1))
    plusargs="${runs[$index]} +period_ns=$period $lockstep_plusargs"
    log=$work/run-$number.log
    command=${run_template//\{plusargs\}/$plusargs}
    echo "$command" > "$work/run-$number.command"
    start=$SECONDS
    status=0
    timeout "${LOCKSTEP_TIMEOUT:-900}" bash -c "$command" > "$log" 2>&1 || status=$?
    seconds=$((SECONDS - start))
    run_seconds=$((run_seconds + seconds))

    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    summary=$(grep -E '^LOCKSTEP compared [0-9]+ core cycles and [0-9]+ register cycles' "$log" | tail -1 || true)
    first=$(grep -m1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^LOCKSTEP MISMATCH //' || true)
    if [ -n "$first" ]; then
        result="mismatch, first $first"
        mismatched=$((mismatched + 1))
    elif [ "$status" -eq 124 ]; then
        result="timed out"
    elif [ -z "$verdict" ]; then
        result="no bench verdict"
    elif [ "$verdict" != "BENCH PASS" ]; then
        result="bench failed, first $(grep -m1 '^FAIL ' "$log" | sed 's/^FAIL //' || true)"
    elif [ "$status" -ne 0 ]; then
        result="simulator exit $status"
    elif [[ ! $summary =~ ^LOCKSTEP\ compared\ [1-9][0-9]*\ core\ cycles\ and\ [1-9][0-9]*\ register\ cycles,\ 0\ with ]]; then
        result="no comparison (${summary:-no summary})"
    else
        activity=$(grep -E '^LOCKSTEP activity: ' "$log" | tail -1 || true)
        result="pass, ${summary#LOCKSTEP compared }; ${activity#LOCKSTEP activity: }"
        held=$(grep -E '^LOCKSTEP held pairs: ' "$log" | tail -1 || true)
        if [[ $held =~ ^LOCKSTEP\ held\ pairs:\ abort\ ([0-9]+),\ disable\ ([0-9]+),\ .*core\ reset\ ([0-9]+)$ ]]; then
            result="$result; held pairs ${held#LOCKSTEP held pairs: }"
            held_aborts=$((held_aborts + BASH_REMATCH[1]))
            held_disables=$((held_disables + BASH_REMATCH[2]))
            held_resets=$((held_resets + BASH_REMATCH[3]))
        elif [ "$capture_word" = 128 ]; then
            result="unparsed held pairs: ${held:-none}"
        fi
    fi
    case $result in
        pass,*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    echo "run $number (${runs[$index]}): $result, $seconds s"
done

total=${#runs[@]}

# The capture-path bench drives both capture organizations, each through the lockstep against
# the reference, and its abort and disable cases strike with a pair held.
if [ "$capture_word" = 128 ]; then
    cases_work=$work/capture-cases
    mkdir -p "$cases_work"
    {
        echo "$capture_define"
        echo "+define+CAPTURE_CASES_LOCKSTEP"
        for file in tb/capture_cases_tb.sv tb/quarto_ace_lockstep.sv $current_copies $reference_copies \
            sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
            $rvt_files "$models/empty.v" "$work/cells_L.v" "$work/cells_SL.v"; do
            [ -f "$file" ] || fail "source $file not found"
            readlink -f "$file"
        done
    } > "$cases_work/files.f"
    bench_build_seconds=$build_seconds
    simulator_template capture_cases_tb "$cases_work"
    build_bench "$cases_work" "${LOCKSTEP_BUILD_TIMEOUT:-1800}"
    build_seconds=$((bench_build_seconds + build_seconds))
    for case in abort disable abort_word disable_word; do
        total=$((total + 1))
        plusargs="+case=$case +period_ns=$period $lockstep_plusargs"
        log=$cases_work/$case.log
        command=${run_template//\{plusargs\}/$plusargs}
        echo "$command" > "$cases_work/$case.command"
        start=$SECONDS
        status=0
        timeout "${LOCKSTEP_TIMEOUT:-900}" bash -c "$command" > "$log" 2>&1 || status=$?
        seconds=$((SECONDS - start))
        run_seconds=$((run_seconds + seconds))

        verdict=$(grep -E '^CAPTURE CASES (PASS|FAIL)$' "$log" | tail -1 || true)
        summaries=$(grep -cE '^LOCKSTEP compared [1-9][0-9]* core cycles and [1-9][0-9]* register cycles, 0 with' "$log" || true)
        first=$(grep -m1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^LOCKSTEP MISMATCH //' || true)
        held=$(grep -E '^LOCKSTEP held pairs: ' "$log" | tail -1 || true)
        if [ -n "$first" ]; then
            result="mismatch, first $first"
            mismatched=$((mismatched + 1))
        elif [ "$status" -eq 124 ]; then
            result="timed out"
        elif [ -z "$verdict" ]; then
            result="no bench verdict"
        elif [ "$verdict" != "CAPTURE CASES PASS" ]; then
            result="bench failed, first $(grep -m1 '^FAIL ' "$log" | sed 's/^FAIL //' || true)"
        elif [ "$status" -ne 0 ]; then
            result="simulator exit $status"
        elif [ "$summaries" -ne 2 ]; then
            result="no comparison in both capture organizations"
        elif [[ ! $held =~ ^LOCKSTEP\ held\ pairs:\ abort\ ([0-9]+),\ disable\ ([0-9]+),\ .*core\ reset\ ([0-9]+)$ ]]; then
            result="unparsed held pairs: ${held:-none}"
        else
            held_aborts=$((held_aborts + BASH_REMATCH[1]))
            held_disables=$((held_disables + BASH_REMATCH[2]))
            held_resets=$((held_resets + BASH_REMATCH[3]))
            result="pass, both capture organizations compared; held pairs ${held#LOCKSTEP held pairs: }"
        fi
        case $result in
            pass,*) ;;
            *) failed=$((failed + 1)) ;;
        esac
        echo "capture-path case $case: $result, $seconds s"
    done
fi

if [ "$failed" -ne 0 ]; then
    [ "$mismatched" -eq 0 ] || fail "$mismatched of $total runs with a mismatch at $CORE_PERIOD_PS ps, $((failed - mismatched)) other failures, logs in $work"
    fail "$failed of $total runs failed at $CORE_PERIOD_PS ps, logs in $work"
fi

# each way of meeting a held pair must be seen at least once
if [ "$capture_word" = 128 ]; then
    missing=""
    [ "$held_aborts" -gt 0 ] || missing="$missing abort"
    [ "$held_disables" -gt 0 ] || missing="$missing disable"
    [ "$held_resets" -gt 0 ] || missing="$missing core-reset"
    [ -z "$missing" ] || fail "held-pair count zero for:$missing (aborts $held_aborts, disables $held_disables, core resets $held_resets), logs in $work"
    echo "held pairs met: aborts $held_aborts, disables $held_disables, core resets $held_resets"
fi
echo "LOCKSTEP PASS: $total runs at $CORE_PERIOD_PS ps, current RTL against $reference_name ($reference), build $build_seconds s, runs $run_seconds s"
