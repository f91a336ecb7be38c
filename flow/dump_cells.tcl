# writes die, SRAM and cell boxes with each cell's unit, for the layout map and the region figures
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_CELLS) w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_fill* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [$master isBlock] } {
    set unit sram
  } elseif { [regexp {^(u_notch|u_dbuf|u_xpoint|u_trigger|u_apb|beam)} $name -> unit] } {
  } elseif { [regexp {^(clkbuf|clkload|delaybuf)} $name] } {
    set unit clock
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $out "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]"
}
close $out
