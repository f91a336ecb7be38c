read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set views $::env(VIEWS)
set top [$block getName]

# abstract
# every layer that carries a wire or a via landing is obstructed over the whole block, which
# leaves TopMetal2 to the chip; flow/views_antenna.py adds the pins' antenna values and writes
# the handed-over file
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/abstract.lef

# netlist without fill
# masters with supply pins only (fill) have nothing to connect, so they are left out;
# antenna diodes stay, since they load their nets and LVS sees them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if { [llength $signal_pins] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$top.v
puts "views: netlist without [llength $physical] physical-only masters"

# cut resistance
# the database holds the flow's estimate for the cuts, sign-off takes each cut's resistance
# from the technology LEF
set tech_lef [open $::env(VIEWS_TECH_LEF)]
set layer ""
set type ""
while { [gets $tech_lef line] >= 0 } {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set type ""
  } elseif { [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind] } {
    set type $kind
  } elseif { $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "views: $layer $ohms ohm a cut"
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer } {
    set layer ""
  }
}
close $tech_lef

# parasitics at nominal capacitance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set nominal $::env(VIEWS_WORK)/nominal.spef
write_spef $nominal

# parasitics at each corner
# sign-off scales the extracted capacitance of the slow and fast corners (flow/rc.tcl), and so does
# the header's C_UNIT here, so every capacitance of the file is read scaled
set rc_corners {}
source [file join [file dirname [info script]] rc.tcl]
foreach corner $::env(VIEWS_CORNERS) {
  set scale [dict get $rc_scale $corner]
  set source [open $nominal]
  set target [open $views/${top}_$corner.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> number unit] } {
      puts $target "*C_UNIT [expr { $number * $scale }] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if { !$scaled } {
    utl::error FLW 30 "$nominal has no C_UNIT line to scale"
  }
  puts "views: $corner parasitics, capacitance x $scale"
}
