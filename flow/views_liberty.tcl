source [file join [file dirname [info script]] views_load.tcl]
set block [ord::get_db_block]
set top [$block getName]
set corner [lindex $corners 0]
set model $::env(VIEWS_MODEL).written

# constraints without their driving cells
# write_timing_model counts a port's driving cell into the model's arcs, and the chip adds its own
# driver's delay on the model's pin capacitance once more. With the SDC's buf_4 on every input, the
# fast functional model of release 1.2's layout gave clock tree paths and clock-to-output 26 ps
# later, which hides hold misses at the chip's registers behind the outputs, and input arcs with
# 19 to 20 ps more hold and less setup. Without them the arcs start at the pins.
set file [open $::env(VIEWS_SDC)]
set lines [split [read $file] \n]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set dropped [expr { [llength $lines] - [llength $kept] }]
if { $dropped == 0 } {
  utl::error FLW 36 "$::env(VIEWS_SDC) has no set_driving_cell to leave out"
}
set sdc $model.sdc
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file
read_sdc $sdc
file delete $sdc
puts "views: model written without the SDC's $dropped set_driving_cell commands"

# the library takes the name of the file, TOP_MODE_CORNER
write_timing_model -scene $corner -library_name [file rootname [file tail $::env(VIEWS_MODEL)]] -cell_name $top $model

# supply pins
# the model writer lists the supply ports as plain inputs, so each becomes a pg_pin on a voltage
# of its own, at the library's nominal voltage or at zero
set file [open $model]
set text [read $file]
close $file
if { ![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts] } {
  utl::error FLW 33 "$model has no nom_voltage"
}
set voltages {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER { set type primary_power; set level $volts }
    GROUND { set type primary_ground; set level 0.0 }
    default { continue }
  }
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}"
  set count [regsub $pattern $text "\n\\1pg_pin(\"$name\") {\n\\1  voltage_name : $name;\n\\1  pg_type : $type;\n\\1}" text]
  if { $count != 1 } {
    utl::error FLW 34 "$model: supply pin $name not found as a plain pin"
  }
  append voltages "  voltage_map ($name, $level);\n"
}
if { ![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text] } {
  utl::error FLW 35 "$model: no place for the voltage map"
}
set file [open $::env(VIEWS_MODEL) w]
puts -nonewline $file $text
close $file
file delete $model
