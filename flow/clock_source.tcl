# the clock port behind a pin, through clock gates and buffers
proc clock_source { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set inputs {}
      foreach term [$inst getITerms] {
        if { [$term isInputSignal] } {
          lappend inputs $term
        }
      }
      if { [llength $inputs] != 1 } {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}
