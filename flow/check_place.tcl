set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# every object query of the SDC is wrapped so that an empty result without -quiet is recorded
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sbft_$command
  proc $command { args } [string map [list COMMAND $command] {
    set result [uplevel 1 [list sbft_COMMAND {*}$args]]
    if { [llength $result] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
set ::clock_tree_built 0
utl::teeStringBegin
source $::env(SBFT_SDC_FILE)
set sdc_messages [utl::teeStringEnd]
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# a query with several patterns matches something when one of them is mistyped
foreach line [split $sdc_messages "\n"] {
  if { [regexp {STA-\d+\]? (.* not found)} $line -> message] } {
    lappend failures "constraint pattern matches nothing: $message"
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_report [sta::redirect_string_end]
puts $setup_report
if { [regexp -nocase {unconstrained} $setup_report] } {
  lappend failures "unconstrained endpoints, see the report above"
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % 5 != 0 || $y % 5 != 0 } {
    lappend failures "macro $name is off the 0.005 um manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
if { [llength $macros] != 4 } {
  lappend failures "expected 4 macros, found [llength $macros]"
}

# supplies
# every supply pin on its net, and each net a grid with block pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ne "POWER" && $type ne "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    set expected [expr { $type eq "POWER" ? "VDD" : "VSS" }]
    if { $net eq "NULL" || [$net getName] ne $expected } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0 } {
    lappend failures "supply $net_name has no grid or no block pin"
    continue
  }
  if { [catch { check_power_grid -net $net_name -floorplanning } message] } {
    lappend failures "supply $net_name grid check: $message"
  }
}

foreach failure $failures {
  puts "check_place: FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "check_place: PASS"
