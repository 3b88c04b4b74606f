#!/bin/sh
set -u
binary=$1
logs=$2
shift 2
mkdir -p "$logs"
now() {
    date +%s.%N
}
failed=0
seed=1
total_start=$(now)
for test in "$@"; do
    start=$(now)
    "$binary" +test="$test" +seed="$seed" +period_ns=12.5 > "$logs/$test.log" 2>&1
    status=$?
    seconds=$(awk "BEGIN { print $(now) - $start }")
    last=$(grep -v '^- ' "$logs/$test.log" | tail -n 1)
    figure=$(grep '^FIGURE' "$logs/$test.log" | tr '\n' ' ')
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$logs/$test.log"; then
        printf '%-13s seed %2d pass %6.2f s %s\n' "$test" "$seed" "$seconds" "$figure"
    else
        reason=$(grep -m1 'BENCH FAIL' "$logs/$test.log" || echo "$last")
        printf '%-13s seed %2d FAIL %6.2f s exit %s: %s\n' "$test" "$seed" "$seconds" "$status" "$reason"
        failed=1
    fi
    seed=$((seed + 1))
done
printf 'all runs %.2f s\n' "$(awk "BEGIN { print $(now) - $total_start }")"
exit $failed
