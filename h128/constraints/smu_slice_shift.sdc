# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source h128/constraints/smu_slice.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at 4.0 ns, with the functional hold budgets
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_input_delay {*}$outside -min 0 [concat $slot_inputs $scan_inputs]
set_input_delay {*}$outside -min -10 $configuration_inputs
set_input_delay {*}$outside -min -5 $reset_input
set_input_delay {*}$outside -min 25 [concat $west_inputs $east_inputs]
set_output_delay {*}$outside -min -15 [concat $stencil_outputs $scan_outputs]
set_output_delay {*}$outside -min -35 [concat $west_outputs $east_outputs]
