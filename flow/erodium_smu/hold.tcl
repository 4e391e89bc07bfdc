# hold repair
# The repair may take the smallest delay cell, HB1xp67, which gives a
# BUFx2's delay at FF in four fifths of its area. The flow otherwise keeps
# the xp cells out for their weak drive, which a hold buffer does not need.
set hold_cell HB1xp67_ASAP7_75t_R
proc repair_hold {margin args} {
  global hold_cell
  unset_dont_use [get_lib_cells */$hold_cell]
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use [get_lib_cells */$hold_cell]
}
