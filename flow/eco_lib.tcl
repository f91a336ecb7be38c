# procedures of the ECO on a routed database (flow/eco.tcl)
#   eco_read: libraries of both sign-off corners, the database, the base layout's per-corner
#     sign-off parasitics and the constraints
#   eco_snapshot / eco_legalize / eco_reroute: cells and net pins before the change, legalisation of
#     new and resized cells with every unchanged cell locked, and routing of the nets whose pins changed

proc eco_read {base sdc} {
  set kit_lib $::env(FLOW_WORK)/kit
  set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  define_corners slow fast
  read_liberty -corner slow $cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $kit_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  read_db $base/6_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] rc.tcl]
  read_spef -corner slow $base/6_final_slow.spef
  read_spef -corner fast $base/6_final_fast.spef

  # parasitics before the constraints, so that each port budget refers to the register that the
  # extracted clock arrivals put nearest the mean, as sign-off reads it; read first, the constraints
  # pick it on wires without parasitics
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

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

# cells and signal-net pins before the change; fillers are taken out, since new cells go into their sites
proc eco_snapshot {block} {
  set ::eco_cells_before [eco_cells $block]
  set ::eco_pins_before [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set ::eco_pins_before [$net getName] [eco_net_pins $net]
    }
  }
  remove_fillers
}

# legalise the new and resized cells only
proc eco_legalize {block} {
  set cells_after [eco_cells $block]
  set locked {}
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco_cells_before $name] && [dict get $::eco_cells_before $name] eq [dict get $cells_after $name] } {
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
}

# route again the nets whose pins changed, repair antennas, fill and write the database
proc eco_reroute {block results} {
  set rerouted 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    if { [dict exists $::eco_pins_before $name] && [dict get $::eco_pins_before $name] eq [eco_net_pins $net] } {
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
  # and resized cells otherwise meet stale ones (DRT-1231); the router then takes them as they are
  # instead of computing them a second time
  if { $rerouted > 0 } {
    set started [clock seconds]
    pin_access
    puts "eco: pin access [expr { [clock seconds] - $started }] s"
    set started [clock seconds]
    detailed_route -no_pin_access -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "eco: detailed route [expr { [clock seconds] - $started }] s"
    # diodes are new cells, so a repair round lets the router compute their access points
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
      repair_antennas
      detailed_route -output_drc $results/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
  }
  filler_placement {sg13g2_fill_1 sg13g2_fill_2}
  global_connect
  write_db $results/6_1_fill.odb
  write_sdc $results/6_1_fill.sdc
}
