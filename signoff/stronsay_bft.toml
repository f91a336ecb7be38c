include = "signoff/stronsay_bft.limits.toml"
design = "$design"
patience = 4

# release 2.0 is built from its own synthesis and keeps the ports, pins and outline of the released
# layouts, here release 1.0's, which flow/release_base.sh builds from that commit's own sources
# -D layout=FOLDER or start=FOLDER judges another build; -D clk_period and -D design time and
# simulate the same RTL at another period
[vars]
design = "design.json"
stage = "6_final"
clk_period = "7.407"
layout = "build/flow/results/ihp-sg13g2/stronsay_bft/antenna"
synthesis = "build/flow/results/ihp-sg13g2/stronsay_bft/base"
start = "build/release-1.0/src/build/flow/results/ihp-sg13g2/stronsay_bft"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$layout/$stage.odb"
gds = "$layout/6_final.gds"

[frozen]
start = "$start/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is a drop-in speed grade: the station chip takes it without a change of its floorplan, so the ports, their pins and order and the outline of the released layouts are kept"

# release 2.0 targets: clk at 135 MHz, power on the workload at most release 1.2's 115.9 mW and
# 25.0 mW for the clock network scaled by 135/120 plus 5%, and the specification's mean clk
# insertion at the slow corner
[[goal]]
figure = "period_clk_ns"
max = 7.407

[[goal]]
figure = "power_mw"
max = 137.0

[[goal]]
figure = "clock_power_mw"
max = 29.5

[[goal]]
figure = "clock_arrival_clk_func_slow_1p08V_125C_ns"
max = 2.0

# the kit's extra rules on every run, since a release leaves them out above 10,000 cells
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { clk_period = "$clk_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added by the flow after synthesis; functional mode holds scan_en and scan_mode low"

# the APB side's access control takes both resets as levels, at apb_clk edges only
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clk_ready_apb.stage1"]
modes = ["func"]
reason = "the clk reset seen by the APB side's access control, through a two-stage sbft_sync on apb_clk that no reset clears"

[[crossing]]
scheme = "synchroniser"
from = ["apb_rst_n"]
to = ["u_apb_running.stage1"]
modes = ["func"]
reason = "the APB reset seen by the copy of the request that enables the holding registers, through a two-stage sbft_sync on apb_clk that no reset clears"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "board resets, asserted asynchronously into the reset synchronizers u_rst_clk and u_rst_apb, which release them in each domain"

# with scan_en timed in shift mode, the search of that mode also follows the functional paths, and
# there scan_mode takes both resets straight from their ports past the synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode feeds both internal resets straight from rst_n and apb_rst_n, which the tester holds high for the whole of shifting and never changes in mid-shift, so every register sees them as constant"

[[timing.macro_pin]]
name = ["u_dbuf_*u_sram.u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF library, which no net can meet; its own load tables end at 0.064 pF, the value the flow uses"

# scan data ports keep a budget in functional mode too, where they are ordinary register paths
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.8]

# scan enable in shift, driven by the tester like scan_in. The SDC counts this budget from the mean
# arrival of each shift clock, clk and (by -add_delay) apb_clk.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]

# functional ports keep budgets against the shift clocks
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "trg_ready"
modes = ["shift"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "trg_*"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "dly_*"
modes = ["shift"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "constant_output"
names = ["trg_data[60]", "trg_data[61]", "trg_data[62]", "trg_data[63]"]
reason = "mask bits of beams at and above NUM_BEAMS (8) are zero by the record format"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register field lies above bit 23"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.u_regs.acknowledge"]
reason = "four-phase request and acknowledge, each through a two-stage sbft_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address", "u_apb.hold_write", "u_apb.hold_wdata"]
reason = "loaded by the APB side only at a take while the copy of its request is low, held from before the request until the acknowledge returns, captured in clk under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_regs.response_data", "u_apb.u_regs.response_error"]
reason = "held by the clk side from before the acknowledge until the next access, taken in apb_clk under the synchronized acknowledge"

[[coverage.exclude]]
module = "sbft_reset_sync"
text = ["scan_mode ? rst_in_n : stage2"]
reason = "scan_mode high is the shift mode, which the functional bench never enters; the arm is simulated on the scan-stitched netlist by the scan shift test in tests/scan, which holds scan_mode high with both resets released"

[[coverage.exclude]]
module = "sbft_trigger"
text = ["peak_rounded[20] ? 20'hfffff"]
reason = "a beam sum lies in -256 to 248, so a square is at most 65,536 and P - rnd(P, m) + 65,536 never exceeds 65,536 * 2^7 - 64 = 8,388,544 for any m from 0 to 7; rnd(P, 4) is then at most 524,284, below 2^20, and bit 20 of the rounded peak is never set"
