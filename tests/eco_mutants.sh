#!/bin/sh
# ============================================================================
# eco_mutants.sh    IDLE mutants against the patched testbench
# ============================================================================

# The make target sets ECO_SRC, WORK, CELLS, RTL, LIMIT and SIMULATE. The
# simulator reads bench.f in the folder of each run. Each mutant patch names
# the bench runs that must catch it on a line "Runs: test ...".

set -u
root=$(pwd)
failed=0

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# copy(folder): the patched sources and their file list
copy() {
    rm -rf "$1"
    mkdir -p "$1"
    cp -r "$ECO_SRC/rtl" "$ECO_SRC/model" "$ECO_SRC/tb" "$1/"
    while read -r file; do
        case $file in
            /*) echo "$file" ;;
            *)  echo "$root/$file" ;;
        esac
    done < "$CELLS" > "$1/bench.f"
    for file in $RTL model/ssr_model.sv tb/ssr_tb_stim.sv tb/ssr_tb.sv; do
        echo "$1/$file" >> "$1/bench.f"
    done
}

# run(folder, test): prints pass, fail or none, the last for a run with no verdict
run() {
    log=$1/$2.log
    (cd "$1" && timeout "$LIMIT" $SIMULATE +test="$2") > "$log" 2>&1
    status=$?
    if grep -q '^BENCH FAIL' "$log"; then
        echo fail
    elif [ $status -eq 0 ] && [ "$(grep '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
        echo pass
    else
        echo none
    fi
}

runs_of() {
    sed -n 's/^Runs: //p' "$1"
}

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

if [ $# -eq 0 ]; then
    echo "CHECK FAIL eco-mutants: no mutant patches"
    exit 1
fi
for path in "$ECO_SRC/rtl" "$ECO_SRC/model" "$ECO_SRC/tb" "$CELLS"; do
    if [ ! -e "$path" ]; then
        echo "CHECK FAIL eco-mutants: $path is missing"
        exit 1
    fi
done

tests=""
for mutant in "$@"; do
    if [ -z "$(runs_of "$mutant")" ]; then
        echo "CHECK FAIL eco-mutants: $mutant names no runs"
        exit 1
    fi
    tests="$tests $(runs_of "$mutant")"
done
tests=$(echo $tests | tr ' ' '\n' | sort -u)

copy "$WORK/unmutated"
for test in $tests; do
    verdict=$(run "$WORK/unmutated" "$test")
    echo "unmutated test=$test: $verdict"
    if [ "$verdict" != pass ]; then
        tail -5 "$WORK/unmutated/$test.log"
        echo "CHECK FAIL eco-mutants: the patched sources fail test=$test, log $WORK/unmutated/$test.log"
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------

for mutant in "$@"; do
    name=$(basename "$mutant" .patch)
    folder=$WORK/$name
    copy "$folder"
    if ! patch -p1 -s -d "$folder" < "$mutant"; then
        echo "mutant $name: does not apply"
        failed=$((failed + 1))
        continue
    fi
    result=survived
    for test in $(runs_of "$mutant"); do
        verdict=$(run "$folder" "$test")
        if [ "$verdict" = fail ]; then
            result="caught by test=$test"
            break
        fi
        if [ "$verdict" = none ]; then
            result="no verdict from test=$test, log $folder/$test.log"
            break
        fi
    done
    echo "mutant $name: $result"
    case $result in
        caught*) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "CHECK FAIL eco-mutants: $failed of $# mutants not caught"
    exit 1
fi
echo "CHECK PASS eco-mutants: $# of $# mutants caught"
