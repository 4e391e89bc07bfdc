# Hold on the ingest paths of the top, strip by strip, at one corner:
# where the clock puts the ingest capture registers against the reference
# register of the port budgets, what the repair cells on the paths from the
# ingest ports add, and what is left on the next stages.
#   openroad -no_init -exit -threads 4 scripts/ingest_hold.tcl
#   with LAYOUT (an .odb of the top), CORNER (FF or SS), and SPEF, or
#   SPEF=placement for the placement estimate; SLICE_VIEWS names the folder
#   of the slice's views, release 1.1's if not given
source flow/platform.tcl

set layout $::env(LAYOUT)
set corner $::env(CORNER)
set spef $::env(SPEF)
# repair cells as the flow names them, and the plain port buffer that a
# delay cell in its place is counted against
set repair_pattern {^(hold|ingest_delay_)[0-9]+$}
set plain_port_buffer BUFx2_ASAP7_75t_R
set slice_views build/smu_slice/views
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_views $::env(SLICE_VIEWS)
}
set slice_view $slice_views/smu_slice

proc fail {message} {
  puts "ingest-hold: FAIL: $message"
  exit 1
}

foreach path [list $layout $slice_view.lef ${slice_view}_[string tolower $corner].lib] {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slice_view.lef
foreach lib [stdcell_libs $corner] {
  read_liberty $lib
}
read_liberty ${slice_view}_[string tolower $corner].lib
read_db $layout
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
source constraints/erodium_smu_func.sdc

set references [array names ::clock_arrival::chosen clk,*]
if {[llength $references] != 1} {
  fail "[llength $references] reference registers for clk"
}
set reference_pin $::clock_arrival::chosen([lindex $references 0])
set reference [get_full_name $reference_pin]
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# registers' clock arrival, midway between early and late as the budgets take it
lassign [::clock_arrival::measure clk] name arrivals means
set mean [ps [lindex [dict values $means] 0]]
set reference_arrival [ps [lindex [dict values [dict get $arrivals $reference_pin]] 0]]
set reference_early [get_property $reference_pin arrival_min_rise]
set groups {}
dict for {pin corners} $arrivals {
  set instance [get_name [$pin instance]]
  set arrival [ps [lindex [dict values $corners] 0]]
  if {[regexp {^g_strip\[([0-9])\]\.u_ingest\.capture_data} $instance -> strip]} {
    dict lappend groups "I1 $strip" $arrival
  } elseif {[regexp {^g_strip\[([0-9])\]\.u_ingest\.in_data} $instance -> strip]} {
    dict lappend groups "I2 $strip" $arrival
  } else {
    dict lappend groups other $arrival
  }
}
proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts [format "ingest-hold: %s, corner %s, parasitics %s" $layout $corner $spef]
puts [format "ingest-hold: reference %s at %.1f ps (early %.1f), mean of %d registers %.1f ps" \
  $reference $reference_arrival $reference_early [dict size $arrivals] $mean]
puts [format "ingest-hold: other registers, %d, mean %.1f ps" \
  [llength [dict get $groups other]] [average [dict get $groups other]]]

# one path from each ingest port
set port_ends [find_timing_paths -from [get_ports {ingest_data[*] ingest_valid}] \
  -path_delay min -group_path_count 2000 -endpoint_path_count 1 -unique_paths_to_endpoint]
# the paths' figures are taken before any other query, which frees them
set port_paths {}
foreach end $port_ends {
  lappend port_paths [list [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]] [$end end_transition] \
    [ps [$end slack]] [ps [$end target_clk_delay]] [ps [$end margin]] [ps [$end data_arrival_time]]]
}
set strips {}
set port_cells {}
foreach port_path $port_paths {
  lassign $port_path pins mark slack capture_late margin arrival
  if {![regexp {^g_strip\[([0-9])\]\.u_ingest\.capture_data} [lindex $pins end] -> strip]} {
    set strip valid
  }
  set transition [expr {$mark eq "^" ? "rise" : "fall"}]
  set repair_cells 0
  set repair_area 0.0
  set repair_delay 0.0
  set previous ""
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set previous ""
      continue
    }
    set instance [get_name [get_cells -of $pin]]
    if {[regexp $repair_pattern $instance]} {
      if {[get_property $pin direction] eq "output"} {
        incr repair_cells
        set repair_area [expr {$repair_area + [get_property [get_lib_cells -of [get_cells -of $pin]] area]}]
      }
      if {$previous ne ""} {
        set repair_delay [expr {$repair_delay + [get_property $pin arrival_min_$transition] - [get_property $previous arrival_min_$transition]}]
      }
      set previous $pin
    } else {
      set previous ""
    }
  }
  set data [expr {$arrival - $reference_early - $repair_delay}]
  # the port buffer is the first cell after the port that the repair did not add
  foreach name [lrange $pins 1 end] {
    set port_instance [get_cells -of [get_pins $name]]
    if {![regexp $repair_pattern [get_name $port_instance]]} break
  }
  set port_cell [get_lib_cells -of $port_instance]
  set port_excess 0.0
  if {$strip ne "valid"} {
    set port_excess [expr {[get_property $port_cell area] - [get_property [get_lib_cells */$plain_port_buffer] area]}]
    dict incr port_cells [get_name $port_cell]
  }
  dict lappend strips $strip [list $slack $capture_late $margin $data $repair_cells $repair_area $repair_delay $port_excess]
}

# the next stages
proc number {value} {
  return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}
proc worst {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay]
  if {![llength $ends]} {
    return -
  }
  return [ps [[lindex $ends 0] slack]]
}

puts "ingest-hold: strip  I1-ref  I1-I2   late  early derate  hold  data   cells    area  delay  slack   mean   I1-I2 I2-slice"
set total_cells 0
set total_area 0.0
set total_excess 0.0
foreach strip [lsort [dict keys $strips]] {
  set rows [dict get $strips $strip]
  set column {}
  foreach index {0 1 2 3 4 5 6 7} {
    dict set column $index [lmap row $rows {lindex $row $index}]
  }
  set cells [tcl::mathop::+ {*}[dict get $column 4]]
  set area [tcl::mathop::+ {*}[dict get $column 5]]
  set total_cells [expr {$total_cells + $cells}]
  set total_area [expr {$total_area + $area}]
  set total_excess [expr {$total_excess + [tcl::mathop::+ {*}[dict get $column 7]]}]
  set late [average [dict get $column 1]]
  set derate [expr {$late * 0.05 / 1.05 + $reference_early * 0.05 / 0.95}]
  if {$strip eq "valid"} {
    set offset -
    set spread -
    set next_stage -
    set slice_stage -
  } else {
    set offset [expr {[average [dict get $groups "I1 $strip"]] - $reference_arrival}]
    set spread [expr {[average [dict get $groups "I1 $strip"]] - [average [dict get $groups "I2 $strip"]]}]
    set next_stage [worst [get_cells "g_strip\[$strip\].u_ingest.capture_data*"] [get_cells "g_strip\[$strip\].u_ingest.in_data*"] [expr {$corner eq "SS" ? "max" : "min"}]]
    set slice_stage [worst [get_cells "g_strip\[$strip\].u_ingest.in_data*"] [get_pins "u_slice$strip/in_data*"] [expr {$corner eq "SS" ? "max" : "min"}]]
  }
  puts [format "ingest-hold: %5s %7s %6s %6.1f %6.1f %6.1f %5.1f %5.1f %7d %7.2f %6.1f %6.1f %6.1f %7s %8s" \
    $strip [number $offset] [number $spread] $late $reference_early $derate [average [dict get $column 2]] [average [dict get $column 3]] \
    $cells $area [average [dict get $column 6]] [tcl::mathfunc::min {*}[dict get $column 0]] [average [dict get $column 0]] \
    [number $next_stage] [number $slice_stage]]
}
puts [format "ingest-hold: %d ports, %d repair cells, %.2f um2" [llength $port_paths] $total_cells $total_area]
puts [format "ingest-hold: data port buffers %s, %.2f um2 over %s" $port_cells $total_excess $plain_port_buffer]
puts [format "ingest-hold: repair and port buffer excess %.2f um2" [expr {$total_area + $total_excess}]]

# worst of the ingest ports at this corner
set delay [expr {$corner eq "SS" ? "max" : "min"}]
puts [format "ingest-hold: worst %s slack from the ingest ports %.1f ps" $delay \
  [worst [get_ports {ingest_data[*] ingest_valid}] [all_registers] $delay]]
