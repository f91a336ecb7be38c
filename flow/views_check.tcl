set views $::env(VIEWS)
set top $::env(VIEWS_TOP)
set scenes $::env(VIEWS_SCENES)
set corners [lmap {corner libraries parasitics} $scenes { set corner }]
set failures 0

proc fail { message } {
  puts "views-check: FAIL $message"
  incr ::failures
}

# signal pins of one view, pin name to direction
proc record_pin { view name direction } {
  dict set ::pins $view $name [string tolower $direction]
}

# netlist, linked against the cell views of every corner
read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_CELL_LEFS) {
  read_lef $lef
}
define_corners {*}$corners
foreach {corner libraries parasitics} $scenes {
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_verilog $views/$top.v
link_design $top
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  record_pin netlist [$bterm getName] [$bterm getIoType]
}

# abstract
read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
if { $master eq "NULL" } {
  fail "$top.lef has no macro $top"
} else {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "views-check: abstract $top.lef, [expr { [$master getWidth] / double($dbu) }] by [expr { [$master getHeight] / double($dbu) }] um"
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
      [$box getTechLayer] getName
    }]]
    if { [$mterm getSigType] in {POWER GROUND} } {
      dict set supplies $name [$mterm getSigType]
      if { $layers ne "TopMetal1" } {
        fail "supply pin $name is on $layers, not TopMetal1 alone"
      }
      continue
    }
    record_pin abstract $name [$mterm getIoType]
    if { $layers ne "Metal3" } {
      fail "pin $name is on $layers, not Metal3 alone"
    }
  }
  if { $supplies ne {VDD POWER VSS GROUND} && $supplies ne {VSS GROUND VDD POWER} } {
    fail "supply pins are {$supplies}, not VDD (power) and VSS (ground)"
  }
  puts "views-check: abstract supply pins [join [lmap {name type} $supplies { string cat $name " (" [string tolower $type] ")" }] {, }] on TopMetal1"

  # every routing layer up to TopMetal1 obstructed, TopMetal2 free
  set obstructed [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  if { [lsort $obstructed] ne [lsort $expected] } {
    fail "obstructions on {$obstructed}, expected on {$expected}"
  }
  puts "views-check: abstract obstructions on $obstructed"
}

# timing models, one for each mode and corner
# the models of both modes share a corner and differ in their arcs, which the reader reports for
# each arc of one that the other lacks
suppress_message STA 1111
set model_supplies {}
foreach mode $::env(VIEWS_MODES) {
  foreach corner $corners {
    set view ${mode}_$corner
    set model $views/${top}_$view.lib
    read_liberty -corner $corner $model
    set cells [get_lib_cells -quiet ${top}_$view/$top]
    if { [llength $cells] != 1 } {
      fail "$model has no cell $top in a library ${top}_$view"
      continue
    }
    set ports [[lindex $cells 0] liberty_port_iterator]
    while { [$ports has_next] } {
      set port [$ports next]
      if { [$port is_pwr_gnd] } {
        dict lappend model_supplies $view [get_name $port]
        continue
      }
      if { ![$port is_bus] } {
        record_pin $view [get_name $port] [sta::liberty_port_direction $port]
        continue
      }
      set bus_direction [sta::liberty_port_direction $port]
      set members [$port member_iterator]
      while { [$members has_next] } {
        set member [$members next]
        record_pin $view [get_name $member] [sta::liberty_port_direction $member]
        if { [sta::liberty_port_direction $member] ne $bus_direction } {
          fail "$model: bit [get_name $member] is not $bus_direction like its bus"
        }
      }
      $members finish
    }
    $ports finish
    set model_supply [expr { [dict exists $model_supplies $view] ? [lsort [dict get $model_supplies $view]] : {} }]
    if { $model_supply ne {VDD VSS} } {
      fail "$model has supply pins {$model_supply}, expected VDD and VSS"
    }

    # scan enable arcs, read from the text: setup and hold against both clocks in shift mode, none
    # in functional mode, which holds it low
    set file [open $model]
    set text [read $file]
    close $file
    set start [string first {pin("scan_en")} $text]
    set end [string first {pin(} $text [expr { $start + 1 }]]
    set arcs [lsort [lmap {match clock type} [regexp -all -inline {related_pin : "([^"]+)";\s*timing_type : (\w+);} \
      [string range $text $start [expr { $end < 0 ? "end" : $end - 1 }]]] { list $clock $type }]]
    set expected [dict get {func {} shift {{apb_clk hold_rising} {apb_clk setup_rising} {clk hold_rising} {clk setup_rising}}} $mode]
    if { $start < 0 } {
      fail "$model has no pin scan_en"
    } elseif { $arcs ne $expected } {
      fail "$model: scan_en arcs {$arcs}, expected {$expected}"
    } else {
      puts "views-check: $view scan_en arcs [expr { [llength $arcs] ? [join $arcs {, }] : {none} }]"
    }
  }
}

# pin lists against the netlist
set views_read [dict keys $pins]
foreach view {netlist abstract} {
  if { $view ni $views_read } {
    fail "no signal pins read from the $view"
    dict set pins $view {}
  }
}
foreach view [dict keys $pins] {
  set buses {}
  set counts {}
  dict for {name direction} [dict get $pins $view] {
    dict incr counts $direction
    if { [regexp {^(.+)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus $bit
    }
  }
  set widths {}
  dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    set width [llength $bits]
    if { [lindex $bits end] - [lindex $bits 0] + 1 != $width } {
      fail "$view: bus $bus has bits {$bits}, not a contiguous range"
    }
    dict set widths $bus [lindex $bits end]:[lindex $bits 0]
  }
  dict set bus_ranges $view $widths
  set listed [lmap {bus range} [lsort -stride 2 $widths] { string cat $bus \[ $range \] }]
  puts "views-check: $view [dict size [dict get $pins $view]] signal pins ($counts), buses [join $listed {, }]"
}
set names [lsort -unique [concat {*}[lmap view [dict keys $pins] { dict keys [dict get $pins $view] }]]]
foreach name $names {
  set reference [expr { [dict exists $pins netlist $name] ? [dict get $pins netlist $name] : "missing" }]
  foreach view [dict keys $pins] {
    set direction [expr { [dict exists $pins $view $name] ? [dict get $pins $view $name] : "missing" }]
    if { $direction ne $reference } {
      fail "pin $name is $reference in the netlist and $direction in the $view"
    }
  }
}
foreach view [dict keys $pins] {
  if { [lsort -stride 2 [dict get $bus_ranges $view]] ne [lsort -stride 2 [dict get $bus_ranges netlist]] } {
    fail "$view buses differ from the netlist's"
  }
}
puts "views-check: compared [llength $names] pin names, directions and bus ranges across [join [dict keys $pins] {, }]"

# parasitics of each corner against the netlist
# each file is read under a name of its own, since the annotation report reads one named set;
# a driver without a load (an unread input, a clock-tree dummy load) has no wire to annotate
foreach {corner libraries parasitics} $scenes {
  set before $failures
  utl::redirectStringBegin
  read_spef -name $corner -corner $corner $parasitics
  report_parasitic_annotation -name $corner -report_unannotated
  set report [utl::redirectStringEnd]
  set unloaded 0
  set listed 0
  set found ""
  foreach line [split $report \n] {
    if { [regexp {^\[(WARNING|ERROR)} $line] } {
      fail "[file tail $parasitics]: $line"
    } elseif { [regexp {^Found (\d+) unannotated drivers} $line -> found] } {
      continue
    } elseif { [regexp {^ (\S+)$} $line -> driver] } {
      incr listed
      set net ""
      if { [regexp {^(.+)/([^/]+)$} $driver -> instance terminal] && [set inst [$block findInst $instance]] ne "NULL" } {
        set net [[$inst findITerm $terminal] getNet]
      } elseif { [set bterm [$block findBTerm $driver]] ne "NULL" } {
        set net [$bterm getNet]
      }
      if { $net eq "" } {
        fail "[file tail $parasitics]: unannotated driver $driver is not in the netlist"
        continue
      }
      set loads 0
      if { $net ne "NULL" } {
        set loads [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
        incr loads [llength [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
      }
      if { $loads > 0 } {
        fail "[file tail $parasitics]: driver $driver with $loads loads has no parasitics"
      } else {
        incr unloaded
      }
    } elseif { [regexp {^Found (\d+) partially unannotated} $line -> partial] && $partial > 0 } {
      fail "[file tail $parasitics]: $partial drivers partially annotated"
    }
  }
  if { $found eq "" || $found != $listed } {
    fail "[file tail $parasitics]: the annotation report lists $listed drivers against a count of '$found'"
  }
  if { $failures == $before } {
    puts "views-check: [file tail $parasitics] annotates every loaded net ($unloaded drivers without a load)"
  }
}

# antenna values of the abstract's signal pins, read from its text
# a pin whose net reaches a cell in the netlist has its wiring's metal and cut areas, an input the
# gate area behind it and an output its driver's diffusion; a pin that reaches no cell has none
set file [open $views/$top.lef]
set lef [read $file]
close $file
# each PIN statement's lines up to its first PORT, by pin name
set statements {}
set name ""
foreach line [split $lef \n] {
  if { [regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin] } {
    set name $pin
    dict set statements $name ""
  } elseif { $name ne "" && [regexp {^\s*PORT\s*$} $line] } {
    set name ""
  } elseif { $name ne "" } {
    dict append statements $name "$line\n"
  }
}
# a signal pin whose net reaches a cell of the netlist
proc reaches_cell { bterm } {
  set net [$bterm getNet]
  expr { [$bterm getSigType] ni {POWER GROUND} && $net ne "NULL" && [llength [$net getITerms]] > 0 }
}
set with_values 0
dict for {name body} $statements {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set connected [reaches_cell $bterm]
  set stated [lsort -unique [regexp -all -inline {ANTENNA[A-Z]+} $body]]
  set expected {}
  if { $connected } {
    set expected [dict get {input {ANTENNAGATEAREA ANTENNAMODEL ANTENNAPARTIALCUTAREA ANTENNAPARTIALMETALAREA} output {ANTENNADIFFAREA ANTENNAPARTIALCUTAREA ANTENNAPARTIALMETALAREA}} \
      [string tolower [$bterm getIoType]]]
  }
  foreach keyword $expected {
    if { $keyword ni $stated } {
      fail "abstract pin $name has no $keyword"
    }
  }
  if { !$connected && [llength $stated] > 0 } {
    fail "abstract pin $name reaches no cell but states {$stated}"
  }
  foreach {match value} [regexp -all -inline {ANTENNA(?:GATE|DIFF|PARTIALMETAL|PARTIALCUT)AREA\s+(\S+)} $body] {
    if { ![string is double -strict $value] || $value <= 0.0 } {
      fail "abstract pin $name has an antenna area of $value"
    }
  }
  incr with_values $connected
}
set reaching [llength [lsearch -all [lmap bterm [$block getBTerms] { reaches_cell $bterm }] 1]]
if { $with_values != $reaching } {
  fail "abstract antenna values read for $with_values pins, the netlist has $reaching pins that reach a cell"
}
puts "views-check: abstract antenna values on $with_values pins that reach a cell"

if { $failures > 0 } {
  puts "views-check: FAIL, faults found: $failures"
  exit 1
}
puts "views-check: PASS"
