source flow/platform.tcl
source flow/erodium_smu/config.tcl

# The router's own rule check of a box of a saved layout, in a session that
# has not routed it: a check in the routing session reads the router's view
# of the held nets and finds no corner-to-corner spacing against them (run
# metal-8). Every marker is listed, and the check fails on a marker with a
# net of METAL_CHECK_NETS among its sources, or on a marker it cannot read.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef build/eco/smu_slice/views/smu_slice.lef
read_db $::env(METAL_CHECK_DB)
set out $::env(METAL_CHECK_OUT)
file delete $out
drt::check_drc -box $::env(METAL_CHECK_BOX) -output_file $out
set report ""
if {[file exists $out]} {
  set channel [open $out]
  set report [read $channel]
  close $channel
} else {
  close [open $out w]
}
set nets $::env(METAL_CHECK_NETS)
set listed [regexp -all {violation type} $report]
set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $report]
if {[llength $markers] / 8 != $listed} {
  error "metal_check: [expr {[llength $markers] / 8}] of $listed markers read in $out"
}
set found 0
foreach {match type sources xl yl xh yh layer} $markers {
  set names [lmap {word name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  if {![llength [lmap name $names {expr {$name in $nets ? $name : [continue]}}]]} continue
  incr found
  puts "metal_check: marker $type, $sources, ($xl, $yl) - ($xh, $yh) on $layer"
}
puts "metal_check: $listed markers in the box, $found on the given nets"
if {$found} {
  error "metal_check: $found markers on the given nets, see $out"
}
