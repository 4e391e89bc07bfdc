# clk
create_clock -name clk -period 833.333 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/smu_slice.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets after the one rebudget from the grade's flat timing (run
# grade-flat-1). Each splits the margin that the worst of the eight places
# left, halfway between the inside and the outside, rounded to 5 ps;
# west_out is rounded down, since the nearest 5 ps would leave the slice
# alone 0.8 ps short.

# slot, configuration and reset from the top's I2 register
set_input_delay {*}$outside -max 410 $slot_inputs
set_input_delay {*}$outside -min 5 $slot_inputs
set_input_delay {*}$outside -max 310 $configuration_inputs
set_input_delay {*}$outside -min 5 $configuration_inputs
set_input_delay {*}$outside -max 255 $reset_input
set_input_delay {*}$outside -min 5 $reset_input

# stencils to the top's output port
set_output_delay {*}$outside -max 455 $stencil_outputs
set_output_delay {*}$outside -min -10 $stencil_outputs

# exchange with the neighbour slices
set_input_delay {*}$outside -max 660 $west_inputs
set_input_delay {*}$outside -min 15 $west_inputs
set_input_delay {*}$outside -max 665 $east_inputs
set_input_delay {*}$outside -min 15 $east_inputs
set_output_delay {*}$outside -max 630 $west_outputs
set_output_delay {*}$outside -min -25 $west_outputs
set_output_delay {*}$outside -max 620 $east_outputs
set_output_delay {*}$outside -min -25 $east_outputs

# scan chains, budgeted like the slot inputs and the stencils
set_input_delay {*}$outside -max 410 $scan_inputs
set_input_delay {*}$outside -min 5 $scan_inputs
set_output_delay {*}$outside -max 455 $scan_outputs
set_output_delay {*}$outside -min -10 $scan_outputs
