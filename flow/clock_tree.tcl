global clock_tree_block clock_tree_dbu clock_tree_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_tree_block $block
set clock_tree_dbu $dbu
set clock_tree_buffers 0
set ::clock_trunk_cells {}
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

# the trunk and H-tree are sg13g2_inv_16, the strongest inverter of the kit, which switches in about
# half the time of a buffer, so that the taps come 0.3 ns earlier than on sg13g2_buf_16; arms are
# long because a stage costs more than 500 um of wire
source [file join [file dirname [info script]] tree_groups.tcl]
set trunk_master [[ord::get_db] findMaster sg13g2_inv_16]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set apb_master [[ord::get_db] findMaster sg13g2_buf_8]
set gate_master sg13g2_slgcp_1
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set max_arm 560.0

proc pin_location { iterm } {
  global clock_tree_dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $clock_tree_dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $clock_tree_dbu }]]
}

proc move_center { inst x y } {
  global clock_tree_dbu
  set master [$inst getMaster]
  $inst setLocation [expr { round($x * $clock_tree_dbu - [$master getWidth] / 2.0) }] \
    [expr { round($y * $clock_tree_dbu - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

# one clock buffer at (x, y) on input_net, returning its new output net
# the net takes the name with a suffix, since a netlist cannot give a cell and a net one name
proc clock_buffer { name master x y input_net } {
  global clock_tree_block clock_tree_buffers
  set inst [odb::dbInst_create $clock_tree_block $master $name]
  move_center $inst $x $y
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $clock_tree_block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  incr clock_tree_buffers
  if { [string match sg13g2_inv_* [$master getName]] } {
    lappend ::clock_trunk_cells $name
  }
  return $net
}

# buffers from one point to another, one every max_arm along the L-shaped route
proc clock_arm { name master from to input_net max_arm } {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [expr { max(1, int(ceil($length / $max_arm))) }]
  set net $input_net
  for { set i 1 } { $i <= $count } { incr i } {
    set distance [expr { $length * $i / $count }]
    set run_x [expr { min($distance, abs($x1 - $x0)) }]
    set run_y [expr { $distance - $run_x }]
    set x [expr { $x0 + ($x1 >= $x0 ? $run_x : -$run_x) }]
    set y [expr { $y0 + ($y1 >= $y0 ? $run_y : -$run_y) }]
    set net [clock_buffer "${name}_$i" $master $x $y $net]
  }
  return $net
}

proc nearest { points x y } {
  set best 0
  set best_distance inf
  set index 0
  foreach point $points {
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# logic band between the SRAM rows
set band_y0 $core_y0
set band_y1 $core_y1
set center_y [expr { ($core_y0 + $core_y1) / 2 }]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  lappend srams $inst
  set box [$inst getBBox]
  if { [$box yMin] / double($dbu) > $center_y } {
    set band_y1 [expr { min($band_y1, [$box yMin] / double($dbu)) }]
  } else {
    set band_y0 [expr { max($band_y0, [$box yMax] / double($dbu)) }]
  }
}
if { [llength $srams] != 4 } {
  utl::error FLW 40 "expected 4 instances of $sram_master, found [llength $srams]"
}

# clock gates beside their loads
set gated_nets {}
set gate_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [pin_location $iterm] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr loads
    }
  }
  if { $loads == 0 } {
    utl::error FLW 41 "clock gate [$inst getName] drives no load"
  }
  move_center $inst [expr { $sum_x / $loads }] [expr { $sum_y / $loads }]
  lappend gated_nets [$output getName]
  incr gate_count
}
puts "clock tree: $gate_count clock gates placed at the centroid of their loads"

# clk root at the west pin
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set clk_box [$clk_port getBBox]
set pin_y [expr { ([$clk_box yMin] + [$clk_box yMax]) / 2.0 / $dbu }]
set root_net [clock_buffer clk_root $trunk_master [expr { $core_x0 + 4.0 }] $pin_y $clk_net]

# H-tree over the logic band, four columns by four rows of taps
# the arms halve in x, then in y, so every tap sees the same wire length and buffer count
set tree_x [expr { ($core_x0 + $core_x1) / 2 }]
set tree_y [expr { ($band_y0 + $band_y1) / 2 }]
set width [expr { $core_x1 - $core_x0 }]
set height [expr { $band_y1 - $band_y0 }]
set center_net [clock_arm clk_trunk $trunk_master [list [expr { $core_x0 + 4.0 }] $pin_y] \
  [list $tree_x $tree_y] $root_net $max_arm]
set nodes [list [list $tree_x $tree_y $center_net]]
set steps [list [list [expr { $width / 4 }] 0] [list 0 [expr { $height / 4 }]] \
  [list [expr { $width / 8 }] 0] [list 0 [expr { $height / 8 }]]]
set level 0
foreach step $steps {
  incr level
  lassign $step step_x step_y
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x y net
    foreach sign {-1 1} {
      set child_x [expr { $x + $sign * $step_x }]
      set child_y [expr { $y + $sign * $step_y }]
      if { $level < [llength $steps] } {
        set child_net [clock_arm clk_h${level}_$index $trunk_master [list $x $y] \
          [list $child_x $child_y] $net $max_arm]
      } else {
        set child_net $net
      }
      lappend children [list $child_x $child_y $child_net]
      incr index
    }
  }
  set nodes $children
}
set taps [lmap node $nodes { lrange $node 0 1 }]

# the trunk and H-tree are inverters, with one more at each tap where the path holds an odd number,
# because the flow clones an inverter that drives clock sinks, and the nets below a tap must
# keep their names for the tree builder
set stages 0
set net [lindex $nodes 0 2]
while { [set driver [$net getFirstOutput]] ne "NULL" } {
  incr stages
  set net [[[$driver getInst] findITerm A] getNet]
}
if { $stages % 2 } {
  set index 0
  set nodes [lmap node $nodes {
    lassign $node x y net
    set tap_net [clock_buffer clk_h4_$index $trunk_master $x $y $net]
    incr index
    list $x $y $tap_net
  }]
  incr stages
}
puts "clock tree: $stages inverters from the root to each tap"
puts "clock tree: [llength $taps] taps, H-tree of $clock_tree_buffers cells"

# sinks on the nearest tap
# the clock gates of a tap are split into groups of 8, each driven from the tap by one buffer at
# its centroid with no tree below, and the ungated flops take the tap through a chain of two
# buffers, since a gate and its own leaves follow on the other branches; flow/clock_tree_post.tcl
# pads whichever group then arrives early
set sram_pins {}
set gate_sinks {}
set flop_sinks {}
foreach tap $taps {
  lappend gate_sinks {}
  lappend flop_sinks {}
}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [$iterm isOutputSignal] || [$inst getName] eq "clk_root" } {
    continue
  }
  if { $master eq $sram_master } {
    lappend sram_pins $iterm
    continue
  }
  lassign [pin_location $iterm] x y
  set index [nearest $taps $x $y]
  if { $master eq $gate_master } {
    lset gate_sinks $index [concat [lindex $gate_sinks $index] [list $iterm]]
  } else {
    lset flop_sinks $index [concat [lindex $flop_sinks $index] [list $iterm]]
  }
}
set flop_depth 2
set gate_fanout 8
set leaf_nets {}
set index 0
foreach node $nodes {
  lassign $node x y tap_net
  set points [lmap iterm [lindex $gate_sinks $index] { concat [list $iterm] [tree_location $iterm] }]
  set group_index 0
  foreach group [tree_bisect $points $gate_fanout] {
    if { [llength $group] == 0 } {
      continue
    }
    set group_x [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group] * $dbu) }]
    set group_y [expr { [tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group] * $dbu) }]
    set net [clock_buffer clk_tap_${index}_gates_$group_index $buffer_master $group_x $group_y $tap_net]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr group_index
  }
  if { [llength [lindex $flop_sinks $index]] > 0 } {
    set net $tap_net
    for { set i 1 } { $i <= $flop_depth } { incr i } {
      set net [clock_buffer clk_tap_${index}_flops_$i $buffer_master $x [expr { $y + 4 * $i }] $net]
    }
    foreach iterm [lindex $flop_sinks $index] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaf_nets [$net getName]
  }
  puts "clock tree: tap $index at ([format %.0f $x], [format %.0f $y]) um,\
    [llength [lindex $gate_sinks $index]] gates, [llength [lindex $flop_sinks $index]] flops"
  incr index
}

# SRAM clocks on a branch of their own from the nearest tap
# A_DOUT goes straight to capture flops behind a clock gate, so the macro clock leaves the tap
# through one buffer at its pin and arrives ahead of that gate's leaves
foreach iterm $sram_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { [$box yMin] / double($dbu) > $center_y ? [$box yMin] / double($dbu) - 25.0 : [$box yMax] / double($dbu) + 25.0 }]
  set index [nearest $taps $x $y]
  set tap_net [lindex $nodes $index 2]
  set name clk_sram_[regsub -all {[^0-9]} [lindex [split [$inst getName] /] 0] {}]
  $iterm disconnect
  set net [clock_buffer $name $buffer_master $x $y $tap_net]
  $iterm connect $net
  puts "clock tree: [$inst getName] A_CLK from tap $index through $name"
}
if { [llength [$clk_net getITerms]] != 1 } {
  utl::error FLW 42 "clk still has [llength [$clk_net getITerms]] loads besides the root buffer"
}

# apb_clk root at its west pin, with a longer branch for the ungated flops as on clk
set apb_port [$block findBTerm apb_clk]
set apb_net [$apb_port getNet]
set apb_box [$apb_port getBBox]
set apb_x [expr { $core_x0 + 4.0 }]
set apb_y [expr { ([$apb_box yMin] + [$apb_box yMax]) / 2.0 / $dbu }]
set apb_loads [$apb_net getITerms]
set apb_root [clock_buffer apb_clk_root $apb_master $apb_x $apb_y $apb_net]
set apb_flop_depth 3
set apb_flops $apb_root
for { set i 1 } { $i <= $apb_flop_depth } { incr i } {
  set apb_flops [clock_buffer apb_clk_flops_$i $apb_master [expr { $apb_x + 4 * $i }] $apb_y $apb_flops]
}
foreach iterm $apb_loads {
  $iterm disconnect
  if { [[[$iterm getInst] getMaster] getName] eq $gate_master } {
    $iterm connect $apb_root
  } else {
    $iterm connect $apb_flops
  }
}
lappend leaf_nets [$apb_root getName] [$apb_flops getName]

global_connect

# the flow clones every clock inverter ahead of the tree builder, which would undo the trunk, so the
# trunk's inverters are held until flow/post_cts.tcl, after the supply connection
foreach name $::clock_trunk_cells {
  [$block findInst $name] setDoNotTouch 1
}
puts "clock tree: $clock_tree_buffers buffers placed, [llength $leaf_nets] leaf nets and [llength $gated_nets] gated nets to the tree builder"

# leaves by the tree builder, at most 8 sinks a buffer for the kit's fanout limit
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
  -repair_clock_nets -buf_list {sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -clk_nets [join [concat $leaf_nets $gated_nets] " "]]
