source flow/openroad.tcl
source flow/summary.tcl
load_stage cts

# routing layers
# Signals stay off M1, which holds the cells' pins: the router reaches
# them from M2, and M1 wires there block their access.
set_routing_layers -signal M2-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment M2-$max_route_layer $route_adjustment

# route
pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose

# constraints, once the routed parasitics choose the budgets' reference register
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints flow
report_summary grt_routed

# repair against the routed parasitics, twice, since legalizing the first
# round's buffers and rerouting their nets costs up to 30 ps
# Each round is followed by a full global route rather than an incremental
# one. The incremental route after the first round stopped on congestion
# (GRT-0116) at an adjustment of 0.25, where a full route of the same
# placement had no overflow at 37.8 % usage, and at 0.20 repair_timing
# stopped on an edge's usage below zero (GRT-0228) (run h128-route-1).
set hold_margin_ps 10
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_summary grt_repaired

repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
global_route -congestion_report_file $build_dir/reports/grt_congestion_final.rpt
check_placement -verbose
global_connect

# antennas
# The kit's technology LEF states no antenna rules and the library has no
# diode, so the check stands in for a repair.
check_antennas

estimate_parasitics -global_routing
report_summary grt
save_stage grt
