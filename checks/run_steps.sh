#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and tallies the results
# checks/run_steps.sh [--listed 'TARGET=TEXT']... TARGET... [--lane TARGET...]...
set -uo pipefail

# The targets before the first --lane run first, one after another. Then each
# --lane group runs beside the others, its own targets one after another, so a
# lane must not build what another lane builds.
#
# A failure of TARGET counts as a listed miss, and not as a failure, only when
# signoff/pending has a row for TARGET and a line of its log starts with TEXT.
# Any other way in which TARGET fails still fails the run.
declare -A listed_text=()
serial=()
lanes=()
while [ $# -gt 0 ]; do
    case "$1" in
        --listed)
            [ $# -ge 2 ] && [[ $2 == *=* ]] || { echo "run_steps: --listed needs TARGET=TEXT"; exit 2; }
            listed_text["${2%%=*}"]="${2#*=}"
            shift 2
            ;;
        --lane)
            lanes+=("")
            shift
            ;;
        *)
            if [ ${#lanes[@]} -eq 0 ]; then
                serial+=("$1")
            else
                lanes[-1]+=" $1"
            fi
            shift
            ;;
    esac
done

steps_dir="${STEPS_DIR:-build/steps}"
pending="${PENDING:-signoff/pending}"
mkdir -p "$steps_dir"
rm -f "$steps_dir"/results.*

pending_row() {
    [ -f "$pending" ] && awk -v key="$1" '$1 == key { found = 1 } END { exit !found }' "$pending"
}

log_starts_with() {
    awk -v text="$2" 'index($0, text) == 1 { found = 1 } END { exit !found }' "$1"
}

# One step, its report printed at once, its result added to the lane's file
run_step() {
    local target=$1 results=$2
    local start log text report result
    start=$(date +%s)
    log="$steps_dir/$target.log"
    report="$steps_dir/$target.report"
    text="${listed_text[$target]:-}"
    echo "=== $target" > "$report"
    if make --no-print-directory "$target" > "$log" 2>&1; then
        result=PASS
        if [ -n "$text" ]; then
            echo "note: $target passes, so its row in $pending can go" >> "$report"
        fi
    elif [ -n "$text" ] && pending_row "$target" && log_starts_with "$log" "$text"; then
        result=LISTED
        tail -5 "$log" >> "$report"
    else
        result=FAIL
        tail -40 "$log" >> "$report"
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)" >> "$report"
    cat "$report"
    echo "$result $target" >> "$results"
}

for target in "${serial[@]}"; do
    run_step "$target" "$steps_dir/results.serial"
done

lane=0
for group in "${lanes[@]}"; do
    lane=$((lane + 1))
    (
        for target in $group; do
            run_step "$target" "$steps_dir/results.lane$lane"
        done
    ) &
done
wait

count() {
    cat "$steps_dir"/results.* 2> /dev/null | awk -v kind="$1" '$1 == kind { print $2 }'
}
passed=$(count PASS | wc -l)
misses=$(count LISTED | tr '\n' ' ')
failures=$(count FAIL | tr '\n' ' ')
listed=$(count LISTED | wc -l)
failed=$(count FAIL | wc -l)
total=$(( ${#serial[@]} + $(echo "${lanes[@]:-}" | wc -w) ))

if [ "$listed" -gt 0 ]; then
    echo "listed in $pending: $misses"
fi
if [ "$failed" -gt 0 ]; then
    echo "failed: $failures"
fi
echo "$passed passed, $listed listed, $failed failed"
if [ $((passed + listed + failed)) -ne "$total" ]; then
    echo "run_steps: $total steps given, $((passed + listed + failed)) reported"
    exit 1
fi
[ "$failed" -eq 0 ]
