# functional ECO of release 1.1 on the routed layout of release 1.0 (flow/eco_lib.tcl)
# In sbft_apb the holding registers load under hold_load = take & apb_rst_n (the synchronized APB
# reset) in place of take, so that they never load while the APB side is in reset. The change is made
# by query: an and2 beside the holding registers' clock gate takes over its GATE pin, and a buffer
# gives the and2 its reset input, since the synchronizer's output net already drives eight loads (the
# kit's fanout limit); the request flip-flop's reset moves to that buffer to keep it at eight. Every
# existing cell stays where it is, and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] eco_lib.tcl]
set results $::env(ECO_RESULTS)
eco_read $::env(ECO_BASE) $::env(ECO_SDC)
set block [ord::get_db_block]
set db [ord::get_db]

proc eco_find_net {block name} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 40 "eco: no net $name in the start layout"
  }
  return $net
}

proc eco_find_iterm {block inst_name pin} {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    utl::error FLW 41 "eco: no instance $inst_name in the start layout"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    utl::error FLW 42 "eco: no pin $pin on $inst_name"
  }
  return $iterm
}

# the pin must sit on the net that the 1.0 netlist gives it, or the patch would land elsewhere
proc eco_expect {iterm net} {
  set on [$iterm getNet]
  if { $on eq "NULL" || [$on getName] ne [$net getName] } {
    utl::error FLW 43 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$net getName]"
  }
}

proc eco_new_inst {block db master_name name location} {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 44 "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    utl::error FLW 45 "eco: cannot create $name"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc eco_report {label} {
  puts "eco: $label"
  report_checks -path_delay max -through [get_pins u_apb.u_hold_gate.u_cell/GATE] -format end
  report_checks -path_delay min -through [get_pins u_apb.u_hold_gate.u_cell/GATE] -format end
  report_worst_slack -max
  report_worst_slack -min
}

eco_report "before"

set take [eco_find_net $block u_apb.take]
set reset [eco_find_net $block apb_sync_rst_n]
set gate [eco_find_iterm $block u_apb.u_hold_gate.u_cell GATE]
set request_reset [eco_find_iterm $block {u_apb.request$_DFF_PN0_} RESET_B]
eco_expect $gate $take
eco_expect $request_reset $reset

eco_snapshot $block
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# the new cells start on the clock gate and are legalised into the nearest free sites
set near [[$gate getInst] getLocation]
set buffer [eco_new_inst $block $db sg13g2_buf_1 u_apb.hold_reset_buf $near]
set and [eco_new_inst $block $db sg13g2_and2_1 u_apb.hold_load_and $near]
set reset_local [odb::dbNet_create $block u_apb.hold_reset_n]
set hold_load [odb::dbNet_create $block u_apb.hold_load]

[$buffer findITerm A] connect $reset
[$buffer findITerm X] connect $reset_local
$request_reset disconnect
$request_reset connect $reset_local
[$and findITerm A] connect $take
[$and findITerm B] connect $reset_local
[$and findITerm X] connect $hold_load
$gate disconnect
$gate connect $hold_load

eco_legalize $block
write_db $results/6_0_eco_placed.odb
foreach inst [list $buffer $and] {
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
eco_reroute $block $results
