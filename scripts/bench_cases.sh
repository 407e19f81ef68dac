#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "BENCH CASES FAIL: $*"
    exit 1
}

source scripts/check_common.sh

# Bad inputs of the sign-off bench's own cases: each edit of the RTL, with the file that it
# changes, the run that must fail on it and a message that the run must print.
rtl_files=$(ls rtl/*.v)
base=${CHECK_WORK:-build/quarto_ace/checks}/bench-cases
limit=${BENCH_CASES_TIMEOUT:-300}
[ -n "${SIM2:-}" ] || fail "no simulator command in SIM2"
[ -d tests/cases ] || fail "bench data tests/cases not found"
ulimit -c 0
rm -rf "$base"
mkdir -p "$base"
cell_models "$base"

caught=0
total=0
while IFS=: read -r name changed run message; do
    total=$((total + 1))
    work=$base/$name
    patched_rtl "tests/cases/$name.sed" "$work/rtl" "$changed"
    for file in tb/quarto_ace_tb.sv $sources sim/fakeram_256x64.v sim/fakeregfile_128x64.v \
        $rvt_files "$models/empty.v" "$base/cells_L.v" "$base/cells_SL.v"; do
        [ -f "$file" ] || fail "source $file not found"
        readlink -f "$file"
    done > "$work/files.f"
    simulator_template quarto_ace_tb "$work"
    build_bench "$work" 1800 > "$work/build.out"
    command=${run_template//\{plusargs\}/$run +period_ns=0.909}
    echo "$command" > "$work/run.command"
    status=0
    timeout "$limit" bash -c "$command" > "$work/run.log" 2>&1 || status=$?
    [ "$status" -ne 124 ] || fail "$name: the run timed out after $limit s, log in $work/run.log"
    first=$(grep -m1 -E '^(FAIL|%Error)' "$work/run.log" || true)
    if grep -q '^BENCH PASS' "$work/run.log"; then
        fail "$name: the bad input passed $run, log in $work/run.log"
    elif ! grep -q -- "$message" "$work/run.log"; then
        fail "$name: $run failed, but without '$message' (first: ${first:-none}), log in $work/run.log"
    fi
    echo "BENCH BAD INPUT CAUGHT: $name by $run: $first"
    caught=$((caught + 1))
done <<'EOF'
bench_capture_stall_follows_limit:job_arbiter.v:+test=stages +seed=12:capture stalled after STALL_LIMIT was raised
bench_abort_keeps_buffer_full:capture.v:+test=stages +seed=12:no cap_req within 5000 cycles of the enable
bench_disable_pair_counted:capture.v:+test=stages +seed=12:DROPPED after a disable
bench_request_number_skips_zero:job_arbiter.v:+test=stages +seed=12:follows 15
bench_sweep_not_aborted:job_arbiter.v:+test=stages +seed=12:no cap_req within 5000 cycles
bench_abort_misses_solve_wait:job_arbiter.v:+test=stages +seed=12:coef_valid for job
bench_abort_misses_first_store:solver.v:+test=stages +seed=12:SET_SEQ of job type
bench_abort_after_output_start:solver.v:+test=stages +seed=12:expected 00000008
bench_request_falls_late:capture.v:+test=stages +seed=12:expected from cycle
bench_first_without_valid:capture.v:+test=stages +seed=12:DROPPED
bench_first_cycle_pair_lost:capture.v:+test=stages +seed=12:DROPPED
bench_abort_lost_at_capture_start:job_arbiter.v:+test=stages +seed=12:expected PIM in cycle
bench_write_returns_data:reg_file.v:+test=single +seed=2:acknowledged with reg_rdata
EOF

echo "$caught of $total bad inputs caught"
echo "BENCH CASES PASS"
