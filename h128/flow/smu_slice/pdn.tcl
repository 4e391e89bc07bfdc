source flow/openroad.tcl
load_stage pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the block's supply pins are its M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks, reached from M5 straps that cross their M4 supply pins
# The 64-entry bank carries its power on 19 VDD and 20 VSS pins, against 45
# and 45 on the 128-entry one, and with the core's M5 straps alone sign-off
# read 1.30 % on VDD at bank 7 against the 1.2 % limit (run h128-route-1).
# Over the banks the M5 straps stand three times as dense and join the M6
# straps above them.
define_pdn_grid -name banks -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
