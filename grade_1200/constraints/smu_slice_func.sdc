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

# First budgets of the grade, by the plan's shares of 0.833 ns: 40 % outside
# on the slot, configuration and reset inputs, 45 % on the stencil outputs
# and 75 % on the exchange. The minimum delays are release 1.2.1's, which
# flat hold analysis set and which do not scale with the period.

# slot, configuration and reset from the top's I2 register
set_input_delay {*}$outside -max 333 $slot_inputs
set_input_delay {*}$outside -min -10 $slot_inputs
set_input_delay {*}$outside -max 333 $configuration_inputs
set_input_delay {*}$outside -min -10 $configuration_inputs
set_input_delay {*}$outside -max 333 $reset_input
set_input_delay {*}$outside -min -20 $reset_input

# stencils to the top's output port
set_output_delay {*}$outside -max 375 $stencil_outputs
set_output_delay {*}$outside -min -15 $stencil_outputs

# exchange with the neighbour slices
set_input_delay {*}$outside -max 625 $west_inputs
set_input_delay {*}$outside -min 25 $west_inputs
set_input_delay {*}$outside -max 625 $east_inputs
set_input_delay {*}$outside -min 25 $east_inputs
set_output_delay {*}$outside -max 625 $west_outputs
set_output_delay {*}$outside -min -25 $west_outputs
set_output_delay {*}$outside -max 625 $east_outputs
set_output_delay {*}$outside -min -30 $east_outputs

# scan chains, budgeted like the slot inputs and the stencils
set_input_delay {*}$outside -max 333 $scan_inputs
set_input_delay {*}$outside -min -10 $scan_inputs
set_output_delay {*}$outside -max 375 $scan_outputs
set_output_delay {*}$outside -min -15 $scan_outputs
