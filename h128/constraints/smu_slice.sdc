# port groups
set slot_inputs [get_ports {in_*}]
set configuration_inputs [get_ports {cfg_*}]
set reset_input [get_ports {rst_n}]
set west_inputs [get_ports {west_in[*]}]
set east_inputs [get_ports {east_in[*]}]
set west_outputs [get_ports {west_out[*]}]
set east_outputs [get_ports {east_out[*]}]
set stencil_outputs [get_ports {out_valid out_data[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock-path slew
# Sign-off holds register clock pins to 60 ps at the typical corner. Clock
# cells slow by about 1.45 from there to the slow corner, so every pin of the
# tree is held to 90 ps at every corner.
set_max_transition -clock_path 90 [all_clocks]

# banks
# the bank has only a typical view, which stands in at every corner, so it
# takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
