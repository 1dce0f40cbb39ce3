#!/bin/sh
# Project test suite: every step runs, and the summary line counts them
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
# The sign-off's bench, coverage and mutants runs are independent simulations: give them the
# cores that the flow beside them leaves (at least 4, at most 8), unless SIGNOFF_JOBS is set
cores=$(nproc 2>/dev/null || echo 4)
jobs_default=$((cores - threads))
[ "$jobs_default" -lt 4 ] && jobs_default=4
[ "$jobs_default" -gt 8 ] && jobs_default=8
signoff_jobs=${SIGNOFF_JOBS:-$jobs_default}
log_dir=build/test
mkdir -p "$log_dir"
rm -f "$log_dir/signoff_function.status"
passed=0
failed=0
failures=""

step() {
    name=$1
    shift
    start=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log_dir/$name.log:"
        tail -15 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# Reference model and its vectors
step model make -C model check

# Proofs for mutants that no test can catch
step mutant_proofs make mutant_proofs

# Unit benches
for unit in front back infra filter; do
    step "unit_$unit" make -C tests/unit/$unit
done

# Top-level bench, mutants and coverage through sign-off: the longest step, so it runs in the
# background beside the steps below, in its own output folder, and is counted at the end
sig_start=$(date +%s)
( signoff run signoff/attitude_engine.toml -j "$signoff_jobs" --only lock,design,bench,coverage,mutants \
      --out build/signoff_ci > "$log_dir/signoff_function.log" 2>&1
  echo $? > "$log_dir/signoff_function.status" ) &
sig_pid=$!

# Four-state reset simulation
step reset_x make -C tb reset-x

# Root clock gate rules in the four-state simulator
step clock_rules_idle make -C tb bench TEST=idle
step clock_rules_mbist make -C tb bench TEST=mbist ARGS=+cov_fault=1:200:9:1
step clock_rules_page_switch make -C tb bench TEST=page_switch
step clock_rules_late_words make -C tb bench TEST=epoch_rules_late_words_gates

# Flow through placement with its design checks, equivalence, floorplan and early sign-off
step flow env THREADS="$threads" sh .ci/flow.sh

# Scan shift, four-state reset and MBIST on the placed netlist
step gatesim make gatesim_checks NETLIST=build/flow/7_detail_place.v

# Collect the background sign-off step; a missing status counts as a failure
wait "$sig_pid"
sig_status=$(cat "$log_dir/signoff_function.status" 2>/dev/null || echo missing)
if [ "$sig_status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS  signoff_function ($(( $(date +%s) - sig_start )) s, in the background)"
else
    failed=$((failed + 1))
    failures="$failures signoff_function"
    echo "FAIL  signoff_function (status $sig_status), last lines of $log_dir/signoff_function.log:"
    tail -15 "$log_dir/signoff_function.log" | sed 's/^/      /'
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
