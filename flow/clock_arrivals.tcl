# Latest clock arrival at each sink of a clock, in ps: flops and macro clock pins
proc clock_arrivals {clock_name} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set term clk
    } elseif {[string match *DF* [$master getName]]} {
      set term CLK
    } else {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/$term]
    if {$pin eq "" || [get_full_name [lindex [get_property $pin clocks] 0]] ne $clock_name} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [list [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / max(1, [llength $arrivals])}]]
}
