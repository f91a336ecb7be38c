# parasitics at the sign-off corners
# sign-off extracts with the kit's nominal rules and scales capacitance by 1.12 at the slow corner
# (maximum RC) and by 0.88 at the fast corner (minimum RC), so every estimate of the flow takes the
# platform's layer figures with the same scaling, corner by corner
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# via resistance of the technology LEF
source [file join [file dirname [info script]] via_resistance.tcl]

# the platform's figures with the capacitance scaled, then the via resistance given (ohm) in place
# of the platform's; further arguments (-corner) go to every command
proc set_scaled_rc { scale via_ohms args } {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach line $rc_lines {
    if { [regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail] } {
      {*}$head[expr { $capacitance * $scale }]$tail {*}$args
    } elseif { [regexp {^set_} $line] } {
      {*}$line {*}$args
    }
  }
  foreach {via ohms} $via_ohms {
    set_layer_rc -via $via -resistance [expr { $ohms / 1000.0 }] {*}$args
  }
}

# the flow's two corners; a script that times one corner of its own, or only needs the scale, sets
# rc_corners empty before it sources this file
if { ![info exists rc_corners] } {
  set rc_corners {slow fast}
}
foreach rc_corner $rc_corners {
  set_scaled_rc [dict get $rc_scale $rc_corner] $via_ohms -corner $rc_corner
}
