source flow/openroad.tcl
source flow/erodium_smu/views.tcl
load_stage eco

# filler in every row, of each Vt to match its neighbours; the taps stay
# Decap cells are left out: added after routing, they can break spacing to
# the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage fill
