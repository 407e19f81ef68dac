#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "MACRO CLOCK FAIL: $*"
    exit 1
}

source scripts/check_common.sh

design=${1:-}
[ -n "$design" ] || fail "no design given (rtl, bad or a netlist)"
rtl_files=${RTL_FILES:-$(ls rtl/*.v)}
base=${CHECK_WORK:-build/quarto_ace/checks/macro-clock}
capture_settings

# SRAM clock pins: the clk of each capture RAM (1,024 pairs of 64 bits in RAMs of 256 words)
# and the rclk and wclk of each of the six lane banks
capture_rams=$((1024 * 64 / capture_word / 256))
pins=$((capture_rams + 12))

# bad inputs: the RTL with the write clock gate of every bank held open must fail at the six
# wclk pins, and at 128-bit capture words the RTL with the gate of each capture RAM held open at
# its two clk pins
if [ "$design" = bad ]; then
    cases="check_macro_clock_open:bank_ram.v:wclk:6"
    if [ "$capture_word" = 128 ]; then
        cases="$cases check_macro_clock_capture_open:capture_ram_wide.v:clk:2"
    fi
    for entry in $cases; do
        IFS=: read -r name changed clock count <<< "$entry"
        work=$base/bad/$name
        rm -rf "$work"
        patched_rtl "tests/cases/$name.sed" "$work/sources" "$changed"
        status=0
        RTL_FILES=$sources CHECK_WORK=$work "$0" rtl > "$work/check.log" 2>&1 || status=$?
        cat "$work/check.log"
        named=$(grep -c "^MACRO CLOCK MISMATCH .* $clock:" "$work/check.log" || true)
        others=$(grep '^MACRO CLOCK MISMATCH' "$work/check.log" | grep -vc " $clock:" || true)
        if [ "$status" -ne 0 ] && [ "$named" -eq "$count" ] && [ "$others" -eq 0 ] \
            && grep -q "^MACRO CLOCK FAIL: edges differ from enabled cycles at $count of $pins pins: " "$work/check.log"; then
            echo "MACRO CLOCK BAD INPUT CAUGHT: $name"
        else
            fail "the bad input $name was not caught at its $count $clock pins"
        fi
    done
    exit 0
fi

[ -n "${SIM2:-}" ] || fail "no simulator command in SIM2"

if [ "$design" = rtl ]; then
    name=rtl
    sources=$rtl_files
    defines=$capture_define
else
    [ -f "$design" ] || fail "netlist $design not found"
    name=$(basename "$design" .v)
    sources=$design
    defines=""
fi
work=$base/$name
rm -rf "$work"
mkdir -p "$work"

cell_models "$work"

# file list
{
    [ -z "$defines" ] || echo "$defines"
    for file in tb/quarto_ace_tb.sv tb/macro_clock_count.sv $sources \
        sim/fakeram_256x64.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v \
        $rvt_files "$models/empty.v" "$work/cells_L.v" "$work/cells_SL.v"; do
        [ -f "$file" ] || fail "source $file not found"
        readlink -f "$file"
    done
} > "$work/files.f"

# workload run at the speed grade's core period
[ -n "${CORE_PERIOD_PS:-}" ] || fail "no core period given (CORE_PERIOD_PS)"
period=$(python3 -c "print(float('$CORE_PERIOD_PS') / 1000)") || fail "core period $CORE_PERIOD_PS is not a number"
command=${SIM2//\{files\}/$work/files.f}
command=${command//\{top\}/quarto_ace_tb}
command=${command//\{build\}/$work/obj}
command=${command//\{plusargs\}/+test=workload +period_ns=$period}
echo "$command" > "$work/command"
start=$SECONDS
status=0
timeout "${MACRO_CLOCK_TIMEOUT:-1200}" bash -c "$command" > "$work/sim.log" 2>&1 || status=$?
seconds=$((SECONDS - start))

grep -E '^MACRO CLOCK ERROR|^BENCH' "$work/sim.log" | head -40 || true
[ "$status" -ne 124 ] || fail "simulation timed out after $seconds s, log in $work/sim.log"
[ "$status" -eq 0 ] || { tail -20 "$work/sim.log"; fail "simulator exit $status on $name, log in $work/sim.log"; }
python3 scripts/macro_clock.py "$work/sim.log" --design "$name" --pins "clk=$capture_rams,rclk=6,wclk=6"
echo "MACRO CLOCK build and run: $seconds s"
