source flow/smu_slice/release_config.tcl

# synthesis
set synth_period_ps 833

# routing
# At 0.25 the incremental global route after hold repair left 3 overflowed
# edges on M2 and M3 at 36 % usage (run grade-place-1), and the stage stops
# on any overflow.
set route_adjustment 0.20
