# one openroad session a corner, each run from here with CLOCK_CORNER set
if { ![info exists ::env(CLOCK_CORNER)] } {
  set failed {}
  foreach corner {slow typ fast} {
    set ::env(CLOCK_CORNER) $corner
    if { [catch { exec openroad -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr } message] } {
      puts "clock_report: $corner corner failed: [lindex [split $message \n] end]"
      lappend failed $corner
    }
  }
  unset ::env(CLOCK_CORNER)
  if { [llength $failed] > 0 } {
    puts "clock_report: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "clock_report: PASS at slow, typ and fast"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C 1.0}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C 0.88}
}
lassign [dict get $corners $corner] cell_view sram_view spef_name capacitance_scale

read_liberty $platform/lib/$cell_view.lib
read_liberty $::env(FLOW_WORK)/kit/${sram}_$sram_view.lib
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc

# parasitics of the corner
# sign-off's extraction of each corner when its folder is given, else the flow's one extraction,
# else placement estimates with the wire capacitance scaled as sign-off scales it
if { [info exists ::env(FLOW_SPEF_DIR)] } {
  read_spef $::env(FLOW_SPEF_DIR)/$spef_name.spef
  puts "clock_report: $corner parasitics from $::env(FLOW_SPEF_DIR)/$spef_name.spef"
} elseif { [info exists ::env(FLOW_SPEF)] } {
  read_spef $::env(FLOW_SPEF)
  puts "clock_report: $corner parasitics from $::env(FLOW_SPEF), one extraction for every corner"
} else {
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if { [regexp {^\s*set_(layer|wire)_rc\s.*-capacitance\s+(\S+)} $line -> kind capacitance] } {
      set scaled [expr { $capacitance * $capacitance_scale }]
      eval [string map [list "-capacitance $capacitance" "-capacitance $scaled"] $line]
    } elseif { [regexp {^\s*set_} $line] } {
      eval $line
    }
  }
  close $rc_file
  estimate_parasitics -placement
  puts "clock_report: $corner parasitics estimated from placement, wire capacitance x $capacitance_scale"
}

set failures 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns 4
set rows 4
set tile_width [expr { ([$core xMax] - [$core xMin]) / double($columns) }]
set tile_height [expr { ([$core yMax] - [$core yMin]) / double($rows) }]

proc spread { times } {
  set sorted [lsort -real $times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [llength $times] [lindex $sorted 0] $mean [lindex $sorted end] \
    [expr { [lindex $sorted end] - [lindex $sorted 0] }]]
}

proc print_group { corner clock label times } {
  lassign [spread $times] count min mean max skew
  puts [format "%-5s %-8s %-24s sinks %5d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" \
    $corner $clock $label $count $min $mean $max $skew]
}

# insertion delay and skew of the registers, whole clock, by unit and by tile
foreach clock {clk apb_clk} {
  set times {}
  set by_unit [dict create]
  set by_tile [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if { $time eq "" } {
      puts "clock_report: [get_full_name $pin] has no clock arrival"
      incr failures
      continue
    }
    lappend times $time
    set name [get_full_name $pin]
    if { ![regexp {^(u_[a-z]+(_[0-9]+)?|beam\\?\[[0-9]+\\?\])} $name -> unit] } {
      set unit top
    }
    dict lappend by_unit $unit $time
    set box [$inst getBBox]
    set column [expr { min($columns - 1, int(([$box xMin] - [$core xMin]) / $tile_width)) }]
    set row [expr { min($rows - 1, int(([$box yMin] - [$core yMin]) / $tile_height)) }]
    dict lappend by_tile "tile x$column y$row" $time
  }
  if { [llength $times] == 0 } {
    puts "clock_report: no register clock pins of $clock"
    incr failures
    continue
  }
  print_group $corner $clock all $times
  foreach unit [lsort -dictionary [dict keys $by_unit]] {
    print_group $corner $clock $unit [dict get $by_unit $unit]
  }
  foreach tile [lsort -dictionary [dict keys $by_tile]] {
    print_group $corner $clock $tile [dict get $by_tile $tile]
  }
}

# registers on port paths within 300 ps of their clock's mean arrival
# port budgets are set against the mean arrival, so a register far from it spends the budget
set port_limit 0.300
set port_registers [dict create]
set inputs [get_ports {smp_* trg_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in*}]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path startpoint]]
}
set outputs [get_ports {dly_* trg_valid trg_data* apb_prdata* apb_pready apb_pslverr scan_out*}]
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 100000] {
  set pin [get_property $path startpoint]
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] [get_full_name [get_property $path endpoint]]
}
foreach clock {clk apb_clk} {
  set times [lmap pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } { continue }
    get_property $pin arrival_max_rise
  }]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set count 0
  set worst 0.0
  set worst_name ""
  set over 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if { ![dict exists $port_registers $cell] } {
      continue
    }
    incr count
    set offset [expr { [get_property $pin arrival_max_rise] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_name "$cell ([dict get $port_registers $cell])"
    }
    if { abs($offset) > $port_limit } {
      incr over
    }
  }
  if { $count == 0 } {
    puts "clock_report: no port registers on $clock"
    incr failures
    continue
  }
  puts [format "%-5s ports %-8s %4d registers, mean %.3f ns, worst %+.3f ns at %s, %d beyond %.3f ns" \
    $corner $clock $count $mean $worst $worst_name $over $port_limit]
  incr failures $over
}

# the SRAM clock must arrive no later than the flops that capture A_DOUT
set srams [get_cells -hierarchical *u_macro]
if { [llength $srams] != 4 } {
  puts "clock_report: expected 4 SRAMs, found [llength $srams]"
  incr failures
}
foreach sram $srams {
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
  if { [llength $capture_times] == 0 || $sram_time eq "" } {
    puts "clock_report: $name has no clock arrival or no capture flops"
    incr failures
    continue
  }
  set earliest [tcl::mathfunc::min {*}$capture_times]
  set verdict ok
  if { $sram_time > $earliest } {
    set verdict LATE
    incr failures
  }
  puts [format "%-5s sram %-26s A_CLK %.3f ns, capture flops %.3f to %.3f ns, margin %+.3f ns, %d buffers on A_DOUT, %s" \
    $corner $name $sram_time $earliest [tcl::mathfunc::max {*}$capture_times] [expr { $earliest - $sram_time }] $buffered $verdict]
}

# slew at every pin of each clock tree, from the port through buffers and gates to the sinks
# the limit is the SDC's clock-path max transition, where it sets one
set sdc_file [open constraints/flow.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set slew_limit ""
foreach line [split $sdc_text \n] {
  if { [regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments] } {
    if { ![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> slew_limit] } {
      puts "clock_report: cannot read the clock-path slew limit in: $line"
      incr failures
    }
  }
}
foreach clock {clk apb_clk} {
  set frontier [get_nets $clock]
  set seen [dict create]
  set worst 0.0
  set worst_pin ""
  set worst_sink 0.0
  set worst_sink_pin ""
  set pins 0
  set over 0
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if { [dict exists $seen $name] } {
          continue
        }
        dict set seen $name 1
        set slew [get_property $pin slew_max]
        if { $slew eq "" } {
          puts "clock_report: no slew at $name"
          incr failures
          continue
        }
        incr pins
        if { $slew > $worst } {
          set worst $slew
          set worst_pin $name
        }
        if { $slew_limit ne "" && $slew > $slew_limit } {
          incr over
        }
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif { [string match sg13g2_*lgcp_* $master] && [string match */CLK $name] } {
          lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
        } elseif { $slew > $worst_sink } {
          set worst_sink $slew
          set worst_sink_pin $name
        }
      }
    }
    set frontier [lsort -unique [concat {*}$next]]
  }
  if { $slew_limit eq "" } {
    set limit "the SDC sets no clock-path limit"
  } else {
    set limit "limit $slew_limit ns, $over over"
    incr failures $over
  }
  puts [format "%-5s slew %-8s %5d clock tree pins, worst %.3f ns at %s, at a sink %.3f ns at %s, %s" \
    $corner $clock $pins $worst $worst_pin $worst_sink $worst_sink_pin $limit]
}

if { $failures > 0 } {
  puts "clock_report: $corner corner: $failures failures"
  exit 1
}
