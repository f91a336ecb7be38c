# via resistance of the technology LEF for the extraction, as sign-off extracts
source [file join [file dirname [info script]] via_resistance.tcl]
set tech [ord::get_db_tech]
foreach {via ohms} $via_ohms {
  [$tech findLayer $via] setResistance $ohms
}
