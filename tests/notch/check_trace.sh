#!/bin/bash
# the shared notch check of the RTL against the reference model, sample by sample
set -euo pipefail

work=$(realpath -m "${1:-build/tests/check_trace}")
root=$(realpath "${2:-.}")
here=$(cd "$(dirname "$0")" && pwd)
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

python3 "$here/check_trace.py" "$work" | tee "$work/generate.log"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
test ${#sources[@]} -gt 0

# the RTL's assertions use $past, which Icarus lacks, so they are left out here and checked in the
# Verilator bench
iverilog -g2012 -gno-assertions -DFUNCTIONAL -DTRACE_DIR="\"$work\"" -s check_trace_tb -o "$work/trace.vvp" \
    "$here/check_trace_tb.v" "${sources[@]/#/$root/}" "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" \
    "$sram_models/$sram.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { grep -v -e 'sorry: ifnone' "$work/compile.log"; echo "check-trace: FAIL compile"; exit 1; }
timeout 1800 vvp -n "$work/trace.vvp" > "$work/trace.log" 2>&1 || true
cat "$work/trace.log" | grep "^check-trace" | head -20
grep -q '^check-trace: PASS' "$work/trace.log"
