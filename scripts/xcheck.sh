#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "XCHECK FAIL: $*"
    exit 1
}

source scripts/check_common.sh

design=${1:-}
[ -n "$design" ] || fail "no design given (rtl, bad or a netlist)"
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
capture_settings

# bad input: the RTL with the reset of cap_req_id removed must fail
if [ "$design" = bad ]; then
    work=${CHECK_WORK:-build/quarto_ace/checks}/xcheck-bad
    rm -rf "$work"
    patched_rtl tests/cases/check_xcheck_reset.sed "$work/rtl" capture.v
    status=0
    RTL_FILES=$sources CHECK_WORK=$work "$0" rtl > "$work/check.log" 2>&1 || status=$?
    cat "$work/check.log"
    if [ "$status" -ne 0 ] && grep -q '^XCHECK unknown cap_req_id' "$work/check.log"; then
        echo "XCHECK BAD INPUT CAUGHT: check_xcheck_reset"
        exit 0
    fi
    fail "the RTL without the reset of cap_req_id was not caught"
fi

[ -n "${SIM4:-}" ] || fail "no simulator command in SIM4"
seed=${SEED:-1}

if [ "$design" = rtl ]; then
    name=rtl
else
    [ -f "$design" ] || fail "netlist $design not found"
    name=$(basename "$design" .v)
fi
work=${CHECK_WORK:-build/quarto_ace/checks}/xcheck-$name
rm -rf "$work"
mkdir -p "$work"

cell_models "$work"

# file list, with the capture word for the RTL
if [ "$design" = rtl ]; then
    sources=$rtl_files
    defines=$capture_define
else
    sources=$design
    defines=""
fi
{
    [ -z "$defines" ] || echo "$defines"
    for file in tb/xcheck_tb.sv $sources sim/*.v $rvt_files "$models/empty.v" "$work/cells_L.v" "$work/cells_SL.v"; do
        [ -f "$file" ] || fail "source $file not found"
        readlink -f "$file"
    done
} > "$work/files.f"

# simulation
command=${SIM4//\{files\}/$work/files.f}
command=${command//\{top\}/xcheck_tb}
command=${command//\{seed\}/$seed}
echo "$command" > "$work/command"
status=0
timeout "${XCHECK_TIMEOUT:-1200}" bash -c "$command" > "$work/sim.log" 2>&1 || status=$?

grep -E '^XCHECK|reg_clk phase' "$work/sim.log" | head -40 || true
[ "$status" -ne 124 ] || fail "simulation timed out, log in $work/sim.log"
if grep -q '^XCHECK FAIL' "$work/sim.log"; then
    fail "unknown control output on $name, log in $work/sim.log"
fi
[ "$status" -eq 0 ] || { tail -20 "$work/sim.log"; fail "simulator exit $status on $name, log in $work/sim.log"; }
grep -q '^XCHECK PASS' "$work/sim.log" || fail "no verdict in $work/sim.log"
echo "XCHECK PASS: $name"
