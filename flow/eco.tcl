# engineering change on the routed database: the last slew, capacitance, setup and hold misses,
# timed on the sign-off parasitics of the base layout; unchanged cells stay locked, and only the
# nets whose pins changed are routed again (flow/eco_lib.tcl)
source [file join [file dirname [info script]] eco_lib.tcl]
set results $::env(ECO_RESULTS)
eco_read $::env(ECO_BASE) $::env(ECO_SDC)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

puts "eco: before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
eco_snapshot $block
source [file join [file dirname [info script]] fastroute.tcl]
global_route -start_incremental

source [file join [file dirname [info script]] clock_split.tcl]

# clock pads: the clock tree stage pads early leaf groups with sg13g2_buf_4 (flow/clock_tree_post.tcl);
# a pad that drives one pin, a clock gate's or the next pad's, needs no more than sg13g2_buf_2,
# which draws less clock power. The SRAM clocks' pads are sg13g2_buf_8 and stay.
set pad_master [[ord::get_db] findMaster sg13g2_buf_2]
set pad_trimmed 0
foreach inst [$block getInsts] {
  if { ![string match clk_pad_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_4" } {
    continue
  }
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 1 } {
    $inst swapMaster $pad_master
    incr pad_trimmed
  }
}
puts "eco: $pad_trimmed clock pads of one load from sg13g2_buf_4 to sg13g2_buf_2"

source [file join [file dirname [info script]] clock_trim.tcl]

# The resizer counts the antenna diodes of global routing as fanout and sign-off does not: in
# run 20 its 12 fanout buffers (sg13g2_buf_1 on long wires) on nets that sign-off passed took
# setup from +0.150 to -1.30 ns. A net over the Liberty's limit of 8 only through its diodes is
# held during repair_design.
set diode_held {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch] } {
    continue
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] } {
      incr diodes
    } else {
      incr loads
    }
  }
  if { $diodes > 0 && $loads <= 8 && $loads + $diodes > 8 } {
    $net setDoNotTouch 1
    lappend diode_held $net
  }
}
puts "eco: [llength $diode_held] nets over the fanout limit only through antenna diodes held"
# repair with the margins of the extraction's scatter; timing reads the sign-off parasitics on
# unchanged nets and the corner-scaled estimate on the new ones
repair_design -slew_margin 10 -cap_margin 10
foreach net $diode_held {
  $net setDoNotTouch 0
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

eco_legalize $block
write_db $results/6_0_eco_placed.odb
eco_reroute $block $results
