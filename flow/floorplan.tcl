set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set halo_x 40.0
set halo_y 20.0
set site_width 0.48
set row_height 3.78
# margins keep the core on the site and row grid of the die origin
set margin_x 10.08
set margin_y 11.34

# standard-cell area of the synthesized netlist
# synthesis buffers are removed later in this step, every flop becomes its scan twin, and each
# load of a tie cell gets a tie of its own
set cell_area 0.0
set cell_count 0
set flop_count 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { $name eq $sram_master } {
    lappend srams $inst
    continue
  }
  if { [$master isBlock] || [string match sg13g2_buf_* $name] } {
    continue
  }
  set copies 1
  if { [string match sg13g2_tie* $name] } {
    set copies 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set copies [expr { max(1, [llength [[$iterm getNet] getITerms]] - 1) }]
      }
    }
  }
  set scan_master [[$master getLib] findMaster [regsub {^sg13g2_d} $name sg13g2_sd]]
  if { [string match sg13g2_df* $name] && $scan_master ne "NULL" } {
    set master $scan_master
    incr flop_count
  }
  set cell_area [expr { $cell_area + $copies * [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  incr cell_count $copies
}
if { [llength $srams] != 4 } {
  utl::error FLW 1 "expected 4 instances of $sram_master, found [llength $srams]"
}

# outline
# the outline was fixed at RTL freeze (commit e3ca939) from that netlist's area at 48% and an
# aspect of 1.5, so later netlists are placed in the same core
set sram [lindex $srams 0]
set sram_width [expr { [[$sram getMaster] getWidth] / double($dbu) }]
set sram_height [expr { [[$sram getMaster] getHeight] / double($dbu) }]
set sram_area [expr { 4 * ($sram_width + $halo_x) * ($sram_height + $halo_y) }]
set core_width 2136.48
set core_height 1425.06
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr { $core_x0 + $core_width }]
set core_y1 [expr { $core_y0 + $core_height }]
set die_x1 [expr { $core_x1 + $margin_x }]
set die_y1 [expr { $core_y1 + $margin_y }]
set utilization [expr { $cell_area / ($core_width * $core_height - $sram_area) }]

puts "outline: $cell_count standard cells ($flop_count flops as scan flops), [format %.0f $cell_area] um2"
puts "outline: SRAMs with halos [format %.0f $sram_area] um2"
puts "outline: core [format %.2f $core_width] x [format %.2f $core_height] um, aspect [format %.3f [expr { $core_width / $core_height }]], utilization [format %.3f $utilization]"

set ::env(CORE_AREA) [list $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [list 0 0 $die_x1 $die_y1]

# srams in the corners, pins toward the logic band
# the pins are on the bottom edge of the master, so the north row is R0 and the south row MX
set sram_places {
  0 north west R0
  1 north east R0
  2 south west MX
  3 south east MX
}
foreach {index row side orient} $sram_places {
  # the delay buffers keep their hierarchy, so the macro is u_dbuf_<i>/u_sram.u_macro
  set inst NULL
  foreach sram $srams {
    if { [regexp "^u_dbuf_${index}\[./\]u_sram" [$sram getName]] } {
      set inst $sram
    }
  }
  if { $inst eq "NULL" } {
    utl::error FLW 2 "no $sram_master found under u_dbuf_${index}"
  }
  set x [expr { $side eq "west" ? $core_x0 : $core_x1 - $sram_width }]
  set y [expr { $row eq "south" ? $core_y0 : $core_y1 - $sram_height }]
  $inst setOrient $orient
  $inst setLocation [expr { round($x * $dbu / 5) * 5 }] [expr { round($y * $dbu / 5) * 5 }]
  $inst setPlacementStatus FIRM
  puts "sram: [$inst getName] $orient at ([format %.3f $x], [format %.3f $y])"

  # halo as a hard placement blockage, clipped to the core
  set box [$inst getBBox]
  set blockage_x0 [expr { max([$box xMin] - round($halo_x * $dbu), round($core_x0 * $dbu)) }]
  set blockage_y0 [expr { max([$box yMin] - round($halo_y * $dbu), round($core_y0 * $dbu)) }]
  set blockage_x1 [expr { min([$box xMax] + round($halo_x * $dbu), round($core_x1 * $dbu)) }]
  set blockage_y1 [expr { min([$box yMax] + round($halo_y * $dbu), round($core_y1 * $dbu)) }]
  odb::dbBlockage_create $block $blockage_x0 $blockage_y0 $blockage_x1 $blockage_y1 $inst
}
