source flow/openroad.tcl
source flow/summary.tcl
source flow/outputs.tcl
load_stage drt
read_spef -corner ss $build_dir/drt.spef
read_spef -corner ff $build_dir/drt.spef
set ::clock_tree_built 1
read_constraints flow
report_summary eco_routed

# a cell's place, master and the nets on its pins
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $nets
}

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [cell_state $inst]
}

# repair on the extracted parasitics
# The routed wires took seven nets up to 8% over the slow corner's slew
# limit. Sign-off times one corner a session, which chooses another
# reference register for the port budgets: hold there read up to 3 ps worse
# than here. A repair to 8 ps inserted 148 hold buffers, after which the
# detailed router stayed at 663 violations from its seventh iteration on,
# so hold is repaired to 5 ps. Rerouting the repaired nets cost their
# neighbours up to 8 ps of setup. Setup is repaired by threshold voltage
# alone, since a cell of another Vt has the same layout but for its implant.
set eco_slew_margin_pct 5
set eco_hold_margin_ps 5
set eco_setup_margin_ps 10
set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -start_incremental

# nets over the slew limit on their routed wires
# repair_design estimates a touched net's wire from its placement, which
# read under the limit for a 59-load select net whose routed wire gave
# 379 ps at SS. Each such net is mended from the extracted figures. A net
# of fewer than 16 loads up to 10 % over the limit behind a buffer gets the
# largest buffer. Otherwise the loads farther from the driver than the
# median get a buffer of their own, placed at their centre: a 33-load
# select net 6 % over was still over once upsized and routed again. Both
# corners are read, since a 54-load select net read 315 ps at SS and 330 ps
# at FF.
# A net of fewer than four loads behind a logic cell gets a buffer beside
# the driver for its farthest load: an INVx1 in the middle band drove a
# load 36 um north at 349 ps at SS, which neither rule mended (run
# h128-route-1).
proc slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene ss
  report_check_types -max_slew -violators -scene ff
  set slew_report [sta::redirect_string_end]
  set slow_nets {}
  foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
    set name [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set over [expr {$slew / $limit - 1}]
    if {![dict exists $slow_nets $name] || $over > [dict get $slow_nets $name]} {
      dict set slow_nets $name $over
    }
  }
  return $slow_nets
}

# each slow net mended, giving the nets whose pins changed
proc mend_slow_nets {slow_nets prefix} {
  global block
  set split_master [lindex [get_lib_cells */BUFx8_ASAP7_75t_R] 0]
  set strong_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set splits 0
  set upsized 0
  set touched {}
  dict for {name over} $slow_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] -> x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
        set driver_inst [$iterm getInst]
      } else {
        lappend loads [list [$iterm getName] $x $y]
      }
    }
    if {$driver eq ""} continue
    set driver_master [[$driver_inst getMaster] getName]
    if {$over <= 0.10 && [llength $loads] < 16 && [string match BUFx* $driver_master] && $driver_master ne [$strong_master getName]} {
      $driver_inst swapMaster $strong_master
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched [[$iterm getNet] getName]
        }
      }
      incr upsized
      continue
    }
    lassign $driver driver_x driver_y
    if {[llength $loads] < 4} {
      if {[string match BUFx* $driver_master]} continue
      set farthest [lindex [lsort -real -index 3 [lmap load $loads {
        lassign $load pin x y
        list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      }]] end]
      incr splits
      insert_buffer -buffer_cell $split_master -net $name \
        -load_pins [get_pins [lindex $farthest 0]] \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name ${prefix}_$splits -net_name ${prefix}_net_$splits
      lappend touched $name [get_full_name [get_nets -of_objects [get_pins [lindex $farthest 0]]]]
      continue
    }
    set loads [lsort -real -index 3 [lmap load $loads {
      lassign $load pin x y
      list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }]]
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
    incr splits
    insert_buffer -buffer_cell $split_master -net $name \
      -load_pins [get_pins [lmap load $far {lindex $load 0}]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$splits -net_name ${prefix}_net_$splits
    lappend touched $name [get_full_name [get_nets -of_objects [get_pins [lindex $far 0 0]]]]
  }
  puts "eco: [dict size $slow_nets] nets over the slew limit, $upsized drivers upsized, $splits split"
  return [lsort -unique $touched]
}

mend_slow_nets [slow_nets] slew_split

repair_design -slew_margin $eco_slew_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps
detailed_placement

global_route -end_incremental

# every signal net routed again from its global route
# Rerouting only the nets of changed cells and of their neighbours stopped
# the router with DRT-1231 on a flop's SE pin once its net's driver was
# resized, in every variant tried, so the whole design is routed again on
# its guides. The wires go after the incremental global route: taken off
# before it, every net was routed globally again, which once stopped with
# GRT-0232 (congestion), and a full global route instead moved the clock
# wires and hold at FF by up to 14 ps.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [cell_state $inst]} {
    incr changed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $changed cells changed, $rerouted nets routed again"

# the incremental global route leaves one thread
set_thread_count $threads
detailed_route -output_drc $build_dir/reports/eco_violations.rpt -verbose 1
check_placement -verbose
global_connect

# the database before extraction, which drops the router's patches
save_stage eco

extract_spef $build_dir/eco.spef ss ff

# nets over the slew limit and hold at FF, once routed again
# Routing every net again put a 59-load net that had been under the limit
# at 341 ps at SS, and once took hold at FF from the repair's 5 ps to
# 2.1 ps. Both are mended again, with every other cell locked, and only the
# nets on the pins of new and changed cells are routed again. A round can
# itself put a rerouted net over the limit, so rounds go on while one is.
proc mend_routed {round repair_hold} {
  global block build_dir threads eco_hold_margin_ps
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [cell_state $inst]
  }
  global_route -start_incremental
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  set touched [mend_slow_nets [slow_nets] slew_split_routed_$round]
  if {$repair_hold} {
    repair_timing -hold -hold_margin $eco_hold_margin_ps
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  set touched [lsort -unique $touched]
  puts "eco: round $round routes [llength $touched] nets again"
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_thread_count $threads
  detailed_route -output_drc $build_dir/reports/eco_violations.rpt -verbose 1
  check_placement -verbose
  global_connect
  save_stage eco
  extract_spef $build_dir/eco.spef ss ff
  read_spef -corner ss $build_dir/eco.spef
  read_spef -corner ff $build_dir/eco.spef
}

read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
puts [format "eco: hold at FF %.1f ps once routed again" $hold_slack]
set round 1
set repair_hold [expr {$hold_slack < $eco_hold_margin_ps}]
while {$repair_hold || [dict size [slow_nets]]} {
  if {$round > 3} {
    error "nets still over the slew limit after three rounds"
  }
  mend_routed $round $repair_hold
  set repair_hold 0
  incr round
}

# hold at FF, mended until it holds the margin
# Release 1.2.1's slice read +6.1 ps at FF in sign-off, and the
# derivative's hold may be no thinner. Rounds go on, to a margin of 9 ps,
# since sign-off's reference register reads up to 3 ps worse, while hold is
# under it, three at most, as in speed grade 1200's slice.
set eco_hold_margin_ps 9
set hold_rounds 0
while {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] < $eco_hold_margin_ps
    && $hold_rounds < 3} {
  mend_routed $round 1
  incr round
  incr hold_rounds
  puts [format "eco: hold at FF %.1f ps after hold round %d" \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]] $hold_rounds]
}
report_summary eco
