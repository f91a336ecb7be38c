# Stronsay-BFT targets (specification, section Targets)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000 synthesized cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# functional mode, compute clock 120 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# functional mode, APB clock 50 MHz, asynchronous to clk
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# sample bus from the front-end on the west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# delayed samples to the readout buffer on the east edge
[[timing.port]]
name = "dly_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# trigger record to the station controller across the die
[[timing.port]]
name = "trg_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

# APB, timed on apb_clk
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# scan data in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# every beam on every sample, no stall, in the sustained workload run
[[goal]]
figure = "bench_throughput_pct"
min = 100

# input port to trigger record at zero tap delay
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 14

# outline fixed at RTL freeze: die 2,156.64 x 1,447.74 um, 1.5:1 at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3122300
