source flow/platform.tcl
source flow/erodium_smu/config.tcl

# the router's own rule check of a box of a saved layout, in a session that
# has not routed it
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef build/eco/smu_slice/views/smu_slice.lef
read_db $::env(METAL_CHECK_DB)
file delete $::env(METAL_CHECK_OUT)
drt::check_drc -box $::env(METAL_CHECK_BOX) -output_file $::env(METAL_CHECK_OUT)
if {![file exists $::env(METAL_CHECK_OUT)]} {
  set channel [open $::env(METAL_CHECK_OUT) w]
  close $channel
}
