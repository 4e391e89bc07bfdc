source flow/erodium_smu/release_config.tcl

# synthesis
set synth_period_ps 833

# power
# The slices' power rises with the clock, from 66.3 mW in release 1.2.1's
# sign-off run to about 74.9 mW at 1.2 GHz.
set slice_power_mw 74.9
