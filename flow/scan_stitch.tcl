set block [ord::get_db_block]
set clk_chains 7

source [file join [file dirname [info script]] clock_source.tcl]

# the net on the core side of a port, past any port buffer
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 20 "port $name not found"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# remove a tie or buffer left driving nothing
proc remove_dangling { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isInputSignal] } {
        return
      }
      set driver $term
    }
    if { $driver eq "" } {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach term [$inst getITerms] {
      if { [$term isInputSignal] } {
        set next [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# the net on a flop output, created if the output is unused
proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set domains [dict create clk {} apb_clk {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] eq "NULL" } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 21 "scan flop [$inst getName] is clocked from '$clock', not clk or apb_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match sg13g2_df* $name] || [string match sg13g2_dl* $name] } {
    utl::error FLW 22 "[$inst getName] ($name) is not a scan flop"
  }
}

# order a group as a loop from its west end: east along the upper half, back west along the lower
proc loop_order { flops } {
  set by_y [lsort -real -index 2 $flops]
  set half [expr { [llength $by_y] / 2 }]
  set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr { $half - 1 }]]]
  set upper [lsort -real -index 1 [lrange $by_y $half end]]
  return [lmap flop [concat $upper $lower] { lindex $flop 0 }]
}

# chains 0 to 6 in horizontal stripes of clk flops from north to south, chain 7 on apb_clk
set clk_flops [lsort -real -decreasing -index 2 [dict get $domains clk]]
set per_chain [expr { int(ceil([llength $clk_flops] / double($clk_chains))) }]
set chains {}
for { set chain 0 } { $chain < $clk_chains } { incr chain } {
  set first [expr { $chain * $per_chain }]
  lappend chains [loop_order [lrange $clk_flops $first [expr { $first + $per_chain - 1 }]]]
}
lappend chains [loop_order [dict get $domains apb_clk]]

# stitch
# a chain must not end on the first stage of a synchronizer, since its D changes with the other
# clock, so such a flop is moved ahead of the last one
set enable_net [port_net scan_en]
for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
  set flops [lindex $chains $chain]
  if { [llength $flops] < 2 } {
    utl::error FLW 23 "scan chain $chain has [llength $flops] flops"
  }
  set last [lindex $flops end]
  if { [regexp {stage1} [$last getName]] } {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  remove_dangling $old_net
  puts "scan: chain $chain has [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# port buffers
# the chains were joined to their ports after global placement buffered the ports, so every scan
# port that still meets a flip-flop directly gets a buffer of its own at the pin
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { ![string match scan_* $name] || $net eq "NULL" } {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { !$direct } {
    continue
  }
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$label]
  set port_side [odb::dbNet_create $block port_buffer_net_$label]
  if { [$bterm getIoType] eq "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port_side
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_side
  } else {
    $bterm disconnect
    $bterm connect $port_side
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_side
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "scan: $port_buffers port buffers"

# supply pins of the port buffers
global_connect
