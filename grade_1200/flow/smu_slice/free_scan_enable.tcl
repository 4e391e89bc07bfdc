# The flow times and buffers the scan enable, so that repair reaches its tree
# and the shift paths; sign-off holds it per mode. Its tree to every scan
# flop does not fit in 833 ps after the slot inputs' 333 ps outside, and
# no functional path uses it, so it is taken 200 ps after the clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
