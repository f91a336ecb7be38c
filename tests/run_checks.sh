#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# each argument is a make target with its variables; every one runs, also after a failure
name=$1
shift
passed=0
failed=0
summary=()
for check in "$@"; do
    started=$SECONDS
    if make --no-print-directory $check; then
        result=pass
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-16s %-4s %6d s' "${check%% *}" "$result" $((SECONDS - started)))")
done

echo
printf '%s\n' "${summary[@]}"
echo "$name: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
