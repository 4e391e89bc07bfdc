source flow/release_clock_tree.tcl

# At 0.833 ns the tree builder hangs a dummy load (a buffer without an
# output net) on a leaf net, which the walk below the port took for a tree
# buffer and failed on. A buffer without an output is a sink here.
proc tree_cell {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![$iterm isInputSignal]} {
    return 0
  }
  if {[string match ICG* $master]} {
    return 1
  }
  set output [$inst findITerm Y]
  return [expr {[string match BUFx* $master] && $output ne "NULL" && [$output getNet] ne "NULL"}]
}

# spare groups added to a built tree and legalised with the rest, about
# 2 % of the cell area, each group's flops on the leaf of the nearest
# register within 20 um
source flow/spares.tcl

proc add_built_spares {radius} {
  add_spares $radius 0.02 20
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_summary cts_spares
}
