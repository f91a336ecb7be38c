source [file join [file dirname [info script]] views_load.tcl]
set top [[ord::get_db_block] getName]

# project constraints on the built tree
# the port budgets refer to the register nearest the mean clock arrival, which the project's SDC
# finds only once the tree is marked as built
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
foreach clock {clk apb_clk} {
  foreach corner $corners {
    puts "views: mean arrival of $clock at $corner [format %.3f [mean_clock_arrival $clock $corner]] ns"
  }
}

set written $::env(VIEWS_HANDOFF_SDC).written
write_sdc -no_timestamp $written

# every port budget must name its reference register; an input delay without one is allowed only
# on a port that a set_max_delay -ignore_clock_latency bounds from the port itself (the reset pins,
# whose input delay only gives the path a launch clock)
set source [open $written]
set text [read $source]
close $source
set bounded {}
foreach command [split [string map [list "\\\n" " "] $text] \n] {
  if { [regexp {^set_max_delay -ignore_clock_latency} $command]
       && [regexp {\-from (\[list .*?\]\]|\[get_ports \{[^\}]+\}\])} $command -> from] } {
    foreach {-> port} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
      lappend bounded $port
    }
  }
}
set references {}
set unreferenced {}
foreach line [split $text \n] {
  if { ![regexp {^set_(input|output)_delay} $line] } {
    continue
  }
  if { [regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] } {
    dict incr references $pin
  } elseif { [regexp {^set_input_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> port]
             && $port in $bounded } {
    lappend unreferenced $port
  } else {
    utl::error FLW 31 "port budget without a reference register: $line"
  }
}
dict for {pin count} $references {
  puts "views: $count port budgets refer to $pin"
}
foreach port [lsort $unreferenced] {
  puts "views: input delay on $port without a reference register, bounded by set_max_delay from the port"
}

# handed-over file
set target [open $::env(VIEWS_HANDOFF_SDC) w]
puts $target "# $top constraints of [file rootname [file tail $::env(VIEWS_SDC)]] mode, written by write_sdc from"
puts $target "# $::env(VIEWS_SDC) on the final layout with every corner loaded. Each port budget refers"
puts $target "# to the clock pin of the register nearest the mean clock arrival at all corners."
puts -nonewline $target $text
close $target
file delete $written
