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

# bad inputs, each of which must give a mismatch: waiting and abandon_recorded moved onto the
# solver's gated clock, and ABANDONED's held bits set by abandon_recorded ahead of a clearing write
if [ "$design" = bad ]; then
    for case in check_lockstep_waiting_gated:solver_coef_port.v check_lockstep_abandoned_priority:reg_file.v; do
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

# release 1.2
reference=fcd69be
command -v git > /dev/null || fail "git not found, so release 1.2 cannot be read"
git rev-parse -q --verify "$reference^{commit}" > /dev/null 2>&1 || fail "commit $reference of release 1.2 is not in this checkout"
mkdir -p "$work/release"
reference_files=""
for file in $(git ls-tree --name-only "$reference" rtl/ | grep '\.v$'); do
    git show "$reference:$file" > "$work/release/$(basename "$file")" || fail "git show $reference:$file failed"
    reference_files="$reference_files $work/release/$(basename "$file")"
done
[ -n "$reference_files" ] || fail "no RTL in commit $reference"

# Both copies get their own module names, so that the two designs can be elaborated side by
# side. Only module headers and instantiations are renamed, and a missed instance leaves a
# module that no file defines, which stops the build.
renamed_copy() {
    local prefix=$1 folder=$2 names name file
    shift 2
    mkdir -p "$folder"
    names=$(sed -n 's/^module \([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$@")
    [ -n "$names" ] || fail "no modules in $*"
    for name in $names; do
        echo "s/^module $name\\b/module $prefix$name/"
        echo "s/^\\(\\s*\\)$name\\(\\s*#\\|\\s\\+[A-Za-z_][A-Za-z0-9_]*\\s*(\\)/\\1$prefix$name\\2/"
    done > "$folder.sed"
    copies=""
    for file in "$@"; do
        [ -f "$file" ] || fail "source $file not found"
        sed -f "$folder.sed" "$file" > "$folder/$(basename "$file")"
        copies="$copies $folder/$(basename "$file")"
    done
}

renamed_copy lockstep_new_ "$work/current" $rtl_files
current_copies=$copies
renamed_copy lockstep_old_ "$work/reference" $reference_files
reference_copies=$copies

cell_models "$work"

# file list
{
    for file in tb/quarto_ace_tb.sv tb/quarto_ace_lockstep.sv $current_copies $reference_copies \
        sim/fakeram_256x64.v sim/fakeregfile_128x64.v $rvt_files "$models/empty.v" "$work/cells_L.v" "$work/cells_SL.v"; do
        [ -f "$file" ] || fail "source $file not found"
        readlink -f "$file"
    done
} > "$work/files.f"
[ -d tests/cases ] || fail "bench data tests/cases not found"

# The template builds and then runs. When its last step is the run, the build is done once
# and the runs reuse the binary, otherwise every run builds again.
template=${SIM2//\{files\}/$work/files.f}
template=${template//\{top\}/quarto_ace_tb}
template=${template//\{build\}/$work/obj}
build_command=""
run_template=$template
if [[ $template == *" && "* ]] && [[ ${template##* && } == *"{plusargs}"* ]] \
    && [[ ${template% && *} != *"{plusargs}"* ]]; then
    build_command=${template% && *}
    run_template=${template##* && }
fi

# the simulator can abort at the first $error, and no core file must be left in the checkout
ulimit -c 0
build_seconds=0
if [ -n "$build_command" ]; then
    echo "$build_command" > "$work/build_command"
    start=$SECONDS
    status=0
    timeout "${LOCKSTEP_BUILD_TIMEOUT:-1800}" bash -c "$build_command" > "$work/build.log" 2>&1 || status=$?
    build_seconds=$((SECONDS - start))
    [ "$status" -ne 124 ] || fail "build timed out after $build_seconds s, log in $work/build.log"
    [ "$status" -eq 0 ] || { tail -20 "$work/build.log"; fail "build exit $status, log in $work/build.log"; }
    echo "build: $build_seconds s"
fi

# bench runs
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "no bench runs in design.json"
[ "${#runs[@]}" -gt 0 ] || fail "no bench runs in design.json"
failed=0
mismatched=0
run_seconds=0
for index in "${!runs[@]}"; do
    number=$((index + 1))
    plusargs="${runs[$index]} +period_ns=$period"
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
    fi
    case $result in
        pass,*) ;;
        *) failed=$((failed + 1)) ;;
    esac
    echo "run $number (${runs[$index]}): $result, $seconds s"
done

if [ "$failed" -ne 0 ]; then
    [ "$mismatched" -eq 0 ] || fail "$mismatched of ${#runs[@]} runs with a mismatch at $CORE_PERIOD_PS ps, $((failed - mismatched)) other failures, logs in $work"
    fail "$failed of ${#runs[@]} runs failed at $CORE_PERIOD_PS ps, logs in $work"
fi
echo "LOCKSTEP PASS: ${#runs[@]} runs at $CORE_PERIOD_PS ps, current RTL against release 1.2 ($reference), build $build_seconds s, runs $run_seconds s"
