# clk
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source h128/constraints/smu_slice.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets after the derivative's one rebudget from its first flat timing.
# Each splits the margin that the worst of the eight places left, halfway
# between the inside and the outside. Negative minimum delays cover the
# top's flops that are clocked ahead of the slice's mean arrival.

# slot, configuration and reset from the top's I2 register
set_input_delay {*}$outside -max 445 $slot_inputs
set_input_delay {*}$outside -min 0 $slot_inputs
set_input_delay {*}$outside -max 260 $configuration_inputs
set_input_delay {*}$outside -min -10 $configuration_inputs
set_input_delay {*}$outside -max 340 $reset_input
set_input_delay {*}$outside -min -5 $reset_input

# stencils to the top's output port
set_output_delay {*}$outside -max 510 $stencil_outputs
set_output_delay {*}$outside -min -15 $stencil_outputs

# exchange with the neighbour slices
# The wrap from u_slice0's west side to u_slice7's east side is the longest.
set_input_delay {*}$outside -max 715 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set_input_delay {*}$outside -max 730 $east_inputs
set_input_delay {*}$outside -min 25 $east_inputs
set_output_delay {*}$outside -max 695 $west_outputs
set_output_delay {*}$outside -min -35 $west_outputs
set_output_delay {*}$outside -max 685 $east_outputs
set_output_delay {*}$outside -min -35 $east_outputs

# scan chains, budgeted like the slot inputs and the stencils
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 510 $scan_outputs
set_output_delay {*}$outside -min -15 $scan_outputs
