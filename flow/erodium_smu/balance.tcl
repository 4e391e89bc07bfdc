source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
source flow/erodium_smu/clock_balance.tcl
load_stage cts

# clock branches and levels balanced on routed parasitics
# Built on M5 estimates, the top's clock gates and leaves spread over 65 ps
# at SS on the global route, and once routed the top's registers took the
# clock 23 ps after the slices'. This stage routes globally, pads and trims
# the tree, and leaves the routing to the next stage, since repair in the
# same session stopped on inconsistent parasitics (EST-0104).
set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment
pin_access
global_route -congestion_report_file $build_dir/reports/balance_congestion.rpt

set ::clock_tree_built 1
read_constraints flow
global_route -start_incremental
pad_branches -global_routing 4
source build/smu_slice/views/smu_slice_clock.tcl
balance_root -global_routing $slice_register_arrival_ps
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

estimate_parasitics -global_routing
read_constraints flow
report_summary balance
save_stage balance
