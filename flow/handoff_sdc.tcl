# Constraints for chip integration, one level and mode a session
#
# The mode's constraints count every port budget from the register nearest
# the mean clock arrival, which the sign-off command's helper finds in the
# session that reads them. An integrator has no such helper, so this stage
# reads the constraints on the final layout at SS, TT and FF, takes the
# register nearest the mean by the helper's measure, spare cells passed over,
# and writes the mode's constraints as one file that names it: the base file
# inlined, the helper's source line dropped, and each at_mean_arrival
# replaced by -clock and -reference_pin.
# In shift the hold of scan_en at its port becomes a hold at the pins where
# its fanout ends, the clock gates' SE left free. Every other line, its
# comments and exceptions' reasons among them, is copied as it stands.
source flow/openroad.tcl
source flow/slice_views.tcl

# the layout folder in place of config.tcl's, for release 1.2's in build/eco
if {[info exists ::env(HANDOFF_LAYOUT)] && $::env(HANDOFF_LAYOUT) ne ""} {
  set build_dir $::env(HANDOFF_LAYOUT)
}

set mode $::env(MODE)
set out $::env(HANDOFF_SDC)
set corners {SS TT FF}

proc fail {message} {
  puts "handoff-sdc: FAIL: $message"
  exit 1
}

# the final layout at the three corners; the bank and, at the top, the
# slices by their views at each
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
if {[info exists slice_lef]} {
  read_lef $slice_lef
}
define_corners {*}[string tolower $corners]
foreach corner $corners {
  set name [string tolower $corner]
  foreach lib [stdcell_libs $corner] {
    read_liberty -corner $name $lib
  }
  read_liberty -corner $name $macro_lib
  if {[info exists slice_lef]} {
    read_liberty -corner $name [file join [file dirname $slice_lef] ${slice_master}_$name.lib]
  }
}
read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner [string tolower $corner] $build_dir/final.spef
}
set ::clock_tree_built 1
set sdc_files [set sdc_$mode]
if {[llength $sdc_files] != 1} {
  fail "$mode has [llength $sdc_files] constraint files, one expected"
}
set sdc [lindex $sdc_files 0]
read_constraints $mode

# the pins where scan_en's fanout ends, by kind, the clock gates left out
proc scan_enable_ends {} {
  global slice_master
  set port [get_ports scan_en]
  if {[sta::pin_case_logic_value [[sta::top_instance] find_pin scan_en]] ne "1"} {
    fail "shift does not hold scan_en at 1 at its port"
  }
  set held {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_leaf]} {
      dict set held $pin [sta::pin_sim_logic_value $pin]
    }
  }
  unset_case_analysis $port
  set changed {}
  dict for {pin value} $held {
    if {$value ne [sta::pin_sim_logic_value $pin]} {
      dict set changed [$pin instance] [get_property $pin direction] $pin $value
    }
  }
  set_case_analysis 1 $port
  set flops {}
  foreach flop [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $flop] 1
  }
  set ends {}
  dict for {instance directions} $changed {
    if {[dict exists $directions output] || [get_property $instance is_clock_gate]} continue
    set cell [get_property $instance ref_name]
    dict for {pin value} [dict get $directions input] {
      set name [get_full_name $pin]
      if {$value ne "1"} {
        fail "scan_en sets $name ($cell) to $value, not 1"
      }
      if {[get_property $pin lib_pin_name] eq "SE" && [dict exists $flops [get_full_name $instance]]} {
        dict lappend ends flop $name
      } elseif {[info exists slice_master] && $cell eq $slice_master} {
        dict lappend ends slice $name
      } else {
        fail "scan_en ends at $name ($cell), neither a scan flop's SE nor a slice's pin"
      }
    }
  }
  if {![dict exists $ends flop]} {
    fail "scan_en reaches no scan flop"
  }
  return $ends
}

# shift's scan enable where its fanout ends
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
# so with the port held only the free registers are clocked. The reference
# registers are chosen again with the hold at the fanout's ends, where every
# register takes the clock as sign-off times it.
if {$mode eq "shift"} {
  set scan_enable_ends [scan_enable_ends]
  set scan_enable_pins [lsort -dictionary [concat {*}[dict values $scan_enable_ends]]]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins $scan_enable_pins]
  set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
  array unset ::clock_arrival::chosen
  foreach clock $clocks {
    at_mean_arrival $clock
  }
}

# the register that the helper chose for each clock
set helper_choices {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  if {[dict exists $helper_choices $clock]} {
    fail "$clock has more than one reference register: [dict get $helper_choices $clock] and $label"
  }
  dict set helper_choices $clock $label
}
if {![dict size $helper_choices]} {
  fail "$sdc chose no reference register"
}

proc is_spare {pin} {
  string match spare_* [get_full_name [$pin instance]]
}

# the clock's registers by the helper's measure, the largest distance from
# the mean over the corners, nearest first: {distance label pin}
proc ranked_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set distance 0
    dict for {corner time} [dict get $rising $name] {
      set distance [expr {max($distance, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $distance [get_full_name $pin] $pin]
  }
  lsort -real -index 0 [lsort -index 1 $ranked]
}

# the functional register nearest the mean for each clock
# A spare flop is no register of the design, and a change in metal can give
# it another clock or none, so the budgets never count from a spare cell.
set references {}
set reference_pins {}
dict for {clock helper_choice} $helper_choices {
  set ranked [ranked_registers $clock]
  if {[lindex $ranked 0 1] ne $helper_choice} {
    fail "$clock: the helper chose $helper_choice, the same measure here gives [lindex $ranked 0 1]"
  }
  foreach entry $ranked {
    lassign $entry distance label pin
    if {![is_spare $pin]} break
  }
  if {[is_spare $pin]} {
    fail "$clock reaches no register that is not a spare cell"
  }
  dict set references $clock $label
  dict set reference_pins $clock $label $pin
  dict set reference_pins $clock $helper_choice [lindex $ranked 0 2]
}

# each reference register's clock arrival against the mean of its clock's
# registers, at each corner, in ps, and the helper's spare flop against it
proc arrival_lines {clock label helper_choice} {
  lassign [::clock_arrival::measure $clock] name pins means
  set own [dict get $pins [dict get $::reference_pins $clock $label]]
  set lines {}
  foreach corner [string tolower $::corners] {
    lappend lines [format "#   %s: %.1f ps, mean of %d registers %.1f ps" [string toupper $corner] \
      [sta::time_sta_ui [dict get $own $corner]] [dict size $pins] \
      [sta::time_sta_ui [dict get $means $corner]]]
  }
  if {$helper_choice eq $label} {
    return $lines
  }
  set helper [dict get $pins [dict get $::reference_pins $clock $helper_choice]]
  lappend lines "# The helper's own choice, $helper_choice, is a spare cell and is" \
    "# passed over. Its arrival against the register named here:"
  foreach corner [string tolower $::corners] {
    set difference [sta::time_sta_ui [expr {[dict get $helper $corner] - [dict get $own $corner]}]]
    lappend lines [format "#   %s: %.1f ps, %.1f ps %s" [string toupper $corner] \
      [sta::time_sta_ui [dict get $helper $corner]] [expr {abs($difference)}] \
      [expr {$difference < 0 ? "earlier" : "later"}]]
  }
  return $lines
}

# the file's lines with relative sources inlined, the helper dropped and the
# references resolved
proc resolve {path references} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> source]} {
      if {[file pathtype $source] eq "relative"} {
        lappend lines "# from $source" {*}[resolve $source $references] "# end of $source"
        continue
      }
      set channel [open $source]
      set helper [read $channel]
      close $channel
      if {![string match "*proc at_mean_arrival *" $helper]} {
        fail "$path: $source is not the clock-arrival helper and can't be inlined"
      }
      continue
    }
    if {[string match "*mean_clock_arrival*" $line]} {
      fail "$path: mean_clock_arrival is not resolved here: $line"
    }
    if {$::mode eq "shift" && [regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
      lappend lines {*}$::scan_enable_lines
      incr ::scan_enable_holds
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line whole clock]} {
      if {![dict exists $references $clock]} {
        fail "$path: no reference register for $clock"
      }
      set label [dict get $references $clock]
      set words "\[list -clock $clock -reference_pin \[get_pins [list $label]\]\]"
      set line [string map [list $whole $words] $line]
    }
    lappend lines $line
  }
  return $lines
}

set lines [list \
  "# $design, mode $mode: constraints for chip integration" \
  "# Written by flow/handoff_sdc.tcl from $sdc on the final layout." \
  "# Every port budget counts from the register nearest the mean clock arrival" \
  "# at SS, TT and FF that is not a spare cell, here named by -reference_pin." \
  "# The budget values are those of the constraints, so they count from that" \
  "# register's arrival, which differs from the mean as below:"]
dict for {clock label} $references {
  lappend lines "# $clock, $label" {*}[arrival_lines $clock $label [dict get $helper_choices $clock]]
}
lappend lines "# Loads in OpenSTA with the netlist and Liberty of the package and the kit." ""

# the hold as written
set scan_enable_lines {}
set scan_enable_holds 0
if {$mode eq "shift"} {
  foreach pin $scan_enable_pins {
    if {[regexp {[\s{}\\]} $pin]} {
      fail "$pin can't be written in a braced list"
    }
  }
  set where "[llength [dict get $scan_enable_ends flop]] scan flops' SE pins"
  if {[dict exists $scan_enable_ends slice]} {
    append where " and [llength [dict get $scan_enable_ends slice]] slices' scan_en pins"
  }
  lappend scan_enable_lines \
    "# OpenSTA passes no clock edge through a clock gate (ICG) whose SE is held" \
    "# at 1, which would leave every gated register unclocked. The scan enable" \
    "# is held instead where its fanout ends, and the clock gates' SE is timed" \
    "# from the port like the other inputs." \
    "# It is held at $where." \
    "set_case_analysis 1 \[get_pins {" {*}[lmap pin $scan_enable_pins {string cat "  " $pin}] "}\]"
}

lappend lines {*}[resolve $sdc $references]
if {$mode eq "shift" && $scan_enable_holds != 1} {
  fail "$sdc holds scan_en at its port $scan_enable_holds times, once expected"
}
if {[string match "*at_mean_arrival*" [join [lrange $lines 6 end] \n]]} {
  fail "$sdc: an at_mean_arrival is left"
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "handoff-sdc: $out, reference registers: $references"
