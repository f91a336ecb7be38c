read_db $::env(METAL_RESULTS)/6_0_metal.odb
set block [ord::get_db_block]

# router's checker around each changed net, and the kit's antenna rules on it
set listing [open $::env(METAL_RESULTS)/metal_eco_nets.txt]
set markers 0
while {[gets $listing line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set report $::env(METAL_RESULTS)/metal_eco_drc.rpt
  file delete $report
  drt::check_drc -box [list [expr {$x0 - 2000}] [expr {$y0 - 2000}] [expr {$x1 + 2000}] [expr {$y1 + 2000}]] -output_file $report
  if {![file exists $report]} {
    error "metal-eco: the router's checker wrote no report for $name"
  }
  set count [llength [regexp -all -inline -line {^violation type} [read [set handle [open $report]]]]]
  close $handle
  puts "metal-eco: $name, $count router markers"
  incr markers $count
  if {[check_antennas -net $name] != 0} {
    error "metal-eco: $name breaks the kit's antenna rules"
  }
}
close $listing
if {$markers > 0} {
  error "metal-eco: $markers router markers"
}

write_db $::env(METAL_RESULTS)/6_1_fill.odb
