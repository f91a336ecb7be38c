# slack of the apb_clk domain and of the holding registers' clock-gate enable, on a routed database
# with sign-off's parasitics of each corner and the functional-mode constraints; one session a corner
#   FLOW_ODB, FLOW_SPEF_DIR (sign-off's parasitics folder), FLOW_WORK (for the SRAM views)
if { ![info exists ::env(APB_CORNER)] } {
  foreach corner {slow fast} {
    set ::env(APB_CORNER) $corner
    if { [catch { exec openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr } message] } {
      puts "apb_slack: $corner corner failed: [lindex [split $message \n] end]"
      exit 1
    }
  }
  exit 0
}

set corner $::env(APB_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
lassign [dict get $corners $corner] cell_view sram_view spef_name

read_liberty $platform/lib/$cell_view.lib
read_liberty $::env(FLOW_WORK)/kit/${sram}_$sram_view.lib
read_db $::env(FLOW_ODB)
# parasitics before the constraints, so that the port budgets refer to the registers that the
# extracted clock arrivals put nearest the mean, as sign-off reads them
read_spef $::env(FLOW_SPEF_DIR)/$spef_name.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

proc apb_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 50 "apb_slack: no path for $args"
  }
  # one path a group (the clock's own, and recovery or removal in the asynchronous group): the worst
  set path [lindex $paths 0]
  foreach candidate $paths {
    if { [get_property $candidate slack] < [get_property $path slack] } {
      set path $candidate
    }
  }
  return [format "%.3f ns (%s)" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set gate [get_pins u_apb.u_hold_gate.u_cell/GATE]
puts "apb_slack: $corner setup, apb_clk: [apb_slack -path_delay max -to [get_clocks apb_clk]]"
puts "apb_slack: $corner hold, apb_clk: [apb_slack -path_delay min -to [get_clocks apb_clk]]"
puts "apb_slack: $corner setup, hold-register gate enable: [apb_slack -path_delay max -to $gate]"
puts "apb_slack: $corner hold, hold-register gate enable: [apb_slack -path_delay min -to $gate]"
