# clock leaf trim in the ECO (flow/eco.tcl)
# The tree builder gives every buffer sg13g2_buf_8 (flow/clock_tree.tcl). A leaf buffer whose loads
# are all register clock pins drives them from sg13g2_buf_4 too, at half the internal power and
# input capacitance, and the clock network's power is a goal of the release. Every such leaf is
# trimmed and timed on the sign-off parasitics, and rounds then set leaves back to sg13g2_buf_8
# until none is set back:
# - a trimmed leaf where a pin of its registers loses slack and ends below the ECO's setup or hold
#   margin;
# - where a register's clock arrives outside the span of its clock's register arrivals before the
#   trim, its leaf if trimmed, else the trimmed leaves beside it (on the same net), since a
#   lighter net arrives earlier and the sign-off limit is on the spread.
# A leaf set back stays so.
source [file join [file dirname [info script]] clock_arrivals.tcl]

set trim_small [[ord::get_db] findMaster sg13g2_buf_4]
set trim_large [[ord::get_db] findMaster sg13g2_buf_8]
set trim_setup_margin $::env(ECO_SETUP_MARGIN)
set trim_hold_margin $::env(ECO_HOLD_MARGIN)
set trim_rounds 8

# register cells of the kit that the tree clocks
proc trim_is_register { master } {
  return [expr { [string match sg13g2_sdf* $master] || [string match sg13g2_df* $master] ||
                 [string match sg13g2_dl* $master] }]
}

# leaves of sg13g2_buf_8 that drive only register clock pins, with their registers
set trim_leaves [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { !([string match clkbuf_* $name] || [string match clock_split_* $name]) ||
       [[$inst getMaster] getName] ne "sg13g2_buf_8" } {
    continue
  }
  set registers {}
  set only_registers 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { ![trim_is_register [[$load getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK" } {
      set only_registers 0
      break
    }
    lappend registers [$load getName]
  }
  if { $only_registers && [llength $registers] > 0 } {
    dict set trim_leaves $name $registers
  }
}
set trim_sizes [dict create]
dict for {name registers} $trim_leaves {
  dict incr trim_sizes [llength $registers]
}
puts "clock trim: [dict size $trim_leaves] leaves of sg13g2_buf_8 drive only register clock pins"
foreach size [lsort -integer [dict keys $trim_sizes]] {
  puts "clock trim:   [dict get $trim_sizes $size] leaves of $size registers"
}

# setup and hold slack of every data, reset and output pin of a leaf's registers
proc trim_pins { registers } {
  set block [ord::get_db_block]
  set pins {}
  foreach register $registers {
    foreach iterm [[$block findInst $register] getITerms] {
      set mterm [[$iterm getMTerm] getName]
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} && $mterm ne "CLK" } {
        lappend pins [get_pins "$register/$mterm"]
      }
    }
  }
  return $pins
}

proc trim_slacks { pins } {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

# a leaf is set back where any pin ends below a margin and below its slack before the trim
proc trim_harms { before after } {
  global trim_setup_margin trim_hold_margin
  foreach {setup0 hold0} $before {setup1 hold1} $after {
    if { $setup1 < $setup0 - 1e-4 && $setup1 < $trim_setup_margin } {
      return 1
    }
    if { $hold1 < $hold0 - 1e-4 && $hold1 < $trim_hold_margin } {
      return 1
    }
  }
  return 0
}

# the power groups at the slow corner, with the default activity, which clocks the clock network
# as sign-off's workload does
proc trim_clock_power { label } {
  puts "clock trim: power $label"
  report_power -corner slow
}

trim_clock_power "before"
set trim_before [dict create]
dict for {name registers} $trim_leaves {
  set pins [trim_pins $registers]
  dict set trim_pin_lists $name $pins
  dict set trim_before $name [trim_slacks $pins]
}

# span of each clock's register arrivals at the slow corner before the trim
set trim_span [dict create]
foreach clock {clk apb_clk} {
  set times {}
  foreach {pin inst time} [register_arrivals $clock] {
    lappend times $time
  }
  dict set trim_span $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  puts [format "clock trim: %s registers arrive %.3f to %.3f ns before the trim" $clock {*}[dict get $trim_span $clock]]
}

# leaves set back for the registers that arrive outside their clock's span
proc trim_outside { trimmed } {
  global trim_span
  set back [dict create]
  foreach clock {clk apb_clk} {
    lassign [dict get $trim_span $clock] earliest latest
    foreach {pin inst time} [register_arrivals $clock] {
      if { $time >= $earliest - 1e-4 && $time <= $latest + 1e-4 } {
        continue
      }
      set leaf [[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput]
      if { $leaf eq "NULL" } {
        continue
      }
      set leaf [$leaf getInst]
      if { ![string match sg13g2_buf_* [[$leaf getMaster] getName]] } {
        continue
      }
      if { [$leaf getName] in $trimmed } {
        dict set back [$leaf getName] 1
        continue
      }
      foreach iterm [[[$leaf findITerm A] getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if { [$iterm isInputSignal] && $name in $trimmed } {
          dict set back $name 1
        }
      }
    }
  }
  return [dict keys $back]
}

set trimmed [dict keys $trim_leaves]
foreach name $trimmed {
  [$block findInst $name] swapMaster $trim_small
}
for { set round 1 } { $round <= $trim_rounds } { incr round } {
  set harmed {}
  foreach name $trimmed {
    if { [trim_harms [dict get $trim_before $name] [trim_slacks [dict get $trim_pin_lists $name]]] } {
      lappend harmed $name
    }
  }
  set outside [trim_outside $trimmed]
  set back [lsort -unique [concat $harmed $outside]]
  foreach name $back {
    [$block findInst $name] swapMaster $trim_large
  }
  set trimmed [lmap name $trimmed { expr { $name in $back ? [continue] : $name } }]
  puts "clock trim: round $round, [llength $back] leaves set back ([llength $harmed] for slack, [llength $outside] for arrival), [llength $trimmed] trimmed"
  if { [llength $back] == 0 } {
    break
  }
}
if { [llength $back] > 0 } {
  puts "clock trim: leaves were still set back in the last round; repair_timing takes what remains"
}
trim_clock_power "after"
puts "eco: [llength $trimmed] clock leaves from sg13g2_buf_8 to sg13g2_buf_4"
report_worst_slack -max
report_worst_slack -min
