set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set failures {}

proc fail { message } {
  lappend ::failures $message
}

# utilization at floorplan, scan flops included, over the core less the SRAMs and their halos
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set cell_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [$master isFiller] || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
foreach blockage [$block getBlockages] {
  if { [$blockage getInstance] eq "NULL" } {
    continue
  }
  set box [$blockage getBBox]
  set keepout_area [expr { $keepout_area + [$box getDX] * [$box getDY] / double($dbu * $dbu) }]
}
set utilization [expr { $cell_area / ($core_width * $core_height - $keepout_area) }]
set aspect [expr { $core_width / $core_height }]
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f $aspect]"
puts "floorplan: cells [format %.0f $cell_area] um2, SRAMs with halos [format %.0f $keepout_area] um2, utilization [format %.2f [expr { 100 * $utilization }]]%"
if { $utilization < 0.45 || $utilization > 0.51 } {
  fail "utilization [format %.2f [expr { 100 * $utilization }]]% is outside 48 +-3%"
}
if { $aspect < 1.4 || $aspect > 1.6 } {
  fail "aspect ratio [format %.3f $aspect] is outside 1.5 +-0.1"
}

# the placed design
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tolerance [expr { $dbu / 100 }]

# macros at their corners, pins toward the logic band, with halos
set sram_places {
  0 north west R0
  1 north east R0
  2 south west MX
  3 south east MX
}
set band_y0 [$core yMin]
set band_y1 [$core yMax]
foreach {index row side orient} $sram_places {
  set name u_dbuf_${index}/u_sram.u_macro
  set inst NULL
  foreach candidate [$block getInsts] {
    if { [[$candidate getMaster] getName] eq $sram_master && [regexp "^u_dbuf_${index}\[./\]u_sram" [$candidate getName]] } {
      set inst $candidate
    }
  }
  if { $inst eq "NULL" } {
    fail "$name is missing or not a $sram_master"
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] ne $orient } {
    fail "$name is [$inst getOrient], not $orient"
  }
  set x_edge [expr { $side eq "west" ? abs([$box xMin] - [$core xMin]) : abs([$box xMax] - [$core xMax]) }]
  set y_edge [expr { $row eq "south" ? abs([$box yMin] - [$core yMin]) : abs([$box yMax] - [$core yMax]) }]
  if { $x_edge > $tolerance || $y_edge > $tolerance } {
    fail "$name is not flush with the $row-$side corner of the core"
  }

  set pin_y 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
    incr pin_count
  }
  set pin_y [expr { $pin_y / $pin_count }]
  set inner_edge [expr { $row eq "north" ? [$box yMin] : [$box yMax] }]
  if { abs($pin_y - $inner_edge) > $dbu } {
    fail "$name has its pins on the outer edge, not facing the logic band"
  }
  if { $row eq "north" } {
    set band_y1 [expr { min($band_y1, [$box yMin]) }]
  } else {
    set band_y0 [expr { max($band_y0, [$box yMax]) }]
  }

  set halo 0
  foreach blockage [$block getBlockages] {
    if { [$blockage getInstance] eq $inst } {
      set keepout [$blockage getBBox]
      if { [$keepout yMin] < [$box yMin] || [$keepout yMax] > [$box yMax] } {
        if { [$keepout xMin] < [$box xMin] || [$keepout xMax] > [$box xMax] } {
          set halo 1
        }
      }
    }
  }
  if { !$halo } {
    fail "$name has no halo on its inner sides"
  }
}

# pins on their edges, on Metal3, inside the logic band and in data-flow order
proc port_group { port } {
  if { [regexp {^scan_(in|out)\[} $port] } {
    return {west 0}
  }
  if { [regexp {^smp_data\[(\d+)\]$} $port -> bit] } {
    return [list west [expr { 1 + $bit / 48 * 2 }]]
  }
  if { $port in {smp_valid clk rst_n} } {
    return {west 2}
  }
  if { [string match apb_* $port] || $port in {scan_en scan_mode} } {
    return {west 4}
  }
  if { [regexp {^dly_data\[(\d+)\]$} $port -> bit] } {
    return [list east [expr { $bit / 64 * 2 }]]
  }
  if { [string match trg_* $port] || $port eq "dly_valid" } {
    return {east 1}
  }
  return {none 0}
}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  lassign [port_group $port] side group
  set pins [$bterm getBPins]
  if { $side eq "none" || [llength $pins] != 1 } {
    fail "port $port has no side or not exactly one pin"
    continue
  }
  set pin [lindex $pins 0]
  if { [$pin getPlacementStatus] eq "NONE" } {
    fail "port $port is not placed"
    continue
  }
  set boxes [$pin getBoxes]
  set layer [[[lindex $boxes 0] getTechLayer] getName]
  if { $layer ne "Metal3" } {
    fail "port $port is on $layer, not Metal3"
  }
  set box [$pin getBBox]
  set edge_x [expr { $side eq "west" ? [$die xMin] : [$die xMax] }]
  if { [$box xMin] != $edge_x && [$box xMax] != $edge_x } {
    fail "port $port is not on the $side edge"
  }
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $y < $band_y0 || $y > $band_y1 } {
    fail "port $port lies outside the logic band"
  }
  dict lappend groups "$side $group" $y
}
foreach side {west east} {
  set previous ""
  foreach group {0 1 2 3 4} {
    if { ![dict exists $groups "$side $group"] } {
      continue
    }
    set ys [lsort -real [dict get $groups "$side $group"]]
    if { $previous ne "" && [lindex $ys end] >= $previous } {
      fail "$side pin group $group is not below the group before it"
    }
    set previous [lindex $ys 0]
  }
}
foreach {bus width} {smp_data 12 dly_data 16} {
  set previous ""
  for { set channel 0 } { $channel < 8 } { incr channel } {
    set box [[lindex [[$block findBTerm "$bus\[[expr { $channel * $width }]\]"] getBPins] 0] getBBox]
    if { $previous ne "" && [$box yMin] >= $previous } {
      fail "$bus channel $channel is not below channel [expr { $channel - 1 }]"
    }
    set previous [$box yMin]
  }
}

# layers
set config [read [open $::env(FLOW_CONFIG)]]
if { ![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $config -> top_layer] || $top_layer ni {Metal2 Metal3 Metal4 Metal5} } {
  fail "the flow settings route signals above Metal5 or name no top layer"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if { $layer eq "TopMetal2" } {
        fail "net [$net getName] has a TopMetal2 shape"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getName] eq "TopMetal2" } {
        fail "port [$bterm getName] has a TopMetal2 shape"
      }
    }
  }
}

# scan chains from scan_in[i] to scan_out[i], through buffers that repair may insert
source [file join [file dirname [info script]] clock_source.tcl]
proc next_in_chain { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend found [list flop $inst]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      lappend found {*}[next_in_chain [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match {scan_out\[*\]} [$bterm getName]] } {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
set scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SCD] ne "NULL" } {
    incr scan_flops
  }
}
set chained 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set expected_clock [expr { $chain < 7 ? "clk" : "apb_clk" }]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while { 1 } {
    set next [next_in_chain $net]
    if { [llength $next] != 1 } {
      fail "scan chain $chain breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] kind object
    if { $kind eq "port" } {
      if { $object ne "scan_out\[$chain\]" } {
        fail "scan chain $chain ends on $object"
      }
      break
    }
    set clock [clock_source [$object findITerm CLK]]
    if { $clock ne $expected_clock } {
      fail "scan chain $chain has [$object getName] on '$clock', not $expected_clock"
    }
    set last $object
    incr length
    set net [[$object findITerm Q] getNet]
    if { $length > $scan_flops } {
      fail "scan chain $chain loops"
      break
    }
  }
  if { $last ne "" && [regexp {stage1} [$last getName]] } {
    fail "scan chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "scan: chain $chain, $length flops, $expected_clock"
  incr chained $length
}
if { $chained != $scan_flops || $scan_flops == 0 } {
  fail "the eight chains hold $chained of $scan_flops scan flops"
}

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "check_floorplan: PASS"
