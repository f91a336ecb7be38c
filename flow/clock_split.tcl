# clock fan-out
# the tree builder can leave a gated-clock buffer with more than 8 sinks, the library's fanout
# limit, so each group of at most 8 sinks gets a buffer of the same kind beside it, driven by the
# original
set block [ord::get_db_block]
set split_count 0

# names go on from those of an earlier split, since the ECO splits again after the clock tree stage
set split_index 0
while { [$block findInst clock_split_$split_index] ne "NULL" } {
  incr split_index
}

foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set master [[$driver getInst] getMaster]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set buffer [odb::dbInst_create $block $master clock_split_$split_index]
    set group_net [odb::dbNet_create $block clock_split_net_$split_index]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
      set box [[$iterm getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr split_count
    incr split_index
  }
}
puts "clock split: $split_count buffers"
