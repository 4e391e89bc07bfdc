source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/report.tcl
load_stage repair
read_constraints func
estimate_parasitics -placement

# slices, west to east
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    lappend slices [list [$inst getName] [lindex [$inst getLocation] 0]]
  }
}
set slices [lmap slice [lsort -integer -index 1 $slices] {lindex $slice 0}]
set west_slice [lindex $slices 0]
set east_slice [lindex $slices end]
proc slice_pins {names patterns} {
  set found {}
  foreach name $names {
    foreach pattern $patterns {
      lappend found "$name/$pattern"
    }
  }
  return [get_pins $found]
}

# worst path of each interface at ss
proc report_interface {title args} {
  set path [find_timing_paths -path_delay max -sort_by_slack {*}$args]
  if {$path eq ""} {
    error "$title: no constrained path"
  }
  set ends [list [get_property $path startpoint] [get_property $path endpoint]]
  puts [format "%-26s %7.1f ps  %s -> %s" $title [get_property $path slack] \
    {*}[lmap pin $ends {get_full_name $pin}]]
  return $ends
}

# placed delay of a wrap wire, from the sending slice's pin to the receiving one's
proc report_wrap {ends} {
  lassign $ends from to
  set path [find_timing_paths -path_delay max -from $from -to $to]
  set points [get_property $path points]
  set sent [get_property [lindex $points 0] arrival]
  set received [get_property [lindex $points end] arrival]
  puts [format "wrap %s -> %s: %.1f ps through %d repeaters" [get_full_name $from] [get_full_name $to] \
    [expr {$received - $sent}] [expr {([llength $points] - 2) / 2}]]
}

set dir $build_dir/reports
file mkdir $dir
file delete $dir/repair_interfaces.txt $dir/repair_strips.txt
report_to $dir/repair_interfaces.txt {
  set interfaces [list \
    [report_interface "ingest to I1" -from [get_ports ingest_data*]] \
    [report_interface "I2 to slice inputs" -to [slice_pins $slices {in_* cfg_* rst_n}]] \
    [report_interface "slice outputs to ports" -to [get_ports out_*]] \
    [report_interface "exchange between slices" \
      -to [concat [slice_pins [lrange $slices 1 end] {west_in[*]}] [slice_pins [lrange $slices 0 end-1] {east_in[*]}]]] \
    [report_interface "wrap, east to west" -to [slice_pins $west_slice {west_in[*]}]] \
    [report_interface "wrap, west to east" -to [slice_pins $east_slice {east_in[*]}]]]
  foreach ends [lrange $interfaces end-1 end] {
    report_wrap $ends
  }
  foreach ends $interfaces {
    report_checks -path_delay max -from [lindex $ends 0] -to [lindex $ends 1] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

# strips: row area and cell area below and above the slices
set slice_box [[$block findInst $west_slice] getBBox]
set slice_bottom [$slice_box yMin]
set areas [dict create south {rows 0.0 cells 0.0} north {rows 0.0 cells 0.0}]
proc box_area {box} {
  return [expr {[ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] \
    * [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]}]
}
foreach row [$block getRows] {
  set strip [expr {[[$row getBBox] yMax] <= $slice_bottom ? "south" : "north"}]
  dict set areas $strip rows [expr {[dict get $areas $strip rows] + [box_area [$row getBBox]]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set strip [expr {[[$inst getBBox] yMax] <= $slice_bottom ? "south" : "north"}]
  dict set areas $strip cells [expr {[dict get $areas $strip cells] + [box_area [$inst getBBox]]}]
}
report_to $dir/repair_strips.txt {
  dict for {strip area} $areas {
    puts [format "%s strip: rows %.1f um2, cells %.1f um2, utilization %.1f%%" $strip \
      [dict get $area rows] [dict get $area cells] [expr {100 * [dict get $area cells] / [dict get $area rows]}]]
  }
}

# static drop from the bumps, each slice at its sign-off power
# the platform gives M8 and M9 no resistance: the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach slice $slices {
  set_pdnsim_inst_power -inst $slice -power [expr {$slice_power_mw / 1000.0}]
}
set file [open $build_dir/power_sources.toml]
set sources [read $file]
close $file
file delete $dir/repair_ir.txt
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  regexp "sources.$net = (\[^\n\]*)" $sources -> points
  set bumps [open $build_dir/bumps_$net.csv w]
  foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
    puts $bumps "$x,$y,0.5,$volts"
  }
  close $bumps
  report_to $dir/repair_ir.txt {
    analyze_power_grid -net $net -corner ss -vsrc $build_dir/bumps_$net.csv
  }
}

report_stage repair

# the placement under the grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $dir/place.png
