#!/bin/bash
set -euo pipefail

input=$(realpath "$1")
work=$(realpath -m "${2:-build/tests/scan}")
here=$(cd "$(dirname "$0")" && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=RM_IHPSG13_1P_512x64_c2_bm_bist
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work/sdf"

# netlist
case $input in
    *.odb)
        netlist=$work/netlist.v
        SCAN_ODB=$input SCAN_NETLIST=$netlist openroad -exit -no_init -threads 4 "$here/write_netlist.tcl" \
            > "$work/write_netlist.log" 2>&1 || { cat "$work/write_netlist.log"; exit 1; }
        test -s "$netlist"
        ;;
    *)
        netlist=$input
        ;;
esac

# chains
python3 "$here/scan_trace.py" --netlist "$netlist" \
    --liberty "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$platform/lib/${sram}_typ_1p20V_25C.lib" \
    --plusargs "$work/chains.args" --annotate "$work/annotate.vh" --sdf-dir "$work/sdf"

# shift simulation
# the kit models need -gspecify for the clock-to-output delays annotated above
iverilog -g2005 -gspecify -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/shift.vvp" \
    "$here/scan_shift_tb.v" "$netlist" "$platform/verilog/sg13g2_stdcell.v" \
    "$sram_models/$sram.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$work/compile.log" 2>&1 || { grep -v -e 'Timing checks are not supported' -e 'sorry: ifnone' "$work/compile.log"; exit 1; }
vvp -n "$work/shift.vvp" $(cat "$work/chains.args") +seed=${SCAN_SEED:-1} | tee "$work/shift.log"
grep -q '^scan shift: PASS' "$work/shift.log"
