# rebuffer chains
# setup repair can string dozens of single-load rebuffer cells along one side path and then fail
# on it; each such cell is taken out by joining its loads to its input net
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if { ![string match *rebuffer* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [$iterm getInst]
    }
  }
  if { [llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]] } {
    lappend chained $inst
  }
}
foreach inst $chained {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
puts "rebuffer chains: [llength $chained] cells removed"
