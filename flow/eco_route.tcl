# a cell's place, master and the nets on its pins
proc eco_cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets
}

proc eco_cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [eco_cell_state $inst]
  }
  return $states
}

# the new cells legalised into free sites with every other cell locked, a
# site kept free on each side of a new cell so that none abuts the pins of
# a routed one
proc eco_legalise {added} {
  set new {}
  set padded {}
  foreach inst $added {
    dict set new $inst 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend padded [get_cells [$inst getName]]
    }
  }
  set_placement_padding -instances $padded -left 1 -right 1
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the given nets and those of every cell changed since the start routed
# again, the rest of the wiring kept
proc eco_route {touched start} {
  global build_dir threads
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [dict get $start $name] eq [eco_cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set rerouted 0
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "eco: $rerouted nets routed again"

  # The router stops (DRT-1231) on a pin that it finds without an access
  # point, on a net that the ECO did not touch: in the slice, the SI pin of
  # s1_data[82] each time. That cell's nets are routed again too, and the
  # router is run again.
  set violations_file $build_dir/reports/patch_violations.rpt
  for {set attempt 1} {1} {incr attempt} {
    # the incremental global route leaves one thread
    set_thread_count $threads
    file delete $violations_file
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $violations_file -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 4 || ![regexp {Pin (\S+)/\S+ does not have access point} $output -> name]} {
      error $message
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    puts "eco: $name had no access point, its nets routed again"
  }
  set violations 0
  if {[file exists $violations_file]} {
    set channel [open $violations_file]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
  }
  puts "eco: $violations routing violations"
  if {$violations} {
    error "eco: $violations routing violations, see $violations_file"
  }
  check_placement -verbose
  return $rerouted
}

proc eco_worst {scene side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]
}

# hold at FF and setup at SS mended only where the ECO left them below the
# start's worst, so that paths it did not touch keep their cells; the
# repaired cells' nets are routed again and extracted
proc eco_repair {hold_floor setup_floor} {
  global build_dir
  set block [ord::get_db_block]
  set hold [eco_worst ff min]
  set setup [eco_worst ss max]
  puts [format "eco: hold %.1f ps against %.1f, setup %.1f ps against %.1f" $hold $hold_floor $setup $setup_floor]
  if {$hold >= $hold_floor && $setup >= $setup_floor} {
    return 0
  }
  set before [eco_cell_states]
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$hold < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor
  }
  if {$setup < $setup_floor} {
    repair_timing -setup -sequence vt_swap -setup_margin $setup_floor
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  eco_route {} $before
  global_connect
  save_stage patch
  extract_spef $build_dir/patch.spef ss ff
  return 1
}

# the start's cells that the ECO removed, as the frozen check's exceptions
proc eco_write_removed {start path} {
  set block [ord::get_db_block]
  set removed {}
  foreach name [dict keys $start] {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
      lappend removed [string map {\\ {}} $name]
    }
  }
  set channel [open $path w]
  puts $channel "# generated by eco_write_removed (flow/eco_route.tcl) in the ECO stage"
  puts $channel "\[frozen\]"
  puts $channel "except = \["
  foreach name [lsort -dictionary $removed] {
    puts $channel "  \"$name\","
  }
  puts $channel "\]"
  close $channel
  puts "eco: [llength $removed] start cells removed"
}
