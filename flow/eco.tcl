# engineering change on the routed database: port buffers, clock fan-out, slew and capacitance,
# then setup and hold with margin, legalised and detail-routed again
set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set kit_lib $::env(FLOW_WORK)/kit
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

define_corners slow fast
read_liberty -corner slow $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef -corner slow $base/6_final.spef
read_spef -corner fast $base/6_final.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient][[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures $block]
remove_fillers
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/make_tracks.tcl
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

# port buffers
# the scan ports were stitched after the flow buffered the ports, so a buffer goes between each
# scan port and the flip-flop it meets
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match scan_* $name] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set direct 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set direct 1
    }
  }
  if { $direct } {
    set location [$bterm getBBox]
    regsub -all {[\[\]]} $name _ label
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name eco_port_$label -net_name eco_port_net_$label \
      -location [list [expr { [$location xMin] / double($dbu) }] [expr { [$location yMin] / double($dbu) }]]
    incr count
  }
}
puts "eco: $count port buffers"

# clock fan-out
# the tree left some gated-clock buffers with more than 8 sinks, the kit's fanout limit, so each
# group of at most 8 sinks gets a buffer of the same kind beside it, driven by the original
set count 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set clock_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr { $first + 7 }]]
    set buffer [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$count]
    set net [odb::dbNet_create $block eco_clock_split_net_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      set box [[$iterm getInst] getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "eco: $count clock split buffers"

# slew, capacitance and fanout with the margin of the maximum RC corner (12%), then timing
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
source [file join [file dirname [info script]] rebuffer_chains.tcl]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# rerouting
# the legalizer moves neighbours of the new cells under existing wires, and the router then
# finds pins without access (DRT-1231), so every signal net is detail-routed again from the
# incremental global route; the signatures count the nets that the change itself touched
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name] } {
    incr changed
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed nets changed, every signal net rerouted"
global_route -end_incremental
detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
