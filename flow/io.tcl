set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set track_pitch 0.42
set band_margin 10.0

# bits of a bus, lowest index first
proc bus_bits { pattern } {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# logic band between the SRAM rows
set band_y0 [expr { [$die yMin] / double($dbu) }]
set band_y1 [expr { [$die yMax] / double($dbu) }]
set center_y [expr { ($band_y0 + $band_y1) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set bottom [expr { [$box yMin] / double($dbu) }]
  set top [expr { [$box yMax] / double($dbu) }]
  if { $bottom > $center_y } {
    set band_y1 [expr { min($band_y1, $bottom) }]
  } else {
    set band_y0 [expr { max($band_y0, $top) }]
  }
}
set band_y0 [expr { $band_y0 + $band_margin }]
set band_y1 [expr { $band_y1 - $band_margin }]
puts "io: logic band from [format %.2f $band_y0] to [format %.2f $band_y1] um"

# spread one edge's pins over the band, first name at the top
proc place_edge { names x } {
  upvar band_y0 band_y0 band_y1 band_y1 track_pitch track_pitch
  set step [expr { ($band_y1 - $band_y0) / [llength $names] }]
  set y [expr { $band_y1 - $step / 2 }]
  foreach name $names {
    set track_y [expr { round($y / $track_pitch) * $track_pitch }]
    place_pin -pin_name $name -layer Metal3 -location [list $x $track_y] \
      -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr { $y - $step }]
  }
}

# west edge: scan, samples with clock and reset, then APB
set west {}
lappend west {*}[bus_bits scan_in*] {*}[bus_bits scan_out*]
set samples [bus_bits smp_data*]
lappend west {*}[lrange $samples 0 47]
lappend west smp_valid clk rst_n
lappend west {*}[lrange $samples 48 95]
lappend west apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
lappend west {*}[bus_bits apb_paddr*] {*}[bus_bits apb_pwdata*] {*}[bus_bits apb_prdata*]
lappend west apb_pready apb_pslverr scan_en scan_mode
place_edge $west [expr { [$die xMin] / double($dbu) }]

# east edge: delayed channels 0 to 3, trigger record, delayed channels 4 to 7
set east {}
set delayed [bus_bits dly_data*]
lappend east {*}[lrange $delayed 0 63]
lappend east dly_valid trg_valid trg_ready
lappend east {*}[bus_bits trg_data*]
lappend east {*}[lrange $delayed 64 127]
place_edge $east [expr { [$die xMax] / double($dbu) }]

# every port must have been placed by the lists above
set placed [concat $west $east]
foreach port [get_ports *] {
  if { [lsearch -exact $placed [get_full_name $port]] < 0 } {
    utl::error FLW 10 "port [get_full_name $port] has no place on the west or east edge"
  }
}
if { [llength $placed] != [llength [lsort -unique $placed]] } {
  utl::error FLW 11 "a port is listed twice in the pin order"
}
