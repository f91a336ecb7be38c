# leaf balance after the tree builder
# the tree builder balances each leaf net on its own, so the ungated branches and the gated trees
# arrive up to a nanosecond apart; every leaf group that arrives early is padded with buffers ahead
# of its root, measured at the slow corner, until it is within a window of the latest group
global pad_cell pad_window pad_step pad_burst
source [file join [file dirname [info script]] rc.tcl]

set pad_cell sg13g2_buf_8
set pad_window 0.16
set pad_rounds 6

# groups far behind take several buffers a round, at an estimate of one buffer's delay
set pad_step 0.10
set pad_burst 4

# first net above the tree builder's buffers
proc builder_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# registers of a clock by leaf group, the groups by branch of the own tree
# a group is a clock gate's tree, padded at the gate's CLK pin, or an ungated tree, padded at its
# root net; the gates of one tap share a branch, padded at its net when every gate on it is early
proc leaf_groups { clock } {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if { $time eq "" } {
      utl::error FLW 50 "[get_full_name $pin] has no clock arrival"
    }
    set net [builder_root [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    set driver [$net getFirstOutput]
    if { $driver ne "NULL" && [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]] } {
      set gate [$driver getInst]
      set branch [[builder_root [[$gate findITerm CLK] getNet]] getName]
      set root [list gate [$gate getName] $branch]
    } else {
      set root [list net [$net getName] [$net getName]]
    }
    dict lappend groups $root $time
  }
  return $groups
}

proc mean { times } {
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# one buffer between a gate or a net and its loads
proc pad { kind name index } {
  global pad_cell
  set block [ord::get_db_block]
  if { $kind eq "gate" } {
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    set loads [list $iterm]
  } else {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  set net_option {}
  if { [llength $pins] > 1 } {
    set net_option [list -net [get_nets [$net getName]]]
  }
  insert_buffer -buffer_cell $pad_cell {*}$net_option -load_pins $pins \
    -location $location -buffer_name clk_pad_$index -net_name clk_pad_net_$index
}

proc pad_count { lag } {
  global pad_window pad_step pad_burst
  return [expr { min($pad_burst, max(1, int(($lag - $pad_window / 2) / $pad_step))) }]
}

set pad_total 0
foreach clock {clk apb_clk} {
  for { set round 1 } { $round <= $pad_rounds } { incr round } {
    estimate_parasitics -placement
    set groups [leaf_groups $clock]
    set means [dict create]
    dict for {root times} $groups {
      dict set means $root [mean $times]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]

    # least lag of each branch
    set branch_lag [dict create]
    dict for {root time} $means {
      set branch [lindex $root 2]
      set lag [expr { $latest - $time }]
      if { ![dict exists $branch_lag $branch] || $lag < [dict get $branch_lag $branch] } {
        dict set branch_lag $branch $lag
      }
    }

    # whole branches first, single groups where the branch is on time
    set pads {}
    dict for {root time} $means {
      lassign $root kind name branch
      set lag [expr { $latest - $time }]
      if { [dict get $branch_lag $branch] > $pad_window } {
        dict set pads [list net $branch] [pad_count [dict get $branch_lag $branch]]
      } elseif { $lag > $pad_window } {
        dict set pads [list $kind $name] [pad_count $lag]
      }
    }
    puts [format "clock balance: %s round %d, %d leaf groups, means %.3f to %.3f ns, %d roots to pad" \
      $clock $round [dict size $groups] $earliest $latest [dict size $pads]]
    if { [dict size $pads] == 0 } {
      break
    }
    dict for {target count} $pads {
      for { set i 0 } { $i < $count } { incr i } {
        incr pad_total
        pad {*}$target $pad_total
      }
    }
  }
}
estimate_parasitics -placement
puts "clock balance: $pad_total pad buffers"
