# clocks
create_clock -name clk -period 833.333 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional operation holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/erodium_smu.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# ingest from the tile loader
set_input_delay {*}$core_outside -max 515 $ingest_inputs
set_input_delay {*}$core_outside -min 0 $ingest_inputs

# stencils to the FMA array
set_output_delay {*}$core_outside -max 330 $stencil_outputs
set_output_delay {*}$core_outside -min 0 $stencil_outputs

# register port
set_input_delay {*}$register_outside -max 4500 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4500 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan chains, budgeted like the data ports of their clock
set_input_delay {*}$core_outside -max 515 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 330 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 4500 $register_scan_inputs
set_input_delay {*}$register_outside -min 0 $register_scan_inputs
set_output_delay {*}$register_outside -max 4500 $register_scan_outputs
set_output_delay {*}$register_outside -min 0 $register_scan_outputs

# crossings
# reg_clk and clk are asynchronous. Every path between them is a handshake
# flop into a two-flop synchronizer or a command or read-data bus that is
# held stable while the synchronized handshake samples it, so hold does not
# apply and the bound of one clk period keeps the bus skew under a
# synchronizer cycle
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 833.333
# hold does not apply across the asynchronous crossing, see above
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the acknowledge and the core's read data, bounded like the reverse direction
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 833.333
# hold does not apply across the asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# each reset takes the clock of its synchronizer, and the bound below
# replaces the setup check that this delay would give
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
# rst_n is asynchronous and reaches only the D input of its synchronizer's
# first flop, which has no asynchronous clear and must see it within one clk
# period. The second flop drives the domain's synchronous resets over timed
# paths, so every flop takes the reset at one edge.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 833.333
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and reaches only the D input of its
# synchronizer's first flop, bounded like rst_n
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 833.333
# an asynchronous input has no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
