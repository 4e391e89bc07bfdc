set out_dir $::env(CLOCK_TREE_OUT)
set level $::env(CLOCK_TREE_LEVEL)
set modes {func shift}
set corners {SS TT FF}
set columns {clock sinks macro_pins macro_min_ps macro_max_ps insertion_min_ps insertion_mean_ps insertion_max_ps skew_ps slew_ps slew_pin limit_ps over}

set check_name clock-tree
source scripts/sta_session.tcl

proc read_table {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [list [split [lindex $lines 0] \t] [lmap line [lrange $lines 1 end] {split $line \t}]]
}

# summary of the six sessions
if {$::env(CLOCK_TREE_STEP) eq "summary"} {
  set lines {}
  set notes {}
  set violated 0
  foreach mode $modes {
    foreach corner $corners {
      lassign [read_table $out_dir/${mode}_$corner.tsv] header rows
      if {$header ne $columns || ![llength $rows]} {
        fail "$out_dir/${mode}_$corner.tsv holds no clock figures"
      }
      foreach row $rows {
        lassign $row clock sinks macro_pins macro_low macro_high low mean high skew slew pin limit over
        if {$limit eq "none"} {
          set verdict "no limit"
          dict set notes "$mode $clock" "$mode: $clock has no clock-path slew limit in its constraints, so its slews are reported only"
        } elseif {$over} {
          set verdict "$limit, $over pins over"
          incr violated
        } else {
          set verdict "$limit, met"
        }
        lappend lines [format "%-6s %-6s %-8s %5d %7.1f %7.1f %7.1f %7.1f %4d %6s-%-6s %7.1f  %-34s %s" \
          $mode $corner $clock $sinks $low $mean $high $skew $macro_pins $macro_low $macro_high $slew $pin $verdict]
      }
    }
  }

  set channel [open $out_dir/summary.txt w]
  foreach target [list stdout $channel] {
    puts $target "clock trees of $level, propagated on extracted parasitics; a sink's arrival is its rise midway between early and late"
    if {$::env(CLOCK_TREE_SDC) ne ""} {
      puts $target "constraints from $::env(CLOCK_TREE_SDC), not the level's own"
    }
    if {$level eq "erodium_smu"} {
      puts $target "the slices' clk pins are sinks here: the insertion delay ends at the pin, and each slice's own tree lies inside its view"
    }
    puts $target "times in ps; insertion delay over all sinks, then the macro clock pins' share of them"
    puts $target [format "%-6s %-6s %-8s %5s %7s %7s %7s %7s %4s %-13s %7s  %-34s %s" \
      mode corner clock sinks ins_min mean ins_max skew mac "mac arrival" slew "worst slew at" limit]
    foreach line $lines {
      puts $target $line
    }
    foreach note [dict values $notes] {
      puts $target $note
    }
    puts $target [expr {$violated ? "clock-tree: FAIL: $violated limits violated" : "clock-tree: met"}]
  }
  close $channel
  exit [expr {$violated > 0}]
}

set mode $::env(CLOCK_TREE_MODE)
set corner $::env(CLOCK_TREE_CORNER)
set db $::env(CLOCK_TREE_DB)
set spef $::env(CLOCK_TREE_SPEF)
set prefix $out_dir/${mode}_$corner

proc ps {time} {
  format %.1f [expr {$time * 1e12}]
}

proc leaf_loads {driver} {
  set loads {}
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin ne $driver && ([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load]} {
      lappend loads $pin
    }
  }
  $pins finish
  return $loads
}

# inputs
if {$level ni {smu_slice erodium_smu}} {
  fail "unknown level $level"
}
if {$mode ni $modes || $corner ni $corners} {
  fail "unknown session $mode $corner"
}
source flow/platform.tcl
source flow/$level/config.tcl
source flow/slice_views.tcl
if {$::env(CLOCK_TREE_SDC) ne ""} {
  set sdc_$mode [list [string map [list MODE $mode] $::env(CLOCK_TREE_SDC)]]
}
set libs [stdcell_libs $corner]
if {$level eq "smu_slice"} {
  set lefs [list $tech_lef {*}$cell_lefs $macro_lef]
  lappend libs $macro_lib
} else {
  # config.tcl names the slow and fast views only; the typical one lies beside them
  set view [string tolower $corner]
  if {[dict exists $slice_libs $view]} {
    set slice_lib [dict get $slice_libs $view]
  } else {
    set slice_lib [file join [file dirname [dict get $slice_libs ss]] ${slice_master}_$view.lib]
  }
  set lefs [list $tech_lef {*}$cell_lefs $slice_lef]
  lappend libs $slice_lib
  puts "slice views: $slice_lef, $slice_lib"
}
foreach path [list $db $spef {*}[set sdc_$mode] {*}$lefs {*}$libs] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
puts "clock-tree $level $mode $corner: $db, $spef, [join [set sdc_$mode] {, }]"

# layout and libraries at one corner
# With several corners in one session the clock figures of the slow and the
# fast corner mix, so each session reads one.
suppress_message STA 1212
suppress_message STA 1111
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$db does not hold $level"
}
set block_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# parasitics
# one extraction corner in ASAP7, so the one SPEF serves every corner
cleanly "$spef does not read cleanly" {read_spef $spef}

# constraints
set ::clock_tree_built 1
cleanly "the $mode constraints do not read cleanly" {
  foreach sdc [set sdc_$mode] {
    source $sdc
  }
}
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "the $mode constraints define no clock"
}
set_propagated_clock $clocks

hold_scan_enable_at_ends

# full search
# the path iterators below read arrivals but start no search of their own
report_worst_slack -max -digits 1

# clock-path slew limits
# OpenSTA applies set_max_transition -clock_path only to ideal clock
# networks, so the limit is read back from write_sdc and checked here.
write_sdc -no_timestamp $prefix.sdc
set channel [open $prefix.sdc]
set written [split [read $channel] \n]
close $channel
set limits {}
foreach line $written {
  if {![string match {set_max_transition *get_clocks*} $line]} continue
  if {![regexp {^set_max_transition\s+((?:-\w+\s+)*)([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]$} \
          $line -> flags value names]} {
    fail "unparsed slew limit in $prefix.sdc: $line"
  }
  if {"-data_path" in $flags && "-clock_path" ni $flags} continue
  set edges [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : "rise fall"}]
  foreach name $names {
    foreach edge $edges {
      dict set limits $name $edge [sta::time_ui_sta $value]
    }
  }
}

# clock networks and their figures
set rows {}
set sink_rows {}
set over_rows {}
set traced_nets {}
set traced_drivers {}
foreach clock $clocks {
  set name [get_name $clock]

  # trace to the sinks
  set network {}
  set sinks {}
  set drivers {}
  foreach source [get_property $clock sources] {
    dict set network $source source
    lappend drivers $source
  }
  while {[llength $drivers]} {
    set drivers [lassign $drivers driver]
    set loads [leaf_loads $driver]
    if {[llength $loads]} {
      set term [sta::sta_to_db_pin $driver]
      if {$term eq "NULL"} {
        set term [$block findBTerm [get_full_name $driver]]
      }
      dict set traced_nets [[$term getNet] getName] 1
      dict set traced_drivers [get_full_name $driver] 1
    }
    foreach pin $loads {
      if {[dict exists $network $pin]} continue
      if {[$pin is_top_level_port]} {
        fail "$name leaves through the port [get_full_name $pin], which the trace does not follow"
      }
      set instance [$pin instance]
      set clock_pin [expr {[get_property $pin is_clock] || [get_property $pin is_register_clock]}]
      if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} {
        set kind [expr {[get_property $instance is_buffer] ? "buffer" : "inverter"}]
      } elseif {[get_property $instance is_clock_gate] && $clock_pin} {
        set kind gate
      } elseif {$clock_pin} {
        set kind [expr {[get_property $instance ref_name] in $block_masters ? "macro" : "register"}]
        dict set network $pin $kind
        lappend sinks $pin
        continue
      } else {
        fail "$name reaches [get_full_name $pin] ([get_property $instance ref_name]), which is neither a tree cell nor a clock pin"
      }
      dict set network $pin $kind
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        dict set network $output $kind
        lappend drivers $output
      }
    }
  }
  if {![llength $sinks]} {
    fail "$name reaches no register or macro clock pin"
  }

  # Each sink's rise counts from the source edge that launches it, midway
  # between early and late as the port budgets take it.
  set arrivals {}
  set macro_arrivals {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_clock mark]} continue
        if {$path_clock ne $name} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict lappend times $side [expr {[$path arrival] - [$clock time $edge]}]
      }
      $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
      fail "$name has no propagated arrival at the sink [get_full_name $pin]"
    }
    set arrival [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}]
    lappend arrivals $arrival
    if {[dict get $network $pin] eq "macro"} {
      lappend macro_arrivals $arrival
    }
    lappend sink_rows [list $name [get_full_name $pin] [dict get $network $pin] [ps $arrival]]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set macro_range {- -}
  if {[llength $macro_arrivals]} {
    set macro_range [list [ps [tcl::mathfunc::min {*}$macro_arrivals]] [ps [tcl::mathfunc::max {*}$macro_arrivals]]]
  }

  # slew at every pin of the network
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach {pin kind} $network {
    if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
      fail "$name does not reach [get_full_name $pin] ($kind) in the timer"
    }
    set pin_over 0
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        fail "no $edge slew at [get_full_name $pin]"
      }
      set slew [sta::time_ui_sta $slew]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
        set pin_over 1
        lappend over_rows [list $name [get_full_name $pin] $kind $edge [ps $slew] [ps [dict get $limits $name $edge]]]
      }
    }
    incr over $pin_over
  }

  if {[dict exists $limits $name]} {
    set limit [join [lsort -unique [lmap time [dict values [dict get $limits $name]] {ps $time}]] /]
    puts "$name: clock-path slew limit $limit ps, [expr {$over ? "$over pins over" : "met"}]"
  } else {
    set limit none
    set over -
    puts "$name: no clock-path slew limit in the $mode constraints, figures only"
  }
  set macro_note [expr {[llength $macro_arrivals] ? "[llength $macro_arrivals] macro pins at [join $macro_range { to }] ps" : "no macro pins"}]
  puts [format "%s: %d sinks (%s), %d network pins, insertion %s/%s/%s ps, skew %s ps, worst slew %s ps at %s" \
    $name [llength $sinks] $macro_note [dict size $network] [ps $low] [ps $mean] [ps $high] \
    [ps [expr {$high - $low}]] [ps $worst] $worst_pin]
  lappend rows [list $name [llength $sinks] [llength $macro_arrivals] {*}$macro_range [ps $low] [ps $mean] [ps $high] \
    [ps [expr {$high - $low}]] [ps $worst] $worst_pin $limit $over]
}

foreach row [lrange $over_rows 0 9] {
  puts "over the limit: [join $row { }]"
}

# untraced clock nets
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {![dict exists $traced_nets [$net getName]]} {
    puts "clock net off the traced trees: [$net getName]"
    incr stray
  }
}
if {$stray} {
  fail "$stray clock nets of the layout lie off the traced trees"
}

# parasitics on the clock nets
# a driver whose net reaches no load, such as a CTS dummy load, has no wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers\.\n(.*)$} \
        $text -> drivers partial_drivers]} {
  fail "no parasitic annotation report"
}
set missing 0
foreach driver [regexp -all -inline -line {^ \S.*$} "$drivers$partial_drivers"] {
  if {[dict exists $traced_drivers [string trim $driver]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing clock nets without parasitics"
}

write_table $prefix.tsv $columns $rows
write_table $prefix.sinks.tsv {clock pin kind arrival_ps} $sink_rows
write_table $prefix.over.tsv {clock pin kind edge slew_ps limit_ps} $over_rows
puts "clock-tree $mode $corner: [llength $rows] clocks measured"
