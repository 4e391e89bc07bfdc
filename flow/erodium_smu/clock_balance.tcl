# clock arrivals at SS, midway between early and late as the port budgets
# take them, in ps by instance pin
proc clock_arrivals {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [expr {[dict get $corners ss] * 1e12}]
  }
  return $arrivals
}

# the pin that a register's branch starts at: the clock gate above it, or
# else the input of the leaf buffer that drives it
proc clock_branch {iterm} {
  set leaf [[$iterm getNet] getFirstOutput]
  set driver $leaf
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return [[$leaf getInst] findITerm A]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# mean arrival of each branch's registers, the slices left out
proc branch_arrivals {} {
  set arrivals {}
  dict for {iterm arrival} [clock_arrivals] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend arrivals [clock_branch $iterm] $arrival
  }
  return [dict map {branch values} $arrivals {mean $values}]
}

# the slices' registers, at their pins' arrival and the slice's own mean
# arrival after its pin, and the top's registers
proc level_arrivals {slice_insertion} {
  set slices {}
  set top {}
  dict for {iterm arrival} [clock_arrivals] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slices [expr {$arrival + $slice_insertion}]
    } else {
      lappend top $arrival
    }
  }
  return [list [mean $slices] [mean $top]]
}

# a delay buffer between a pin and its net
proc insert_clock_buffer {iterm name location} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buffer]
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# branches padded to the latest
# Branches early by more than half a buffer get BUFx12 delay buffers in
# front of them. A buffer gives less than its 23 ps on a short net, and
# each round loads the nets above, so the rounds close in from below on the
# latest branch of the first.
proc pad_branches {parasitics rounds} {
  set step_ps 23.0
  set pads [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_pad_*]]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics $parasitics
    set means [branch_arrivals]
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    puts [format "branches: round %d, %d branches from %.1f to %.1f ps at SS" $round \
      [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
    dict for {branch arrival} $means {
      set location [[$branch getInst] getLocation]
      for {set count [expr {round(($latest - $arrival) / $step_ps)}]} {$count > 0} {incr count -1} {
        insert_clock_buffer $branch clock_pad_$pads $location
        incr pads
      }
    }
  }
  estimate_parasitics $parasitics
  set means [branch_arrivals]
  puts [format "branches: %d delay buffers, %d branches from %.1f to %.1f ps at SS" $pads \
    [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# the top's tree behind a chain of delay buffers at the clock port, one
# buffer added or taken off at a time, until the top's registers take the
# clock within half a buffer of the slices' registers
proc balance_root {parasitics slice_insertion} {
  set block [ord::get_db_block]
  set root_net [$block findNet clk]
  set port_box [[$block findBTerm clk] getBBox]
  set location [list [$port_box xCenter] [expr {[$port_box yMax] + [ord::microns_to_dbu 1]}]]
  set chain [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clk_delay_*]]
  while 1 {
    estimate_parasitics $parasitics
    lassign [level_arrivals $slice_insertion] slices top
    set lead [expr {$slices - $top}]
    puts [format "balance: %d delay buffers, slices' registers at %.1f ps, the top's at %.1f ps" $chain $slices $top]
    if {$lead > 12} {
      # the new buffer takes over every load of the port's net but the
      # slices' trunk
      set head {}
      foreach iterm [$root_net getITerms] {
        if {![string match slice_clock_* [[$iterm getInst] getName]]} {
          lappend head $iterm
        }
      }
      set buffer [insert_clock_buffer [lindex $head 0] clk_delay_$chain $location]
      foreach iterm [lrange $head 1 end] {
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
      }
      incr chain
    } elseif {$lead < -12 && $chain > 0} {
      incr chain -1
      set buffer [$block findInst clk_delay_${chain}_buffer]
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $root_net
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    } else {
      break
    }
  }
}
