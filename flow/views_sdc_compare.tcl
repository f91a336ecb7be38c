lassign $argv folder tolerance required

# mode_corner_source.tsv, each line: check, paths, endpoint, slack in ns
set slacks {}
foreach path [lsort [glob -nocomplain -directory $folder *.tsv]] {
  lassign [split [file rootname [file tail $path]] _] mode corner source
  set file [open $path]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] check paths endpoint slack
    dict set slacks [list $mode $corner $check $paths] $endpoint $source $slack
  }
  close $file
}
if { [dict size $slacks] == 0 } {
  puts "views-sdc-check: FAIL, no figures in $folder"
  exit 1
}

# worst slack and largest difference of each group, and each endpoint that differs
set failures 0
set compared 0
set largest 0.0
puts [format "%-6s %-5s %-6s %-8s %9s %9s %9s %10s" mode corner check paths endpoints project handoff difference]
dict for {key endpoints} $slacks {
  lassign $key mode corner check paths
  set worst {project "" handoff ""}
  set difference 0.0
  dict for {endpoint sources} $endpoints {
    foreach source {project handoff} {
      if { ![dict exists $sources $source] || ![string is double -strict [dict get $sources $source]] } {
        puts "views-sdc-check: $mode $corner $check $paths $endpoint has no slack with the $source SDC"
        incr failures
        continue
      }
      set slack [dict get $sources $source]
      if { [dict get $worst $source] eq "" || $slack < [dict get $worst $source] } {
        dict set worst $source $slack
      }
    }
    if { [dict size $sources] == 2 && [string is double -strict [dict get $sources project]]
         && [string is double -strict [dict get $sources handoff]] } {
      incr compared
      set offset [expr { [dict get $sources handoff] - [dict get $sources project] }]
      if { abs($offset) > abs($difference) } {
        set difference $offset
      }
      if { abs($offset) > $tolerance } {
        puts "views-sdc-check: $mode $corner $check $paths $endpoint differs by [format %+.4f $offset] ns"
        incr failures
      }
    }
  }
  set largest [expr { max($largest, abs($difference)) }]
  puts [format "%-6s %-5s %-6s %-8s %9d %9s %9s %+10.4f" $mode $corner $check $paths [dict size $endpoints] \
    [dict get $worst project] [dict get $worst handoff] $difference]
}

# groups that both SDCs must time at every corner of their mode (MODE:PATHS)
foreach group $required {
  lassign [split $group :] mode paths
  set corners [lsort -unique [lmap key [dict keys $slacks] {
    if { [lindex $key 0] ne $mode } {
      continue
    }
    lindex $key 1
  }]]
  if { [llength $corners] == 0 } {
    puts "views-sdc-check: no figures of mode $mode, which must time $paths"
    incr failures
  }
  foreach corner $corners {
    foreach check {setup hold} {
      set timed 0
      set key [list $mode $corner $check $paths]
      if { [dict exists $slacks $key] } {
        dict for {endpoint sources} [dict get $slacks $key] {
          if { [dict exists $sources project] && [dict exists $sources handoff] } {
            incr timed
          }
        }
      }
      if { $timed == 0 } {
        puts "views-sdc-check: $mode $corner $check has no endpoint of $paths timed by both SDCs"
        incr failures
      } else {
        puts "views-sdc-check: $mode $corner $check times $timed endpoints of $paths with both SDCs"
      }
    }
  }
}
if { $failures > 0 } {
  puts "views-sdc-check: FAIL, $failures slacks or groups missing, or slacks more than $tolerance ns apart"
  exit 1
}
puts "views-sdc-check: PASS, $compared slacks within $tolerance ns, largest difference [format %.4f $largest] ns"
