# reset distribution
# each synchronized reset reaches thousands of flops; repair_design buffers it with chains of small
# cells that miss recovery at the slow corner, so the buffers it placed are taken out again and a
# tree of fanout 8 (the library's limit) is built by recursive bisection of the sinks, leaf
# buffers at the centroid of their flops and each upper level at the centroid of its buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reset_min_sinks 64
set reset_fanout 8
set root_master sg13g2_buf_16
# buffer by the span of its group (half perimeter, um), leaves of a few flops on buf_4
set span_masters {400 sg13g2_buf_16 100 sg13g2_buf_8 0 sg13g2_buf_4}

proc reset_is_repeater {inst} {
  set name [[$inst getMaster] getName]
  return [expr { [string match sg13g2_buf_* $name] && ![$inst isDoNotTouch] }]
}

# loads of a net seen through repair buffers, which are removed on the way
proc reset_collapse {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [expr { [$inst findITerm X] eq "NULL" ? "NULL" : [[$inst findITerm X] getNet] }]
    if { [reset_is_repeater $inst] && $output ne "NULL" && [llength [$output getBTerms]] == 0 } {
      $iterm disconnect
      foreach load [reset_collapse $output] {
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

proc reset_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# groups of at most fanout sinks, split at the median of the longer side
proc reset_bisect {points fanout} {
  if { [llength $points] <= $fanout } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $points]
  # split on a multiple of the fanout so that the leaves fill up
  set groups [expr { ([llength $sorted] + $fanout - 1) / $fanout }]
  set half [expr { (($groups + 1) / 2) * $fanout }]
  if { $half >= [llength $sorted] } {
    set half [expr { [llength $sorted] / 2 }]
  }
  return [concat [reset_bisect [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
                 [reset_bisect [lrange $sorted $half end] $fanout]]
}

proc reset_buffer {block master name x y} {
  set lib_master [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $lib_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  set half_width [expr { [$lib_master getWidth] / 2 }]
  $inst setLocation [expr { $x - $half_width }] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# reset roots: nets that drive many flop resets once repair buffers are looked through
set roots {}
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "RESET_B" || [reset_is_repeater [$iterm getInst]] && [$iterm isInputSignal] } {
      incr resets
    }
  }
  if { $resets == 0 || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || [reset_is_repeater [$driver getInst]] } {
    continue
  }
  lappend roots $net
}

set tree_nets {}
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
        if { [reset_is_repeater [$iterm getInst]] } {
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

  set loads [reset_collapse $net]
  set root_name [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set points [lmap iterm $loads { concat [list $iterm] [reset_location $iterm] }]
  set level 0
  while { [llength $points] > $reset_fanout } {
    incr level
    set next {}
    set index 0
    foreach group [reset_bisect $points $reset_fanout] {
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
      set buffer [reset_buffer $block $master reset_tree_${root_name}_${level}_$index $x $y]
      set output [[$buffer findITerm X] getNet]
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend tree_nets $output
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr tree_count
    }
    set points $next
  }

  # root buffer beside the driver, so that the synchronizer's mux drives one pin
  set driver [$net getFirstOutput]
  lassign [reset_location $driver] x y
  set buffer [reset_buffer $block $root_master reset_tree_${root_name}_root $x $y]
  set output [[$buffer findITerm X] getNet]
  foreach point $points {
    [lindex $point 0] disconnect
    [lindex $point 0] connect $output
  }
  [$buffer findITerm A] connect $net
  lappend tree_nets $output
  incr tree_count
  puts "reset tree: [$net getName], $sinks flop resets, [llength $loads] loads, $level levels below the root"
}
if { $tree_count == 0 } {
  utl::error FLW 20 "reset tree: no reset net with $reset_min_sinks flop resets or more"
}

# later repairs leave the tree's nets alone; its cells may still be resized
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "reset tree: $tree_count buffers"
