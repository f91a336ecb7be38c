source /opt/signoff/sdc.tcl

# clk, 135 MHz unless a mode's vars give clk_period (8.333 for the 120 MHz grade)
if {![info exists clk_period]} {
  set clk_period 7.407
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb_clk
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {trg_valid trg_data[*]}]

# sample bus, west
set clk_ports [at_mean_arrival clk]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_ports -max 3.3 $sample_inputs
set_input_delay {*}$clk_ports -min 0.0 $sample_inputs

# delayed samples, east
set delayed_outputs [get_ports {dly_valid dly_data[*]}]
set_output_delay {*}$clk_ports -max 3.8 $delayed_outputs
set_output_delay {*}$clk_ports -min 0.0 $delayed_outputs

# trigger record, east
set_input_delay {*}$clk_ports -max 4.6 [get_ports trg_ready]
set_input_delay {*}$clk_ports -min 0.0 [get_ports trg_ready]
set trigger_outputs [get_ports {trg_valid trg_data[*]}]
set_output_delay {*}$clk_ports -max 4.6 $trigger_outputs
set_output_delay {*}$clk_ports -min 0.0 $trigger_outputs

# apb
set apb_ports [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_ports -max 10.0 $apb_inputs
set_input_delay {*}$apb_ports -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_ports -max 10.0 $apb_outputs
set_output_delay {*}$apb_ports -min 0.0 $apb_outputs

# scan data, chains 0 to 6 on clk and chain 7 on apb_clk
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_ports -max 3.3 $clk_scan_inputs
set_input_delay {*}$clk_ports -min 0.0 $clk_scan_inputs
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_ports -max 3.8 $clk_scan_outputs
set_output_delay {*}$clk_ports -min 0.0 $clk_scan_outputs
set_input_delay {*}$apb_ports -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_ports -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_ports -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_ports -min 0.0 [get_ports {scan_out[7]}]

# scan mode is low in every mode but shift, whose own constraints hold it high
set_case_analysis 0 [get_ports scan_mode]

# scan enable is left free here, so that the flow times and repairs its paths as shift mode does.
# Shift mode gives the tester 10 ns of each 40 ns cycle against both clocks, which leaves the tree
# far more than these clocks can give, so it is timed with no input delay. Setup is then stricter
# than in shift mode and hold is the same check.
set_input_delay {*}$clk_ports -max 0.0 [get_ports scan_en]
set_input_delay {*}$clk_ports -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_ports -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_ports -min 0.0 -add_delay [get_ports scan_en]

# the request, acknowledge and the data held for them cross between the clocks; the data is
# stable until the two-stage synchronizers pass the handshake, so one clk period bounds it
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# resets assert asynchronously and are released through reset synchronizers in each domain, and
# the APB side's access control also samples both as levels through synchronizers; the bound is
# the reset network's own and does not follow the clk period. The arrival on apb_clk only gives
# the synchronizers' data inputs a launch clock, and the bound replaces every check from the pins.
set reset_inputs [get_ports {rst_n apb_rst_n}]
set_input_delay -clock apb_clk 0.0 $reset_inputs
set_max_delay 4.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
