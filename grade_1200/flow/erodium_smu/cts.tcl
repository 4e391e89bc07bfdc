source flow/erodium_smu/release_cts.tcl

# spare groups
# Release 1.2's rule: a group within 40 um of every logic cell. A group's
# flops with no register within 20 um have their clock tied.
add_built_spares 40
save_stage cts
