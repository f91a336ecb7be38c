# clock arrival at the registers of a clock
# flat list of STA pin, database instance and arrival (ns) for each edge-triggered register's
# clock pin, macros left out; property is the arrival that get_property reads at the pin
proc register_arrivals { clock { property arrival_max_rise } } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    # a pin that the clock does not reach reads -INF (INF for an early arrival)
    set time [get_property $pin $property]
    if { ![string is double -strict $time] || abs($time) > 1e6 } {
      utl::error FLW 50 "[get_full_name $pin] has no clock arrival"
    }
    lappend arrivals $pin $inst $time
  }
  return $arrivals
}
