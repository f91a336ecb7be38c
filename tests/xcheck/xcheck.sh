#!/bin/bash
set -euo pipefail

work=$(realpath -m "${1:-build/tests/xcheck}")
root=$(realpath "${2:-.}")
here=$(cd "$(dirname "$0")" && pwd)
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# sources as listed for the design; the RTL's assertions use $past, which Icarus lacks, so they are
# left out here (-gno-assertions) and checked in the Verilator bench
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
test ${#sources[@]} -gt 0

iverilog -g2012 -gno-assertions -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" "$here/xcheck_tb.v" \
    "${sources[@]/#/$root/}" "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" \
    "$sram_models/$sram.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { grep -v -e 'sorry: ifnone' "$work/compile.log"; exit 1; }
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^xcheck: PASS' "$work/xcheck.log"
