source flow/smu_slice/release_cts.tcl

# spare groups
# Release 1.2's rule: a group within 20 um of every logic cell, about 2 % of
# the cell area, and each group's flops on the leaf of the nearest register
# within 20 um. The grade's layout is new, so the groups go in once the tree
# is built and are legalised with the rest.
source flow/spares.tcl
add_spares 20 0.02 20
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_summary cts_spares
save_stage cts
