source flow/openroad.tcl
source flow/summary.tcl
source flow/outputs.tcl
load_stage drt
read_spef -corner ss $build_dir/drt.spef
read_spef -corner ff $build_dir/drt.spef
set ::clock_tree_built 1
read_constraints flow
report_summary eco_routed

set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] \
    [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# repair on the extracted parasitics
# The routed wires took seven nets up to 8% over the slow corner's slew
# limit. Sign-off times one corner a session, which chooses another
# reference register for the port budgets: hold there read up to 3 ps worse
# than here. Rerouting the repaired nets cost their neighbours up to 8 ps of
# setup. Setup is repaired by threshold voltage alone, since a cell of
# another Vt has the same layout but for its implant.
set eco_slew_margin_pct 5
set eco_hold_margin_ps 5
set eco_setup_margin_ps 10
set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -start_incremental

# nets over the slew limit on their routed wires
# repair_design estimates a touched net's wire from its placement, which
# read under the limit for a 59-load select net whose routed wire gave
# 379 ps at SS. Each such net is split from the extracted figures: its
# loads farther from the driver than the median get a buffer of their own,
# placed at their centre.
sta::redirect_string_begin
report_check_types -max_slew -violators -scene ss
set slew_report [sta::redirect_string_end]
set slow_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $slew_report] {
  dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
}
set split_master [lindex [get_lib_cells */BUFx8_ASAP7_75t_R] 0]
set splits 0
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] -> x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend loads [list [$iterm getName] $x $y]
    }
  }
  if {$driver eq "" || [llength $loads] < 4} continue
  lassign $driver driver_x driver_y
  set loads [lsort -real -index 3 [lmap load $loads {
    lassign $load pin x y
    list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  }]]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]] / [llength $far]}]
  insert_buffer -buffer_cell $split_master -net $name \
    -load_pins [get_pins [lmap load $far {lindex $load 0}]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_split_[incr splits] -net_name slew_split_net_$splits
}
puts "eco: $splits of [dict size $slow_nets] nets over the slew limit split"

repair_design -slew_margin $eco_slew_margin_pct
repair_timing -hold -hold_margin $eco_hold_margin_ps
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps
detailed_placement

# reroute the nets of new, moved and resized cells and of their neighbours
# An old wire beside a changed cell can leave a neighbour's pin without an
# access point (DRT-1231 on a flop's SI), so cells within a site or two of
# a changed one have their nets routed again too.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq
      [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} continue
  lappend changed $inst
}
set reach [ord::microns_to_dbu 0.5]
set boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
set rerouted {}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  if {$inst ni $changed} {
    incr neighbours
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set rerouted [$net getName] $net
  }
}
puts "eco: [llength $changed] cells changed, $neighbours beside them"
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_violations.rpt -verbose 1
check_placement -verbose
global_connect

# the database before extraction, which drops the router's patches
save_stage eco

extract_spef $build_dir/eco.spef ss ff
report_summary eco
