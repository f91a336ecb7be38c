# large clock gates split by position
# a gate whose registers spread across the die needs a deep or long tree that arrives last and
# sets the insertion of every other group, so its registers are split by bisection into groups of
# at most 64 within 300 um (half perimeter), and each further group gets a copy of the gate on the
# same clock, enable and test enable; the copies are made after global placement so that repair
# and the scan enable tree see their pins
source [file join [file dirname [info script]] tree_groups.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master sg13g2_slgcp_1
set split_loads 64
set split_span [expr { 300 * $dbu }]
set copies 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $gate_master } {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set points {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend points [concat [list $iterm] [tree_location $iterm]]
    }
  }
  set groups [tree_bisect $points $split_loads $split_span]
  if { [llength $groups] == 1 } {
    continue
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$index]
    set copy_net [odb::dbNet_create $block [$output getName]_$index]
    $copy_net setSigType CLOCK
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if { $net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      [$copy findITerm $pin] connect [expr { $pin eq "GCLK" ? $copy_net : $net }]
    }
    set x 0
    set y 0
    foreach point $group {
      set load [lindex $point 0]
      $load disconnect
      $load connect $copy_net
      incr x [lindex $point 1]
      incr y [lindex $point 2]
    }
    $copy setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "clock gate split: [$inst getName] with [llength $points] loads in [llength $groups] groups"
}
global_connect
puts "clock gate split: $copies copies"
