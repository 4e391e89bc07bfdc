source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
source flow/erodium_smu/hold.tcl
source flow/erodium_smu/ingest_delay.tcl
source flow/outputs.tcl
load_stage drt
read_spef -corner ss $build_dir/drt.spef
read_spef -corner ff $build_dir/drt.spef
set ::clock_tree_built 1
read_constraints flow

# the top's own clk chain at its budget
# The flow repairs the core scan inputs 15 ps deeper than their budget for
# the slices' chains, whose hold flat timing reads thinner than the top does
# through the slice's view. Chain 16 ends in the top's own registers, where
# both read alike, and starts at strip 0's first I1 register, 247 um west of
# its pin. Its routed hold repair put two delay cells on that wire and left
# the path 38.7 ps short of setup in sign-off (run h128-route-2), so the
# ECO times scan_in[16] at its budget.
proc own_chain_budget {} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {scan_in[16]}]
}
own_chain_budget
report_summary eco_routed

# the scan enable's flow budget, as at the global route
set_input_delay {*}[at_mean_arrival clk] -max 150 [get_ports scan_en]

set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
global_route -start_incremental

# the ingest_valid register onto an earlier leaf
# u_sequencer.valid is the one port register on the ungated tree, and took
# the clock 61 ps after the port registers' mean at SS, over the 47 ps of
# port skew allowed. It moves to the ungated leaf within 40 um whose
# registers are nearest the mean over the ingest capture registers.
proc gated {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
  }
  return 0
}
set block [ord::get_db_block]
set clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
}
proc mean_arrival {iterms} {
  global clock_pins
  set arrivals [lmap iterm $iterms {dict get $clock_pins $iterm}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set port_registers {}
foreach iterm [dict keys $clock_pins] {
  if {[string match {g_strip*.u_ingest.capture_data*} [[$iterm getInst] getName]]} {
    lappend port_registers $iterm
  }
}
set port_mean [mean_arrival $port_registers]
set valid_pin [$block findITerm {u_sequencer.valid$_SDFF_PN0_/CLK}]
lassign [$valid_pin getAvgXY] -> valid_x valid_y
set reach [ord::microns_to_dbu 40]
set best [$valid_pin getNet]
set best_gap [expr {abs([dict get $clock_pins $valid_pin] - $port_mean)}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [gated $net]} continue
  lassign [[$net getFirstOutput] getAvgXY] -> x y
  if {abs($x - $valid_x) + abs($y - $valid_y) > $reach} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[dict exists $clock_pins $iterm]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set gap [expr {abs([mean_arrival $loads] - $port_mean)}]
  if {$gap < $best_gap} {
    set best $net
    set best_gap $gap
  }
}
if {$best ne [$valid_pin getNet]} {
  $valid_pin disconnect
  $valid_pin connect $best
}
puts [format "eco: u_sequencer.valid on %s, %.1f ps from the port registers' mean at SS" [$best getName] $best_gap]

# repair on the extracted parasitics
# Routed, the wire into a leaf copy of the register tree took 84 ps at FF,
# and seven register-file paths missed hold by up to 7.1 ps in flat timing.
# Setup is repaired by threshold voltage alone, since a cell of another Vt
# has the same layout but for its implant. At a 10 ps hold margin, sign-off
# read +9.9 ps at FF on the scan paths between ingest registers, under the
# +10.1 ps that release 1.2.1's top held before (run repair-1).
set eco_hold_margin_ps 12
set eco_setup_margin_ps 5

# slew and capacitance with a margin
# Routed again whole, the scan enable's branch into strip 3's
# cfg_boundary flops read 0.323 ns at their SE pins in sign-off against the
# 0.32 ns limit (release 1.2.1's top, run repair-1).
repair_design -slew_margin 10 -cap_margin 10

# The ingest paths lost up to 3 ps from the tree stage's estimate to the
# routed top, so their delay cells are sized again on the routed
# parasitics, to more than the margin since routing every net again below
# moves them once more. At 11.5 ps the derivative's ingest_data[546] read
# +9.5 ps of hold at FF in sign-off, under release 1.2.1's +10.1 ps that the
# derivative keeps (run repair-1), so the target is 13.5 ps.
ingest_delay_cells 13.5 0
repair_hold $eco_hold_margin_ps
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin_ps
detailed_placement

global_route -end_incremental

# every signal net routed again from its global route
# Rerouting only the changed nets stopped the slice's router with DRT-1231,
# so the top, like the slice, is routed again whole, keeping its guides.
# The wires go after the incremental global route, which otherwise routes
# every net again on one thread (over 17 minutes here).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets routed again"

set_thread_count 8
set violations_file $build_dir/reports/eco_violations.rpt
detailed_route -output_drc $violations_file -verbose 1
set violations 0
if {[file exists $violations_file]} {
  set channel [open $violations_file]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "eco: $violations violations"
check_placement -verbose
global_connect

# the database before extraction, which drops the router's patches
save_stage eco

extract_spef $build_dir/eco.spef ss ff
set ::clock_tree_built 1
read_constraints flow
own_chain_budget
report_summary eco
