# clock insertion delay, skew and SRAM clock arrival against the A_DOUT capture flops
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(FLOW_WORK)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if { [info exists ::env(FLOW_SPEF)] } {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

foreach clock {clk apb_clk} {
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    error "clock_report: no register pins of $clock"
  }
  set sorted [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  puts [format "clock %-8s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  spread %.3f ns" \
    $clock [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

# the SRAM clock must arrive no later than the flops that capture A_DOUT
set late 0
foreach sram [get_cells -hierarchical *u_macro] {
  set name [get_full_name $sram]
  set sram_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set capture_times {}
  set buffered 0
  foreach pin [get_pins $name/A_DOUT*] {
    set frontier [list $pin]
    while { [llength $frontier] > 0 } {
      set next {}
      foreach driver $frontier {
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
          set cell [get_full_name [get_cells -of_objects $load]]
          set clock_pin [get_pins -quiet $cell/CLK]
          if { [llength $clock_pin] > 0 } {
            lappend capture_times [get_property $clock_pin arrival_max_rise]
          } else {
            incr buffered
            lappend next [get_pins $cell/X]
          }
        }
      }
      set frontier $next
    }
  }
  set earliest [tcl::mathfunc::min {*}$capture_times]
  puts [format "sram %-28s A_CLK %.3f ns, capture flops %.3f to %.3f ns, %d buffers on A_DOUT" \
    $name $sram_time $earliest [tcl::mathfunc::max {*}$capture_times] $buffered]
  if { $sram_time > $earliest } {
    incr late
  }
}
report_clock_skew
if { $late > 0 } {
  error "clock_report: $late SRAM clocks arrive after their capture flops"
}
