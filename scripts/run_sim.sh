#!/bin/sh
# ============================================================================
# run_sim.sh    One check simulation with time-out and verdict
# ============================================================================

# The run passes only when the command exits 0 within its time limit and the last
# CHECK line of its log is CHECK PASS, with no CHECK FAIL anywhere.

log=$1
seconds=$2
shift 2
mkdir -p "$(dirname "$log")"

timeout "$seconds" "$@" > "$log" 2>&1
status=$?

grep -E '^(CHECK|FIGURE|note) ' "$log"
if [ $status -eq 124 ]; then
    echo "CHECK FAIL $(basename "$log" .log): time-out after $seconds s, log $log"
    exit 1
fi
if [ $status -ne 0 ]; then
    tail -15 "$log"
    echo "CHECK FAIL $(basename "$log" .log): exit status $status, log $log"
    exit 1
fi
if grep -q '^CHECK FAIL' "$log" || ! grep '^CHECK ' "$log" | tail -1 | grep -q '^CHECK PASS'; then
    tail -15 "$log"
    echo "CHECK FAIL $(basename "$log" .log): no closing CHECK PASS line, log $log"
    exit 1
fi
