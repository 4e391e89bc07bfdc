# ingest hold by delay cells
# An ingest port's hold budget counts from the reference register, and the
# timer gives no reconvergence credit against a reference pin, so the 5 %
# derate falls on the whole of both clock paths: the capture register needs
# about 46 ps at FF after the port, against 12 ps through a BUFx2. The port
# buffer becomes HB4xp67, and each path that is still short gets the
# smallest delay cell that covers it, between the port buffer and the
# register. Both give about twice the delay per area of a BUFx2 chain. The
# flow keeps the xp cells out for their weak drive, which here serves one
# pin a few um away.
set ingest_port_buffer HB4xp67_ASAP7_75t_R
set ingest_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc ingest_port_buffers {} {
  global ingest_port_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $ingest_port_buffer]
  set buffers 0
  foreach bterm [$block getBTerms] {
    if {![string match {ingest_data*} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] swapMaster $master
      incr buffers
    }
  }
  puts "ingest: $buffers port buffers made $ingest_port_buffer"
}

# the capture register's input pins of the ports short of the target at FF
proc ingest_short_ends {target} {
  set short {}
  foreach end [find_timing_paths -from [get_ports {ingest_data[*]}] -path_delay min -corner ff \
      -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end slack] * 1e12 < $target} {
      lappend short [sta::sta_to_db_pin [$end pin]]
    }
  }
  return $short
}

# Each short path's delay cell, the one that drives its capture register,
# is made the next larger, or a path without one gets the smallest. With
# placement set, parasitics are estimated again after each round.
proc ingest_delay_cells {target {placement 1}} {
  global ingest_delay_cells
  set block [ord::get_db_block]
  set added 0
  set grown 0
  for {set round 0} {$round < [llength $ingest_delay_cells]} {incr round} {
    if {$placement} {
      estimate_parasitics -placement
    }
    set short [ingest_short_ends $target]
    puts [format "ingest: round %d, %d ports short of %.1f ps at FF" $round [llength $short] $target]
    if {![llength $short]} break
    foreach capture $short {
      set driver [[[$capture getNet] getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      set size [lsearch -exact $ingest_delay_cells $master]
      if {[string match ingest_delay_* [$driver getName]] && $size >= 0} {
        if {$size + 1 < [llength $ingest_delay_cells]} {
          $driver swapMaster [[ord::get_db] findMaster [lindex $ingest_delay_cells $size+1]]
          incr grown
        }
        continue
      }
      # the resizer appends a running number to both names
      insert_buffer -buffer_cell [lindex $ingest_delay_cells 0] \
        -load_pins [get_pins [[$capture getInst] getName]/[[$capture getMTerm] getName]] \
        -buffer_name ingest_delay_ -net_name ingest_delay_net_
      incr added
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    if {[string match ingest_delay_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  puts "ingest: $added delay cells added, $grown made larger; in all $counts"
}
