#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "PROOF FAIL: $*"
    exit 1
}

source scripts/check_common.sh

# Each proof proofs/NAME.sby compares the RTL with a copy in which tests/cases/mutant_NAME.sed
# makes one surviving mutant, whose first line names the file that it changes. The copy's
# modules are prefixed mutant_. A proof named caught_* is the bad input: its mutant is one that
# the bench catches, and the proof must find a counterexample. Every miter of proofs/ is copied
# beside the proof, so that proofs of one module can share one. The SRAM models of sim/ are
# copied unchanged to models/.
rtl_files=$(ls rtl/*.v)
base=${PROOF_WORK:-build/proofs}
limit=${PROOF_TIMEOUT:-1200}
command -v sby > /dev/null || fail "sby not found"
if [ $# -gt 0 ]; then
    names="$*"
else
    names=$(ls proofs/*.sby 2>/dev/null | sed 's|proofs/\(.*\)\.sby|\1|')
fi
[ -n "$names" ] || fail "no proofs in proofs/"

passed=0
failed=0
for name in $names; do
    edit=tests/cases/mutant_$name.sed
    [ -f "proofs/$name.sby" ] || fail "proofs/$name.sby not found"
    [ -f "$edit" ] || fail "$edit not found"
    changed=$(sed -n '1s|^# rtl/\([A-Za-z0-9_]*\.v\)$|\1|p' "$edit")
    [ -n "$changed" ] || fail "$edit does not name the changed file on its first line"
    work=$base/$name
    rm -rf "$work"
    mkdir -p "$work/original"
    cp $rtl_files "$work/original/"
    patched_rtl "$edit" "$work/patched" "$changed"
    for file in $rtl_files; do
        [ "$(basename "$file")" = "$changed" ] || cmp -s "$file" "$work/patched/$(basename "$file")" \
            || fail "$edit also changes $file"
    done
    renamed_copy mutant_ "$work/mutant" $sources
    mkdir -p "$work/models"
    cp sim/*.v "$work/models/"
    cp "proofs/$name.sby" proofs/*.sv "$work/"

    start=$SECONDS
    status=0
    (cd "$work" && TMPDIR=/tmp timeout "$limit" nice sby -f -d run "$name.sby" > sby.log 2>&1) || status=$?
    seconds=$((SECONDS - start))
    result=$(awk 'NR == 1 { print $1 }' "$work/run/status" 2>/dev/null)
    [ "$status" -ne 124 ] || result="TIMEOUT"
    [ -n "$result" ] || result="ERROR"

    case $name in
        caught_*) expected=FAIL ;;
        *) expected=PASS ;;
    esac
    if [ "$result" = "$expected" ] && [ "$expected" = PASS ]; then
        echo "proof $name: PASS, the mutant of $changed changes no output ($seconds s)"
        passed=$((passed + 1))
    elif [ "$result" = "$expected" ]; then
        echo "proof $name: bad input refused, counterexample for the mutant of $changed ($seconds s)"
        passed=$((passed + 1))
    else
        echo "proof $name: $result where $expected was required ($seconds s), log in $work/sby.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] || fail "$failed of $((passed + failed)) proofs"
echo "PROOF PASS"
