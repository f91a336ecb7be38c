# clock network of a placed database with its tree: insertion of every leaf group at the slow corner
# and power by part of the tree at the typical corner with the workload's activity
set corner $::env(STUDY_CORNER)
foreach library [dict get $::env(CORNER_LIBERTY) $corner] {
  read_liberty $library
}
read_db $::env(STUDY_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# placement parasitics with sign-off's capacitance scale
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_corners {}
source [file join [file dirname [info script]] rc.tcl]
set_scaled_rc [dict get $rc_scale $corner] $via_ohms
estimate_parasitics -placement

set block [ord::get_db_block]

# part of the tree that a cell belongs to, by the names that the flow gives
proc part { name master } {
  foreach {pattern label} {
    clk_root* trunk clk_trunk* trunk clk_h* h-tree clk_tap_*_deep_* tap clk_tap_* tap
    clk_sram_* sram-buffer clk_pad_* pad clkbuf_* leaf clock_split_* leaf apb_clk_* apb-trunk
  } {
    if { [string match $pattern $name] } {
      return $label
    }
  }
  if { [string match sg13g2_*lgcp_* $master] } {
    return gate
  }
  return ""
}

# insertion of each leaf group: the registers behind one clock gate, or behind one tap's ungated net
proc group_of { inst } {
  set iterm [$inst findITerm CLK]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return port
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if { [string match sg13g2_*lgcp_* [[$driver_inst getMaster] getName]] } {
      return $name
    }
    if { ![string match clkbuf_* $name] && ![string match clock_split_* $name] && ![string match clk_pad_* $name] } {
      return $name
    }
    set iterm [$driver_inst findITerm A]
  }
}

if { $corner eq "slow" } {
  foreach clock {clk apb_clk} {
    set groups [dict create]
    set all {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if { [[$inst getMaster] isBlock] } {
        puts [format "study: %s sram %s A_CLK %.3f ns" $clock [$inst getName] [get_property $pin arrival_max_rise]]
        continue
      }
      set time [get_property $pin arrival_max_rise]
      lappend all $time
      dict lappend groups [group_of $inst] $time
    }
    set sorted [lsort -real $all]
    puts [format "study: %s registers %d insertion min %.3f mean %.3f max %.3f ns" $clock [llength $all] \
      [lindex $sorted 0] [expr { [tcl::mathop::+ {*}$all] / [llength $all] }] [lindex $sorted end]]
    dict for {group times} $groups {
      set sorted [lsort -real $times]
      puts [format "study: %s group %-40s %4d registers insertion %.3f to %.3f mean %.3f" $clock $group \
        [llength $times] [lindex $sorted 0] [lindex $sorted end] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]]
    }
  }
  foreach sram [get_cells -hierarchical *u_macro] {
    set name [get_full_name $sram]
    set captures {}
    foreach pin [get_pins $name/A_DOUT*] {
      foreach path [find_timing_paths -from $pin -group_path_count 1 -endpoint_path_count 1] {
        set clock_pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
        lappend captures [get_property $clock_pin arrival_max_rise]
      }
    }
    set sram_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "study: sram %s A_CLK %.3f ns, capture flops %.3f to %.3f ns, lead %.3f to %.3f ns" $name $sram_time \
      [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures] \
      [expr { [tcl::mathfunc::min {*}$captures] - $sram_time }] [expr { [tcl::mathfunc::max {*}$captures] - $sram_time }]]
  }
  exit
}

# workload activity, as sign-off's power check annotates it
if { ![file exists $::env(STUDY_ACTIVITY)] } {
  utl::error FLW 60 "no workload activity at $::env(STUDY_ACTIVITY)"
}
namespace eval ::so {}
source $::env(STUDY_ACTIVITY)

# power by part, with the switching power of each clock net split into wire and pin load
set parts [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set label [part [$inst getName] $master]
  if { $label eq "" } {
    if { [$inst isBlock] } {
      set label sram
    } elseif { [string match sg13g2_dlygate* $master] } {
      set label hold-buffer
    } elseif { [string match sg13g2_s*df* $master] || [string match sg13g2_df* $master] || [string match sg13g2_dl* $master] } {
      set label register
    } else {
      continue
    }
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if { $sta_inst eq "NULL" } {
    continue
  }
  lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
  if { ![dict exists $parts $label] } {
    dict set parts $label {0 0.0 0.0 0.0 0.0}
  }
  lassign [dict get $parts $label] count sum_internal sum_switching sum_total
  dict set parts $label [list [incr count] [expr { $sum_internal + $internal }] \
    [expr { $sum_switching + $switching }] [expr { $sum_total + $total }]]
  dict incr masters "$label $master"
}
dict for {label figures} $parts {
  lassign $figures count internal switching total
  puts [format "study: power %-12s %5d cells internal %7.3f switching %7.3f total %7.3f mW" $label $count \
    [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $total * 1e3 }]]
}
dict for {key count} $masters {
  puts "study: cells $key $count"
}

# wire and pin load of the clock nets
set wire 0.0
set pins 0.0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if { $sta_net eq "NULL" } {
    continue
  }
  set pin_cap [sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max]
  set wire_cap [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]
  set wire [expr { $wire + $wire_cap }]
  set pins [expr { $pins + $pin_cap }]
}
puts [format "study: clock nets wire %.1f pF, pin load %.1f pF" [expr { $wire * 1e12 }] [expr { $pins * 1e12 }]]
report_power
