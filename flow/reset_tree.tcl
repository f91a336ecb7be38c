# reset and scan enable distribution
# each synchronized reset reaches thousands of flops; repair_design buffers it with chains of small
# cells that miss recovery at the slow corner, so the buffers it placed are taken out again and a
# tree of fanout 8 (the library's limit) is built by recursive bisection of the sinks, leaf
# buffers at the centroid of their flops and each upper level at the centroid of its buffers.
# scan_en reaches every scan flop and clock gate, and repair_design's chains on it broke the
# fanout and capacitance limits, so it gets a tree of the same kind.
set block [ord::get_db_block]
source [file join [file dirname [info script]] tree_groups.tcl]
set reset_min_sinks 64

proc tree_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $name] && ![$inst isDoNotTouch] }]
}

# loads of a net seen through repair buffers, which are removed on the way
proc tree_collapse {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [expr { [$inst findITerm X] eq "NULL" ? "NULL" : [[$inst findITerm X] getNet] }]
    if { [tree_is_repeater $inst] && $output ne "NULL" && [llength [$output getBTerms]] == 0 } {
      $iterm disconnect
      foreach load [tree_collapse $output] {
        $load disconnect
        lappend loads $load
      }
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc tree_buffer {block master name x y} {
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $lib_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set half_width [expr { [$lib_master getWidth] / 2 }]
  $inst setLocation [expr { $x - $half_width }] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# tree of fanout 8 below a net, with buffers named PREFIX_NET_LEVEL_INDEX
# span_masters gives the buffer by the span of its group (half perimeter in um, largest first).
# The root buffer stands beside the driver, or with trunk_um at the centroid of the top level,
# which the driver reaches through buffers at most trunk_um apart. Later repairs leave the tree's
# nets alone, and may still resize its cells. Returns the loads, the levels below the root and the
# tree's nets.
proc tree_build {net prefix span_masters root_master {trunk_um 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set fanout 8
  set loads [tree_collapse $net]
  set root_name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set points [lmap iterm $loads { concat [list $iterm] [tree_location $iterm] }]
  set tree_nets {}
  set level 0
  while { [llength $points] > $fanout } {
    incr level
    set next {}
    set index 0
    foreach group [tree_bisect $points $fanout] {
      set x [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group])) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group])) }]
      set xs [lmap point $group { lindex $point 1 }]
      set ys [lmap point $group { lindex $point 2 }]
      set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
      foreach {limit master} $span_masters {
        if { $span >= $limit } {
          break
        }
      }
      set buffer [tree_buffer $block $master ${prefix}_${root_name}_${level}_$index $x $y]
      set output [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend tree_nets $output
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set points $next
  }

  # root buffer, so that the driver sees one pin
  set driver [$net getFirstOutput]
  lassign [tree_location $driver] x y
  set input $net
  if { $trunk_um > 0 } {
    set root_x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])) }]
    set root_y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points])) }]
    set across [expr { abs($root_x - $x) }]
    set length [expr { $across + abs($root_y - $y) }]
    set stages [expr { int(ceil($length / ($trunk_um * double($dbu)))) }]
    # trunk along the horizontal leg, then the vertical one
    for { set stage 1 } { $stage < $stages } { incr stage } {
      set distance [expr { $length * $stage / $stages }]
      if { $distance <= $across } {
        set stage_x [expr { $x + ($root_x >= $x ? $distance : -$distance) }]
        set stage_y $y
      } else {
        set stage_x $root_x
        set stage_y [expr { $y + ($root_y >= $y ? 1 : -1) * ($distance - $across) }]
      }
      set buffer [tree_buffer $block $root_master ${prefix}_${root_name}_trunk_$stage $stage_x $stage_y]
      [$buffer findITerm A] connect $input
      set input [[$buffer findITerm X] getNet]
      lappend tree_nets $input
    }
    set x $root_x
    set y $root_y
  }
  set buffer [tree_buffer $block $root_master ${prefix}_${root_name}_root $x $y]
  set output [[$buffer findITerm X] getNet]
  foreach point $points {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $output
  }
  [$buffer findITerm A] connect $input
  lappend tree_nets $output

  foreach tree_net $tree_nets {
    $tree_net setDoNotTouch 1
  }
  return [list [llength $loads] $level $tree_nets]
}

# reset roots: nets that drive many flop resets once repair buffers are looked through
set roots {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "RESET_B" || [tree_is_repeater [$iterm getInst]] && [$iterm isInputSignal] } {
      incr resets
    }
  }
  if { $resets == 0 || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [tree_is_repeater [$driver getInst]] } {
    continue
  }
  lappend roots $net
}

# buffer by the span of its group (half perimeter, um), leaves of a few flops on buf_4
set reset_masters {400 sg13g2_buf_16 100 sg13g2_buf_8 0 sg13g2_buf_4}
set tree_count 0
foreach net $roots {
  # count before taking anything apart
  set sinks 0
  set frontier [list $net]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach member $frontier {
      foreach iterm [$member getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [tree_is_repeater [$iterm getInst]] } {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        } elseif { [[$iterm getMTerm] getName] eq "RESET_B" } {
          incr sinks
        }
      }
    }
    set frontier [lsearch -all -inline -not $next NULL]
  }
  if { $sinks < $reset_min_sinks } {
    continue
  }

  set name [$net getName]
  lassign [tree_build $net reset_tree $reset_masters sg13g2_buf_16] loads levels tree_nets
  incr tree_count [llength $tree_nets]
  puts "reset tree: $name, $sinks flop resets, $loads loads, $levels levels below the root"
}
if { $tree_count == 0 } {
  utl::error FLW 20 "reset tree: no reset net with $reset_min_sinks flop resets or more"
}
puts "reset tree: $tree_count buffers"

# scan enable tree from the core side of its port buffer
# The enable is static while the clocks run, and shift mode leaves its tree most of a 40 ns cycle,
# so the leaves are buf_2. The port is at the west edge, and one wire from there to the root broke
# the slew limit at the slow corner, so a trunk with a buf_16 every 500 um reaches the root at the
# centroid of the top level.
set port_loads {}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads [$iterm getInst]
  }
}
set port_buffer [lindex $port_loads 0]
if { [llength $port_loads] != 1 || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
  utl::error FLW 24 "scan tree: scan_en drives [llength $port_loads] pins, not one port buffer"
}
set net [[$port_buffer findITerm X] getNet]
set scan_masters {400 sg13g2_buf_16 100 sg13g2_buf_8 0 sg13g2_buf_2}
lassign [tree_build $net scan_tree $scan_masters sg13g2_buf_16 500] loads levels tree_nets
puts "scan tree: scan_en past [$port_buffer getName], $loads loads, $levels levels below the root, [llength $tree_nets] buffers"
