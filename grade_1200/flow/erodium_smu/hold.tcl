source flow/erodium_smu/release_hold.tcl

# Every stage repaired hold to 10 ps, and the top's first routed layout read
# +9.3 ps at FF in sign-off, under release 1.2.1's +10.1 ps (run
# grade-flat-1). The grade repairs to 3 ps more.
set grade_hold_extra_ps 3
rename repair_hold release_repair_hold
proc repair_hold {margin args} {
  global grade_hold_extra_ps
  release_repair_hold [expr {$margin + $grade_hold_extra_ps}] {*}$args
}
