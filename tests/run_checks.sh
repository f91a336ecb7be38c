#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# each argument is a make target with its variables; every one runs, also after a failure
# a check that ends in '&' runs beside the others, with its output in build/checks, and is counted
# once all have ended
name=$1
shift
passed=0
failed=0
summary=()
background=()
mkdir -p build/checks

count() {
    local check=$1 status=$2 seconds=$3 result=pass
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-16s %-4s %6d s' "${check%% *}" "$result" "$seconds")")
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
    make --no-print-directory $check
    count "$check" $? $((SECONDS - started))
done

for job in "${background[@]}"; do
    IFS='|' read -r pid started check log <<< "$job"
    wait "$pid"
    status=$?
    echo "--- $check (output of $log)"
    tail -30 "$log"
    count "$check" $status $((SECONDS - started))
done

echo
printf '%s\n' "${summary[@]}"
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
