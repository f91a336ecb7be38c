#!/usr/bin/env bash
# The dates that flow/stamp.sh gives kept results keep their order: a file that was newer than
# another stays newer, files of one date keep one date, and all become newer than the checkout.
# ORFS rebuilds a stage whose input is newer than its result, so an order turned round builds it
# again. The command under test takes the files oldest first as arguments, one stage at a time
# with -- between stages, as sync dates them (default "flow/stamp.sh retouch"). A command that
# runs touch -c on one file a tick after the other fails with 4_1_cts.odb newer than 4_cts.odb,
# the order that run 21 found turned round, and one that dates each stage from the same start
# fails with a synthesis result dated with or after a clock tree result (run 22).
set -euo pipefail
cd "$(dirname "$0")/../.."
command=${1:-flow/stamp.sh retouch}
rounds=${ROUNDS:-200}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export FLOW_WORK=$work/flow
mkdir -p "$FLOW_WORK" "$work/files"

# a checkout, then results of three stages in the pattern ORFS leaves: several files of one
# 4 ms tick, and a copy of a result in the same tick as the file it was copied from
touch "$work/checkout"
t=$(( $(date +%s) - 100 ))
set_date() { touch -d "@$1" "$work/files/$2"; }
for f in 1_synth.odb 1_synth.sdc 1_2_yosys.v; do set_date "$t.000000000" "$f"; done
for f in 4_cts.sdc 4_1_cts.odb 4_cts.odb 4_1_cts.sdc; do set_date "$t.004000000" "$f"; done
for f in 5_1_grt.odb 5_2_route.odb 5_route.odb; do set_date "$t.008000000" "$f"; done
set_date "$t.012000000" 6_final.odb
set_date "$t.012000000" 6_final.gds

dates() { (cd "$work/files" && stat -c '%.9Y %n' -- *) | sort -k2; }
# the order of every pair, as one line each: -1, 0 or 1
order() {
    awk '{ t[NR] = $1; n[NR] = $2 } END {
        for (i = 1; i <= NR; i++) for (j = i + 1; j <= NR; j++)
            print n[i], n[j], (t[i] < t[j]) ? -1 : (t[i] > t[j]) ? 1 : 0 }'
}
before=$(dates | order)
for round in $(seq "$rounds"); do
    # oldest first within each stage, as flow/stamp.sh lists a stage's outputs
    files=()
    for stage in 1 4 5 6; do
        mapfile -t -O ${#files[@]} files < <(ls -1dtr "$work"/files/${stage}_*)
        files+=(--)
    done
    $command "${files[@]}"
    after=$(dates | order)
    if [ "$after" != "$before" ]; then
        echo "stamp-dates: FAIL in round $round of $rounds with '$command': order changed"
        diff <(echo "$before") <(echo "$after") | sed -n 's/^> /  now /p' | head -5
        exit 1
    fi
    for f in "$work"/files/*; do
        if [ ! "$f" -nt "$work/checkout" ]; then
            echo "stamp-dates: FAIL in round $round: ${f##*/} is not newer than the checkout"
            exit 1
        fi
    done
done
echo "stamp-dates: PASS, $(ls "$work/files" | wc -l) files kept their order over $rounds rounds of '$command'"
