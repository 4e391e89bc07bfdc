# the slice's views from the folder SLICE_VIEWS in place of those that the
# top's config.tcl names, which are release 1.1's
if {[info exists slice_master] && [info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_lef $::env(SLICE_VIEWS)/$slice_master.lef
  set slice_libs [list ss $::env(SLICE_VIEWS)/${slice_master}_ss.lib ff $::env(SLICE_VIEWS)/${slice_master}_ff.lib]
}
