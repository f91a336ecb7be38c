# via resistance of the technology LEF for the extraction, as sign-off extracts; the platform's
# setRC.tcl, read with the database, sets a tenth of it
set tech [ord::get_db_tech]
foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4 TopVia2 2.2} {
  [$tech findLayer $via] setResistance $ohms
}
