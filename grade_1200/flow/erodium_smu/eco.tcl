# scan inputs into the slices, a cell on the path slowed where hold is short
# Flat timing read these paths about 11 ps worse at FF in shift than the top
# did through the slice's view, and 22 ps worse at SS in func: two of them
# were at +5.2 and +5.5 ps flat, under release 1.2.1's +6.1 ps (run
# grade-route-6), where hold repair had stopped at the flow's setup bound.
# Where the flow's hold at a slice's scan input is under 7.5 ps (about
# 19.5 ps in sign-off's shift mode), one cell of its path takes the next
# slower hold buffer: the port buffer (BUFx2) becomes an HB1xp67, or a hold
# cell (HB1xp67) an HB2xp67. Of the swaps that keep the flow's setup
# positive, the one that reaches the target with most setup left is taken,
# or else the one with most hold.
set scan_hold_target_ps 7.5
set slower_cells {
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
}

proc slow_scan_paths {} {
  global scan_hold_target_ps slower_cells
  set swapped 0
  foreach pin [get_pins u_slice*/scan_in*] {
    set hold [get_property $pin slack_min]
    if {$hold >= $scan_hold_target_ps} continue
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    set cells {}
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne "" && [get_property [get_property $point pin] direction] eq "output"} {
        lappend cells $inst
      }
    }
    set best {}
    foreach inst $cells {
      set master [get_property [get_lib_cells -of_objects $inst] name]
      if {![dict exists $slower_cells $master]} continue
      replace_cell $inst [dict get $slower_cells $master]
      set new_hold [get_property $pin slack_min]
      set new_setup [get_property $pin slack_max]
      replace_cell $inst $master
      if {$new_setup < 0} continue
      set met [expr {$new_hold >= $scan_hold_target_ps}]
      set score [expr {$met ? $new_setup : $new_hold}]
      if {![llength $best] || $met > [lindex $best 0] || ($met == [lindex $best 0] && $score > [lindex $best 1])} {
        set best [list $met $score $inst $master $new_hold $new_setup]
      }
    }
    if {![llength $best]} {
      puts [format "eco: %s at %.1f ps of hold, no swap keeps setup" [get_full_name $pin] $hold]
      continue
    }
    lassign $best met score inst master new_hold new_setup
    replace_cell $inst [dict get $slower_cells $master]
    puts [format "eco: %s %s to %s, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $pin] \
      [get_full_name $inst] [dict get $slower_cells $master] $hold $new_hold $new_setup]
    incr swapped
  }
  puts "eco: $swapped cells slowed on the scan inputs"
}

# ingest ports, a cell on the path at a lower Vt where setup is short
# Flat timing read the ingest ports 11.9 ps worse at SS than the top did
# through the slices' views: ingest_data[518] had -0.5 ps of setup flat and
# +11.4 ps in sign-off on the top laid out from the repaired RTL, with
# +31.2 ps of hold at FF (run repair-2). Where the flow's setup from an
# ingest port is under 20 ps, one cell of its path takes its LVT twin: of
# the swaps that keep hold at the grade's ingest target of 13.5 ps, the one
# that reaches 20 ps with most hold left, or else the one with most setup.
set ingest_setup_target_ps 20
set ingest_hold_floor_ps 13.5

proc speed_ingest_paths {} {
  global ingest_setup_target_ps ingest_hold_floor_ps
  set short {}
  foreach port [get_ports {ingest_data[*]}] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {[get_property $path slack] >= $ingest_setup_target_ps} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        lappend cells $inst
      }
    }
    lappend short [list $port [get_property $path endpoint] $cells]
  }

  # the paths are read before any cell changes, since a change ends them
  set swapped 0
  foreach item $short {
    lassign $item port end cells
    set setup [get_property $end slack_max]
    set best {}
    foreach inst $cells {
      set master [get_property [get_lib_cells -of_objects $inst] name]
      set faster [regsub {_R$} $master _L]
      if {$faster eq $master || [get_lib_cells -quiet */$faster] eq ""} continue
      replace_cell $inst $faster
      set new_setup [get_property $end slack_max]
      set new_hold [get_property $end slack_min]
      replace_cell $inst $master
      if {$new_hold < $ingest_hold_floor_ps} continue
      set met [expr {$new_setup >= $ingest_setup_target_ps}]
      set score [expr {$met ? $new_hold : $new_setup}]
      if {![llength $best] || $met > [lindex $best 0] || ($met == [lindex $best 0] && $score > [lindex $best 1])} {
        set best [list $met $score $inst $faster $new_setup $new_hold]
      }
    }
    if {![llength $best]} {
      puts [format "eco: %s at %.1f ps of setup, no faster cell keeps hold" [get_full_name $port] $setup]
      continue
    }
    lassign $best met score inst faster new_setup new_hold
    replace_cell $inst $faster
    puts [format "eco: %s %s to %s, setup %.1f to %.1f ps, hold %.1f ps" [get_full_name $port] \
      [get_full_name $inst] $faster $setup $new_setup $new_hold]
    incr swapped
  }
  puts "eco: $swapped cells made faster on the ingest paths"
}

# after the release's repair, ahead of its legalisation and routing
rename repair_timing release_repair_timing
proc repair_timing {args} {
  release_repair_timing {*}$args
  if {[lsearch -exact $args vt_swap] >= 0} {
    slow_scan_paths
    speed_ingest_paths
  }
}

source flow/erodium_smu/release_eco.tcl
