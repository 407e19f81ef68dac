#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

source scripts/check_common.sh

netlist=${1:-}
[ -n "$netlist" ] || fail "no netlist given (a netlist or bad)"

# bad inputs: a chain cut in the netlist, and a flop whose scan enable is tied low
if [ "$netlist" = bad ]; then
    work=${CHECK_WORK:-build/quarto_ace/checks}/scan-bad
    rm -rf "$work"
    mkdir -p "$work"
    caught=0
    for case in check_scan_link:'^SCAN FAIL: chain 4: broken' check_scan_enable:'^SCAN chain 6 bit'; do
        name=${case%%:*}
        status=0
        CHECK_WORK=$work "$0" "tests/cases/$name.v" > "$work/$name.log" 2>&1 || status=$?
        cat "$work/$name.log"
        if [ "$status" -ne 0 ] && grep -q "${case#*:}" "$work/$name.log"; then
            echo "SCAN BAD INPUT CAUGHT: $name"
            caught=$((caught + 1))
        else
            echo "SCAN BAD INPUT MISSED: $name"
        fi
    done
    [ "$caught" -eq 2 ] || fail "a bad netlist was not caught"
    exit 0
fi

[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -n "${SIM4:-}" ] || fail "no simulator command in SIM4"
seed=${SEED:-1}
work=${CHECK_WORK:-build/quarto_ace/checks}/scan-$(basename "$netlist" .v)
rm -rf "$work"
mkdir -p "$work"

cell_models "$work"
model_files="sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v $rvt_files $models/empty.v $work/cells_L.v $work/cells_SL.v"

# chains from the netlist
status=0
python3 scripts/scan_shift.py "$netlist" $model_files \
    --package "$work/scan_chains.sv" --list "$work/chains.txt" > "$work/chains.log" 2>&1 || status=$?
cat "$work/chains.log"
[ "$status" -eq 0 ] || fail "chains of $netlist could not be traced"

# shift simulation
{
    echo "$work/scan_chains.sv"
    for file in tb/scan_shift_tb.sv "$netlist" $model_files; do
        readlink -f "$file"
    done
} > "$work/files.f"
command=${SIM4//\{files\}/$work/files.f}
command=${command//\{top\}/scan_shift_tb}
command=${command//\{seed\}/$seed}
echo "$command" > "$work/command"
status=0
timeout "${SCAN_TIMEOUT:-3600}" bash -c "$command" > "$work/sim.log" 2>&1 || status=$?

grep -E '^SCAN' "$work/sim.log" | head -40 || true
[ "$status" -ne 124 ] || fail "simulation timed out, log in $work/sim.log"
if grep -q '^SCAN FAIL' "$work/sim.log"; then
    fail "shift through $netlist failed, log in $work/sim.log"
fi
[ "$status" -eq 0 ] || { tail -20 "$work/sim.log"; fail "simulator exit $status, log in $work/sim.log"; }
grep -q '^SCAN PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "SCAN PASS: $netlist"
