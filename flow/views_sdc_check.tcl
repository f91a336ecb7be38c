source [file join [file dirname [info script]] views_load.tcl]
set source $::env(VIEWS_SDC_SOURCE)

# the project's SDC finds its port references once the tree is marked as built; the handed-over
# SDC is read alone and must not bring in the sign-off procedures (at_mean_arrival)
if { $source eq "project" } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
if { $source ne "project" && [info commands at_mean_arrival] ne "" } {
  utl::error FLW 32 "$::env(VIEWS_SDC) sources the sign-off procedures"
}

# worst slack over all paths, and at each endpoint of the paths from the inputs, to the outputs and
# from the scan enable
proc slacks { side args } {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    set endpoint [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if { ![dict exists $found $endpoint] || $slack < [dict get $found $endpoint] } {
      dict set found $endpoint $slack
    }
  }
  return $found
}

set figures [open $::env(VIEWS_FIGURES) w]
foreach {check side} {setup max hold min} {
  set worst [lsort -real [lmap path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    sta::time_sta_ui [$path_end slack]
  }]]
  puts $figures [format "%s\tall\t*\t%.4f" $check [lindex $worst 0]]
  # the scan enable again on its own, which only shift mode times
  foreach {paths selection} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]] \
                               scan_en [list -from [get_ports scan_en]]] {
    dict for {endpoint slack} [slacks $side {*}$selection] {
      puts $figures [format "%s\t%s\t%s\t%.4f" $check $paths $endpoint $slack]
    }
  }
}
close $figures
