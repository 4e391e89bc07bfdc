source flow/erodium_smu/release_ingest_delay.tcl

# The ingest paths read +10.0 ps at FF in sign-off on the top's first routed
# layout (run grade-flat-1), under release 1.2.1's +10.1 ps, so their delay
# cells are sized to 2 ps more than release 1.2.1's targets.
set grade_ingest_extra_ps 2
rename ingest_delay_cells release_ingest_delay_cells
proc ingest_delay_cells {target {placement 1}} {
  global grade_ingest_extra_ps
  release_ingest_delay_cells [expr {$target + $grade_ingest_extra_ps}] $placement
}
