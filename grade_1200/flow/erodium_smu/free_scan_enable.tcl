# The flow times and buffers the scan enable, which sign-off holds per mode,
# so that repair reaches its tree across the strip. The slices take it 200 ps
# after the clock at their pins, so the port keeps 100 ps and the trunk the rest.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Flat timing read u_slice1's scan input at +3.5 ps at FF where the top,
# through the slice's view, read +18.3 ps (top-route-7): the flat session
# derates the slice's own clock path and takes its reference register from
# both levels. The flow repairs the core scan inputs as if their data could
# change 15 ps before the reference clock.
set_input_delay {*}$core_outside -min -15 $core_scan_inputs
