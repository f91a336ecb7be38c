#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# each argument is a make target with its variables; every one runs, also after a failure
# a check that ends in '&' runs beside the others, and is counted once all have ended; the output
# of each check is kept in build/checks
name=$1
shift
passed=0
failed=0
missed=0
summary=()
background=()
mkdir -p build/checks

# listed misses: a check that fails, prints every line listed for it in tests/misses.txt and no
# FAIL line that is not listed counts as a listed miss; one that is listed but passes, or fails
# otherwise, counts as failed
listed_lines() {
    sed -n "s/^$1 | //p" tests/misses.txt
}

as_listed() {
    local log=$1 listed=$2 line
    while IFS= read -r line; do
        grep -Fxq -- "$line" "$log" || return 1
    done <<< "$listed"
    while IFS= read -r line; do
        grep -Fxq -- "$line" <<< "$listed" || return 1
    done < <(grep 'FAIL' "$log")
}

count() {
    local check=$1 status=$2 seconds=$3 log=$4 result=pass target=${1%% *} listed
    listed=$(listed_lines "$target")
    if [ "$status" -eq 0 ] && [ -z "$listed" ]; then
        passed=$((passed + 1))
    elif [ "$status" -ne 0 ] && [ -n "$listed" ] && as_listed "$log" "$listed"; then
        result=MISS
        missed=$((missed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        [ -z "$listed" ] || echo "$target: listed in tests/misses.txt, but it did not fail with the lines listed"
    fi
    summary+=("$(printf '%-16s %-4s %6d s' "$target" "$result" "$seconds")")
}

for check in "$@"; do
    started=$SECONDS
    if [[ $check == *"&" ]]; then
        check=${check%&}
        check=${check% }
        log=build/checks/${check%% *}.log
        make --no-print-directory $check > "$log" 2>&1 &
        background+=("$!|$started|$check|$log")
        echo "started $check beside the others, output in $log"
        continue
    fi
    log=build/checks/${check%% *}.log
    make --no-print-directory $check 2>&1 | tee "$log"
    count "$check" "${PIPESTATUS[0]}" $((SECONDS - started)) "$log"
done

for job in "${background[@]}"; do
    IFS='|' read -r pid started check log <<< "$job"
    wait "$pid"
    status=$?
    echo "--- $check (output of $log)"
    tail -30 "$log"
    count "$check" $status $((SECONDS - started)) "$log"
done

echo
printf '%s\n' "${summary[@]}"
echo "$name: $passed passed, $failed failed, $missed listed misses"
[ "$failed" -eq 0 ]
