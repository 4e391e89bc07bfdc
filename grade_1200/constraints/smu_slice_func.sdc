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
# left, halfway between the inside and the outside, rounded to 5 ps toward
# the slice: rounded to the nearest, east_in left the slice alone +1.5 ps
# of hold at FF in sign-off (run grade-route-2).

# slot, configuration and reset from the top's I2 register
set_input_delay {*}$outside -max 405 $slot_inputs
set_input_delay {*}$outside -min 5 $slot_inputs
set_input_delay {*}$outside -max 305 $configuration_inputs
set_input_delay {*}$outside -min 10 $configuration_inputs
set_input_delay {*}$outside -max 250 $reset_input
set_input_delay {*}$outside -min 10 $reset_input

# stencils to the top's output port
set_output_delay {*}$outside -max 450 $stencil_outputs
set_output_delay {*}$outside -min -10 $stencil_outputs

# exchange with the neighbour slices
set_input_delay {*}$outside -max 655 $west_inputs
set_input_delay {*}$outside -min 15 $west_inputs
set_input_delay {*}$outside -max 665 $east_inputs
set_input_delay {*}$outside -min 20 $east_inputs
set_output_delay {*}$outside -max 630 $west_outputs
set_output_delay {*}$outside -min -20 $west_outputs
set_output_delay {*}$outside -max 615 $east_outputs
set_output_delay {*}$outside -min -20 $east_outputs

# scan chains, budgeted like the slot inputs and the stencils
set_input_delay {*}$outside -max 405 $scan_inputs
set_input_delay {*}$outside -min 5 $scan_inputs
set_output_delay {*}$outside -max 450 $scan_outputs
set_output_delay {*}$outside -min -10 $scan_outputs
