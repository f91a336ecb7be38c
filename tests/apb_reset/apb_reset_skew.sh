#!/bin/bash
set -euo pipefail

work=$(realpath -m "${1:-build/tests/apb_reset}")
late_ns=${2:-0.5}
root=$(realpath "${3:-.}")
here=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# sources, top and macros as listed for the design
design() {
    python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; print("\n".join(value) if isinstance(value, list) else value)' "$root/design.json" "$1"
}
mapfile -t sources < <(design files)
mapfile -t macros < <(design macros)
top=$(design top)
test ${#sources[@]} -gt 0
test ${#macros[@]} -gt 0

# generic netlist with the macros and the kit's clock gate as black boxes; the RTL's assertions
# are dropped here and checked in the Verilator bench
libraries=$(printf "read_liberty -lib $platform/lib/%s_typ_1p20V_25C.lib\n" "${macros[@]}")
yosys -q -l "$work/synth.log" -p "
    $libraries
    read_liberty -lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_verilog -sv ${sources[*]/#/$root/}
    hierarchy -check -top $top
    chformal -remove
    synth -flatten -top $top
    write_json $work/netlist.json
    write_verilog -noexpr -noattr -norename $work/netlist.v
" > /dev/null 2>&1 || { grep -E "ERROR" "$work/synth.log" | head -5; echo "apb-reset-skew: FAIL synthesis"; exit 1; }

# one late_wire ahead of each input that the fall of rst_n must reach
python3 "$here/late_inputs.py" --json "$work/netlist.json" --netlist "$work/netlist.v" --top "$top" \
    --output "$work/late.v" || { echo "apb-reset-skew: FAIL netlist edit"; exit 1; }

models=()
for macro in "${macros[@]}"; do
    models+=("$sram_models/$macro.v")
done
iverilog -g2012 -DFUNCTIONAL -s apb_reset_skew_tb -o "$work/skew.vvp" \
    "$here/apb_reset_skew_tb.v" "$here/late_wire.v" "$work/late.v" "$(yosys-config --datdir)/simcells.v" \
    "$platform/verilog/sg13g2_stdcell.v" "${models[@]}" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { grep -v -e 'sorry: ifnone' "$work/compile.log"; echo "apb-reset-skew: FAIL compile"; exit 1; }

# one simulation for each late input and one with none, side by side
lates=(none pready pslverr prdata)
pids=()
for late in "${lates[@]}"; do
    timeout 600 vvp -n "$work/skew.vvp" +late=$late +late_ns=$late_ns > "$work/$late.log" 2>&1 &
    pids+=($!)
done

status=0
failed=0
cases=0
for index in "${!lates[@]}"; do
    late=${lates[$index]}
    wait "${pids[$index]}" || status=1
    grep '^apb-reset-skew: ' "$work/$late.log" || true
    summary=$(grep -E "^apb-reset-skew: $late late .* cases failed" "$work/$late.log" || true)
    if [ -z "$summary" ] || ! grep -q "^apb-reset-skew: PASS $late$" "$work/$late.log"; then
        status=1
    fi
    if [ -n "$summary" ]; then
        read -r late_failed late_cases < <(sed -E 's/.*, ([0-9]+) of ([0-9]+) cases failed.*/\1 \2/' <<< "$summary")
        failed=$((failed + late_failed))
        cases=$((cases + late_cases))
    else
        echo "apb-reset-skew: FAIL $late simulation ended without its summary, see $work/$late.log"
    fi
done

if [ $status -ne 0 ]; then
    echo "apb-reset-skew: FAIL $failed of $cases cases, inputs late by $late_ns ns"
    exit 1
fi
echo "apb-reset-skew: PASS $cases cases, inputs late by $late_ns ns"
