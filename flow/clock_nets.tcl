# Clock nets from each clock port, through buffers, inverters and clock gates
proc clock_nets {{ports {core_clk reg_clk}} {tree_cells {^(BUF|INV|CKINV|ICG|HB)}}} {
  set block [ord::get_db_block]
  set pending {}
  foreach port $ports {
    lappend pending [[$block findBTerm $port] getNet]
  }
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    # The tree builder's dummy loads have no output net and make no trunk
    set drives_tree 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp $tree_cells [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set drives_tree 1
          lappend pending [$output getNet]
        }
      }
    }
    dict set found [$net getName] [list $net $drives_tree]
  }
  return $found
}

# Leaf buffers of a clock ahead of its clock gates, where they clock flops
proc leaf_buffers {port} {
  set leaves {}
  dict for {name entry} [clock_nets $port {^(BUF|INV|CKINV|HB)}] {
    lassign $entry net drives_tree
    if {$drives_tree} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
        set clocks_flops 1
      }
    }
    if {$clocks_flops} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}
