#!/usr/bin/env bash
# The layout of a release, built from its commit's own sources: its RTL, constraints and flow are
# taken from git into a folder of the build, and that tree's own make builds the base layout and the
# repair ECO there, at the thread count given (the flow repeats exactly at a fixed count).
#   flow/release_base.sh COMMIT FOLDER THREADS
set -euo pipefail
cd "$(dirname "$0")/.."
commit=$1
folder=$2
threads=$3

if ! git cat-file -e "$commit^{commit}" 2> /dev/null; then
    echo "release-base: commit $commit is not in this clone; a shallow clone lacks it, so clone the whole history" >&2
    exit 1
fi
if [ "$(cat "$folder/commit" 2> /dev/null)" != "$commit" ]; then
    rm -rf "$folder"
    mkdir -p "$folder/src"
    git archive "$commit" | tar -x -C "$folder/src"
    echo "$commit" > "$folder/commit"
fi
make -C "$folder/src" --no-print-directory eco NUM_CORES="$threads"
