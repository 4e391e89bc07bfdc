source flow/smu_slice/release_config.tcl

# floorplan
# Release 1.2.1's width, so that the top keeps its width, slice pitch and
# pin places; the height follows from the utilization.
set die_width 58.212


# power
set bank_strap_pitch 1.8
