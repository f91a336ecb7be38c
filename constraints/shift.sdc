source /opt/signoff/sdc.tcl

# both clocks shift at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk apb_clk}]

# the chains never join the two clocks, and the functional crossings keep a bound of one period
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# shift mode holds scan_mode high
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trg_valid trg_data[*]}]

# scan data, chains 0 to 6 on clk and chain 7 on apb_clk
set clk_ports [at_mean_arrival clk]
set apb_ports [at_mean_arrival apb_clk]
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_ports -max 10.0 $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_ports -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_outputs
set_input_delay {*}$apb_ports -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ports -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ports -min 0.0 [get_ports {scan_out[7]}]

# scan enable, driven by the tester like scan_in and timed against both shift clocks. Its paths
# from one clock's budget to the other clock's registers take the bound between the clocks above.
set_input_delay {*}$clk_ports -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_ports -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_ports -min 0.0 -add_delay [get_ports scan_en]

# functional ports keep their functional budgets against the shift clocks
set sample_inputs [get_ports {smp_valid smp_data[*] trg_ready}]
set_input_delay {*}$clk_ports -max 4.6 $sample_inputs
set_input_delay {*}$clk_ports -min 0.0 $sample_inputs
set clk_outputs [get_ports {dly_valid dly_data[*] trg_valid trg_data[*]}]
set_output_delay {*}$clk_ports -max 4.6 $clk_outputs
set_output_delay {*}$clk_ports -min 0.0 $clk_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_ports -max 10.0 $apb_inputs
set_input_delay {*}$apb_ports -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_ports -max 10.0 $apb_outputs
set_output_delay {*}$apb_ports -min 0.0 $apb_outputs

# scan mode feeds the resets straight from their ports, which stay high while shifting
set reset_inputs [get_ports {rst_n apb_rst_n}]
set_input_delay -clock apb_clk 0.0 $reset_inputs
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
