source flow/smu_slice/release_cts.tcl

# spare groups
# Release 1.2's rule: a group within 20 um of every logic cell. The grade's
# layout is new, so the groups go in once the tree is built.
add_built_spares 20
save_stage cts
