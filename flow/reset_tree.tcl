# reset tree
# repair builds the reset fan-out from buf_1 and buf_2 cells, which reach the far registers too
# late for recovery after routing, so every buffer between a register's reset pin and the reset
# synchronizer is set to buf_4
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set tree [dict create]
foreach inst [$block getInsts] {
  set reset [$inst findITerm RESET_B]
  if { $reset eq "NULL" } {
    continue
  }
  set net [$reset getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
      break
    }
    if { [dict exists $tree [$driver getName]] } {
      break
    }
    dict set tree [$driver getName] $driver
    set net [[$driver findITerm A] getNet]
  }
}
set resized 0
dict for {name driver} $tree {
  if { [[$driver getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2} } {
    $driver swapMaster $strong
    incr resized
  }
}
puts "reset tree: [dict size $tree] buffers, $resized set to sg13g2_buf_4"
