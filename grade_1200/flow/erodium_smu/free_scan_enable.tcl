# The flow times and buffers the scan enable, which sign-off holds per mode,
# so that repair reaches its tree across the strip and the shift paths get
# hold repair.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 50 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# Only hold is timed on it here. The slices' own trees take it about 290 ps
# before their registers' edge, and the strip's trunk missed that by 121 ps
# after the tree was built. The functional mode holds the enable constant
# and shift gives it 10 ns, so its setup at 0.833 ns binds nothing that
# sign-off sees.
set_false_path -setup -from [get_ports scan_en]
# Flat timing read u_slice1's scan input at +3.5 ps at FF where the top,
# through the slice's view, read +18.3 ps (top-route-7): the flat session
# derates the slice's own clock path and takes its reference register from
# both levels. Release 1.2.1 repairs the core scan inputs as if their data
# could change 15 ps before the reference clock, to its 10 ps margin. The
# grade's margin is 3 ps more, and at -15 ps its repair put a third delay
# cell on the scan inputs, which flat setup then missed by 14.0 ps (run
# grade-route-4), so they are taken at -12 ps: release 1.2.1's target.
set_input_delay {*}$core_outside -min -12 $core_scan_inputs
# Flat timing read the scan inputs into the slices 25 to 27 ps later at SS
# than the top did through the slice's view (run grade-route-5), since the
# flat reference register takes in the slices' registers and the flat
# session derates the slice's own clock path. With two delay cells at the
# top and two in the slice, flat setup missed by 14.7 ps in func. The flow
# takes them 30 ps later, so that hold repair stops short of that.
set_input_delay {*}$core_outside -max 545 $core_scan_inputs
