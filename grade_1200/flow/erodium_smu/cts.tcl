source flow/erodium_smu/release_cts.tcl

# spare groups
# Release 1.2's rule: a group within 40 um of every logic cell, about 2 % of
# the cell area, and each group's flops on the leaf of the nearest register
# within 20 um, their clock tied where there is none.
source flow/spares.tcl
add_spares 40 0.02 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_summary cts_spares
save_stage cts
