# final timing at the sign-off corners
# the extraction is nominal; these copies scale its capacitance as sign-off does (flow/rc.tcl)
set results $::env(RESULTS_DIR)
set rc_corners {}
source [file join [file dirname [info script]] rc.tcl]
foreach corner {slow fast} {
  set scale [dict get $rc_scale $corner]
  set source [open $results/6_final.spef]
  set target [open $results/6_final_$corner.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { !$scaled && $line eq "*C_UNIT 1 PF" } {
      set line "*C_UNIT $scale PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  if { !$scaled } {
    utl::error FLW 30 "no *C_UNIT 1 PF line in $results/6_final.spef"
  }
  read_spef -corner $corner $results/6_final_$corner.spef
}

# worst slack of each path group into the log and the report, total negative slack into the log
set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach {corner kind} {slow max slow min fast max fast min} {
  sta::redirect_string_begin
  set failed [catch { report_checks -path_delay $kind -scenes $corner -format slack_only } message]
  set slacks [sta::redirect_string_end]
  if { $failed } {
    utl::error FLW 36 "report_checks at the $corner corner, $kind delay: $message"
  }
  foreach channel [list stdout $report] {
    puts $channel "final: $corner corner, $kind delay"
    puts -nonewline $channel $slacks
  }
  report_tns -$kind
}
close $report
