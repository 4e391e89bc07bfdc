source flow/openroad.tcl
source flow/summary.tcl
source flow/outputs.tcl
source flow/spares.tcl
source flow/eco_route.tcl

# release 1.1's routed slice
set start_dir $build_dir
set build_dir build/eco/smu_slice
read_views
read_db $start_dir/final.odb
set_parasitics
dont_use_cells
read_spef -corner ss $start_dir/final.spef
read_spef -corner ff $start_dir/final.spef
set ::clock_tree_built 1
read_constraints flow
report_summary patch_start

# Hold may not end thinner than the start's worst. Setup need only stay
# positive, with 5 ps kept for the flow's timing against sign-off's (the
# slice's start read 13.3 ps here and 12.4 ps at sign-off).
set hold_floor [eco_worst ff min]
set setup_floor 5.0
set block [ord::get_db_block]
set start [eco_cell_states]
remove_fillers
set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
global_route -start_incremental

# spare groups within 20 um of every logic cell, about 2 % of the cell area
add_spares 20 0.02 20
set added [spare_instances spare]
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}

eco_legalise $added
set crossed [clear_spare_flops 8]
eco_route [concat $touched $crossed] $start
global_connect
save_stage patch
extract_spef $build_dir/patch.spef ss ff
read_constraints flow
report_summary patch_routed

# two rounds at most: a hold buffer's route can cost a neighbour setup
foreach round {1 2} {
  if {![eco_repair $hold_floor $setup_floor]} break
  read_constraints flow
  report_summary patch_repair_$round
}
