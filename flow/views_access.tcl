set views $::env(VIEWS)
set top $::env(VIEWS_TOP)
set work $::env(VIEWS_WORK)
set failures 0

proc fail { message } {
  puts "views-check: FAIL $message"
  incr ::failures
}

read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
read_lef $views/$top.lef
read_liberty $views/${top}_func_slow.lib

# test top with the block placed 200 um from every die edge and each signal pin on a port
set master [[ord::get_db] findMaster $top]
set buses {}
set signal_pins 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_pins
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if { [regexp {^(.+)\[(\d+)\]$} $name -> bus bit] } {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if { [llength $bits] > 0 } {
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set test_top $work/access_top.v
set file [open $test_top w]
puts $file "module access_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $test_top
link_design access_top
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { [$master getWidth] / double($dbu) }]
set height [expr { [$master getHeight] / double($dbu) }]
set margin 200.0
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr { $width + 2 * $margin }] [expr { $height + 2 * $margin }]] \
  -core_area [list 10 10 [expr { $width + 2 * $margin - 10 }] [expr { $height + 2 * $margin - 10 }]]
source $::env(VIEWS_TRACKS)
place_inst -name u_block -location [list $margin $margin] -status FIRM
place_pins -hor_layers Metal3 -ver_layers Metal2

# supply from TopMetal2 straps across the block
# TopMetal2 runs horizontally over the vertical TopMetal1 pins, with a TopVia2 array at each crossing
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 100.0 -offset 50.0
define_pdn_grid -macro -name block -instances u_block -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen
foreach net {VDD VSS} {
  utl::teeStringBegin
  check_power_grid -net $net
  set report [utl::teeStringEnd]
  if { ![string match "*All shapes on net $net are connected*" $report] } {
    fail "TopMetal2 straps do not reach every $net shape of the block"
  }
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    incr vias [llength [lsearch -all [lmap box [$swire getWires] { $box isVia }] 1]]
  }
  puts "views-check: test top joins $net from TopMetal2 with $vias via arrays"
}

# pin access and routing of every signal pin
set_routing_layers -signal Metal2-Metal5
utl::teeStringBegin
set stopped [catch {
  pin_access -verbose 1
  global_route
  detailed_route -droute_end_iter 8
} message]
set report [utl::teeStringEnd]
if { $stopped } {
  fail "routing the test top stopped: $message"
} else {
  if { ![regexp {#macroNoAp\s*=\s*(\d+)} $report -> unreachable] } {
    fail "pin access gave no count of pins without an access point"
  } elseif { $unreachable > 0 } {
    fail "$unreachable block pins without an access point"
  }
  set counts [regexp -all -inline {Number of violations = (\d+)\.} $report]
  if { [llength $counts] == 0 } {
    fail "detailed routing gave no violation count"
  } elseif { [lindex $counts end] > 0 } {
    fail "[lindex $counts end] routing violations at the test top"
  } else {
    puts "views-check: test top routes $signal_pins signal ports to the block on Metal2 to Metal5,\
      $unreachable pins without an access point, no violation"
  }
}

if { $failures > 0 } {
  puts "views-check: FAIL, the abstract does not serve a test top"
  exit 1
}
puts "views-check: abstract PASS"
