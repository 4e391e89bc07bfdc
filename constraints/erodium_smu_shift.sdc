# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

source constraints/erodium_smu.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# core ports and the chains through the slices
set core_inputs [concat $ingest_inputs $core_scan_inputs [get_ports scan_en]]
set core_outputs [concat $stencil_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port and its chain
set register_inputs [concat $register_inputs $register_scan_inputs]
set register_outputs [concat $register_outputs $register_scan_outputs]
set_input_delay {*}$register_outside -max 4000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 4000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# crossings
# reg_clk and clk stay asynchronous in shift, and every path between them is
# a synchronized handshake or a bus held stable under it, so hold does not
# apply and both directions keep the functional bound
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 941.176
# hold does not apply across the asynchronous crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the acknowledge and the core's read data
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 941.176
# hold does not apply across the asynchronous crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# resets
# each reset takes the clock of its synchronizer, and the bound below
# replaces the setup check that this delay would give
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$register_outside 0 [get_ports reg_rst_n]
# rst_n is asynchronous and reaches only the D input of its synchronizer's
# first flop; the second flop drives the domain's resets over timed paths
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 941.176
# an asynchronous input has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and reaches only the D input of its
# synchronizer's first flop, bounded like rst_n
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 941.176
# an asynchronous input has no hold relation to reg_clk
set_false_path -hold -from [get_ports reg_rst_n]
