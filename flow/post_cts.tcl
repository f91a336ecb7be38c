# the trunk's inverters, held through the flow's inverter cloning (flow/clock_tree.tcl)
foreach name $::clock_trunk_cells {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] clock_tree_post.tcl]

# port budgets count from the mean clock arrival, which the SDC reads from the built tree
set ::clock_tree_built 1
source $::env(SBFT_SDC_FILE)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement

repair_timing_helper -setup

source [file join [file dirname [info script]] rebuffer_chains.tcl]
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering

repair_timing_helper -hold
detailed_placement
check_placement -verbose
