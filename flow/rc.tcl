# parasitics at the sign-off corners
# sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner
# (maximum RC) and by 0.88 at the fast corner (minimum RC), so every estimate of the flow takes the
# platform's layer figures with the same scaling, corner by corner
set rc_scale {slow 1.12 fast 0.88}
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
foreach line $rc_lines {
  if { ![regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail] } {
    continue
  }
  foreach {corner scale} $rc_scale {
    {*}$head[expr { $capacitance * $scale }]$tail -corner $corner
  }
}

# via resistance of the technology LEF
source [file join [file dirname [info script]] via_resistance.tcl]
foreach {via ohms} $via_ohms {
  foreach corner [dict keys $rc_scale] {
    set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }] -corner $corner
  }
}
