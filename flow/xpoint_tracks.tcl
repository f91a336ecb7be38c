# routed track usage over the crosspoint region
# the region is the bounding box of the placed crosspoint cells (tap lines, selection, adder trees)
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set count 0
foreach inst [$block getInsts] {
  if { ![string match u_xpoint* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
  incr count
}
if { $count == 0 } {
  error "no crosspoint cells found"
}
set out [open $::env(FLOW_REGION) w]
puts $out "$count [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]"
close $out
write_def $::env(FLOW_DEF)
