# engineering change on the routed database: the last slew, capacitance, setup and hold misses,
# timed on the sign-off parasitics of the base layout; unchanged cells stay locked, and only the
# nets whose pins changed are routed again
set base $::env(ECO_BASE)
set results $::env(ECO_RESULTS)
set kit_lib $::env(FLOW_WORK)/kit
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
read_liberty -corner slow $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $base/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] rc.tcl]
read_spef -corner slow $base/6_final_slow.spef
read_spef -corner fast $base/6_final_fast.spef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]

# cell and pin signature of every instance, to find what the change touched
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

set cells_before [eco_cells $block]
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

remove_fillers
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

source [file join [file dirname [info script]] clock_split.tcl]

# repair with the margins of the extraction's scatter; timing reads the sign-off parasitics on
# unchanged nets and the corner-scaled estimate on the new ones
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# legalise the new and resized cells only
set cells_after [eco_cells $block]
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed_cells new or resized cells, [llength $locked] cells locked"

write_db $results/6_0_eco_placed.odb

# reroute what changed
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [eco_net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# the access points that the router stored for the old placement are computed again, since moved
# and resized cells otherwise meet stale ones (DRT-1231)
if { $rerouted > 0 } {
  pin_access
  detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
}
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect
write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
