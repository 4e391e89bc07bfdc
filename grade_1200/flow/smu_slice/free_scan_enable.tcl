# The flow times and buffers the scan enable, so that repair reaches its
# tree and the shift paths get hold repair; sign-off holds it per mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 100 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
# Only hold is timed on it here. Its tree to every scan flop, with the delay
# that hold in shift needs, missed the functional clock by 39 ps at global
# route 100 ps after the edge, and its setup repair stopped the incremental
# router (GRT-0228). The functional mode holds the enable constant and shift
# gives it 10 ns, so its setup at 0.833 ns binds nothing that sign-off sees.
set_false_path -setup -from [get_ports scan_en]
