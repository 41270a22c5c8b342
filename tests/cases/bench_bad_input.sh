#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
OUT=${1:-build/bench-bad-input}
shift $(( $# > 0 ? 1 : 0 ))
CASES=${*:-held_read fill_limit start_short}
SIGNOFF=${SIGNOFF:-signoff}
PYTHON=${PYTHON:-python3}
JOBS=${SIGNOFF_JOBS:-}

mkdir -p "$OUT"
OUT=$(cd "$OUT" && pwd)
: > "$OUT/summary.txt"
COPIES=$(mktemp -d)
trap 'rm -rf "$COPIES"' EXIT
failed=0

report() {
    echo "$*" | tee -a "$OUT/summary.txt"
}

# Replace exactly one line of a file in the copy, or stop when the line
# is gone or appears twice, so that a change to the sources cannot leave
# the copy good.
edit_copy() {
    "$PYTHON" - "$@" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
with open(path) as file:
    text = file.read()
count = text.count(old)
if count != 1:
    sys.exit(f"{path}: the line to change appears {count} times, expected once: {old.strip()}")
with open(path, "w") as file:
    file.write(text.replace(old, new))
EOF
}

# The copy runs only the bench run that holds the guard.
one_run() {
    "$PYTHON" - "$1" "$2" <<'EOF'
import json, sys
path, run = sys.argv[1:3]
with open(path) as file:
    design = json.load(file)
if run not in design["bench"]["plusargs"]:
    sys.exit(f"{path}: no bench run {run}")
design["bench"]["plusargs"] = [run]
with open(path, "w") as file:
    json.dump(design, file, indent=2)
EOF
}

# A case passes when the sign-off command fails on the bench alone, and
# every ERROR line of its one run is the expected message.
bad_case() {
    local name=$1 file=$2 old=$3 new=$4 run=$5 message=$6
    local copy=$COPIES/$name
    local folder=$OUT/$name
    local log status errors others
    local start=$SECONDS
    echo "== $name: $file, run $run"
    rm -rf "$folder"
    mkdir -p "$copy" "$folder"
    if ! git ls-files -z | tar --null -T - -cf - | tar -x -C "$copy"; then
        report "FAIL  $name: the sources were not copied"
        failed=1
        return
    fi
    if ! edit_copy "$copy/$file" "$old" "$new" || ! one_run "$copy/design.json" "$run"; then
        report "FAIL  $name: the bad copy was not made"
        failed=1
        return
    fi
    diff -u "$file" "$copy/$file" > "$folder/change.diff"

    ( cd "$copy" && "$SIGNOFF" run signoff/ptu.toml ${JOBS:+-j "$JOBS"} --only lock,design,bench \
        --out "$folder/signoff" ) > "$folder/signoff.log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|N/A|SIGNOFF) ' "$folder/signoff.log" | sed 's/^/      /'

    log=$(ls "$folder"/signoff/bench/run.*.log 2>/dev/null | grep -v '\.cmd$')
    if [ "$status" != 1 ] || ! grep -q '^PASS  design' "$folder/signoff.log" \
        || ! grep -q '^FAIL  bench' "$folder/signoff.log" || [ -z "$log" ] || [ ! -f "$log" ]; then
        report "FAIL  $name: sign-off exited $status, expected a failed bench and a passed design (see $folder/signoff.log)"
        failed=1
        return
    fi
    errors=$(grep -c '^ERROR ' "$log")
    others=$(grep '^ERROR ' "$log" | grep -cvE "^ERROR t=[0-9]+ cycle=[0-9]+ $message\$")
    grep -E '^(ERROR|BENCH) ' "$log" | sed 's/^/      /'
    if [ "$errors" = 0 ] || ! grep -q '^BENCH FAIL' "$log"; then
        report "FAIL  $name: no ERROR line or no BENCH FAIL in the run (see $log)"
        failed=1
        return
    fi
    if [ "$others" != 0 ]; then
        report "FAIL  $name: $others of $errors ERROR lines are not the expected message (see $log)"
        failed=1
        return
    fi
    report "PASS  $name: the run failed, $errors of $errors ERROR lines are the expected message ($(( SECONDS - start )) s)"
}

for name in $CASES; do
    case $name in

        held_read)
            # LINE READS NEVER HELD

            # The store issues a line read while the writer is in its bank,
            # so that no read ever waits. In reset_axi only the held-read
            # guard sees this.
            bad_case held_read rtl/ptu_trace_store.v \
                "wire        bank_busy = write_line & (write_bank == read_bank);" \
                "wire        bank_busy = 1'b0;" \
                "+test=reset_axi +seed=2" \
                "reset_axi: no line read was still waiting when the AXI reset ended"
            ;;

        fill_limit)
            # ONE FILL OF THE START TABLE

            # After one fill some entry has read back only even offsets.
            bad_case fill_limit tb/ptu_tb_directed.svh \
                "while (!all_seen && fills < 12) begin" \
                "while (!all_seen && fills < 1) begin" \
                "+test=trigger" \
                "trigger: 1 fills left a start table entry with no odd offset"
            ;;

        start_short)
            # FIRST FILL SHORT OF ENTRY 15

            # The first fill stops near line 900, which leaves line 960 and
            # its start table entry unwritten. Later fills reach line 965 as
            # usual and read back odd offsets in every entry.
            bad_case start_short tb/ptu_tb_directed.svh \
                "while (pointer[9:0] < 10'd965);" \
                "while (pointer[9:0] < (fills == 0 ? 10'd900 : 10'd965));" \
                "+test=trigger" \
                "trigger: TRACE_START 15 was not compared after a fill to line 9[0-5][0-9]"
            ;;

        *)
            report "FAIL  $name: no such case"
            failed=1
            ;;
    esac
done

exit $failed
