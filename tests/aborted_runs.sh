#!/bin/sh
# ============================================================================
# aborted_runs.sh    Release 2.2 bench runs with verdicts and times
# ============================================================================

# The make target sets ABORTED_SRC, WORK, CELLS, RTL, LIMIT and SIMULATE.
# Each argument is one run, a test name with its seed after a colon.

set -u
root=$(pwd)
failed=0

if [ $# -eq 0 ]; then
    echo "CHECK FAIL aborted-bench: no runs"
    exit 1
fi
for path in "$ABORTED_SRC/rtl" "$ABORTED_SRC/model" "$ABORTED_SRC/tb" "$CELLS"; do
    if [ ! -e "$path" ]; then
        echo "CHECK FAIL aborted-bench: $path is missing"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rm -rf "$WORK"
mkdir -p "$WORK"
{
    cat "$CELLS"
    for file in $RTL model/ssr_model.sv tb/ssr_tb_stim.sv tb/ssr_tb.sv; do
        echo "$ABORTED_SRC/$file"
    done
} | while read -r file; do
    case $file in
        /*) echo "$file" ;;
        *)  echo "$root/$file" ;;
    esac
done > "$WORK/bench.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

for run in "$@"; do
    test=${run%%:*}
    plusargs="+test=$test"
    name=$test
    case $run in
        *:*) plusargs="$plusargs +seed=${run#*:}"; name=$test${run#*:} ;;
    esac
    log=$WORK/$name.log
    start=$(date +%s.%N)
    (cd "$WORK" && timeout "$LIMIT" $SIMULATE $plusargs) > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) $start" | awk '{ printf "%.1f", $1 - $2 }')
    if grep -q '^BENCH FAIL' "$log"; then
        verdict=fail
    elif [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
        verdict=pass
    else
        verdict="no verdict, exit status $status"
    fi
    echo "bench $plusargs: $verdict in $seconds s"
    if [ "$verdict" != pass ]; then
        grep '^BENCH FAIL' "$log" | head -3
        echo "log $log"
        failed=$((failed + 1))
    fi
done

if [ $failed -ne 0 ]; then
    echo "CHECK FAIL aborted-bench: $failed of $# runs did not pass"
    exit 1
fi
echo "CHECK PASS aborted-bench: $# of $# runs pass"
