#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
OUT=${1:-build/meco-keepout}
OPENROAD=${OPENROAD:-openroad}
PROCS=meco/keep_outs.tcl
mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
failed=0

run_test() {
    local name=$1 procs=$2
    rm -f "$OUT/$name.txt"
    MECO_KEEP_OUT_PROCS=$procs MECO_KEEP_OUTS=$OUT/$name.txt \
        "$OPENROAD" -no_splash -exit -threads 1 tests/cases/meco_keepout.tcl > "$OUT/$name.log" 2>&1
}

# Replace exactly one line of the procs in a copy, or stop when the line
# is gone or appears twice, so that a change to the procs cannot leave the
# copy good.
bad_copy() {
    local name=$1 old=$2 new=$3 count
    count=$(grep -c -- "$old" $PROCS)
    if [ "$count" != 1 ]; then
        echo "FAIL: $name: the line to change appears $count times in $PROCS, expected once"
        return 1
    fi
    sed "s/$old/$new/" $PROCS > "$OUT/$name.tcl"
}

# GOOD PROCS

if run_test good $PROCS && grep -qx 'meco keep-out check: PASS' "$OUT/good.log"; then
    echo "good: PASS"
else
    echo "FAIL: good: the test failed on $PROCS (see $OUT/good.log)"
    failed=1
fi
grep -E '^(meco check|meco keep-out check|FAIL):' "$OUT/good.log" | sed 's/^/  /'

# BAD COPIES

# Each copy must fail the test with the expected line missing.
bad_case() {
    local name=$1 old=$2 new=$3 missing=$4
    bad_copy "$name" "$old" "$new" || { failed=1; return; }
    if run_test "$name" "$OUT/$name.tcl"; then
        echo "FAIL: $name: the test passed on the bad copy"
        failed=1
    elif grep -qxF "FAIL: line not printed: $missing" "$OUT/$name.log"; then
        echo "$name: failed as expected"
    else
        echo "FAIL: $name: the test failed without the expected line (see $OUT/$name.log)"
        failed=1
    fi
    grep -E '^(meco check|meco keep-out check|FAIL):' "$OUT/$name.log" | sed 's/^/  /'
}

bad_case no_repeat_rule 'set repeated \[overlaps_keep_out \$layer \$box\]' 'set repeated 0' \
    'meco check: net11204 joins the route, since the violation came back inside a keep-out'
bad_case count_per_marker '\[llength \$places\] new keep-outs' '[llength $keep_outs] new keep-outs' \
    'meco check: 2 new keep-outs, 1 dropped'

exit $failed
