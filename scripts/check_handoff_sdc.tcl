# Loads one hand-off constraint file as chip integration would: a plain
# OpenSTA session with the kit's Liberty at SS and the package's netlist and
# views, nothing of the flow's or of the sign-off command's. It fails on a
# line that does not read, on any message while reading (an object that
# matches nothing gives one), on a port without its budget, on a register
# clock pin without a rising and a falling clock arrival, and on an
# unconstrained endpoint. Every data port needs a -min and a -max delay,
# rise and fall, against a named reference pin that is not on a spare cell.
# Clock ports and ports held by case analysis take none.
#   sta -no_init -no_splash -exit scripts/check_handoff_sdc.tcl
#   with HANDOFF (the package), LEVEL, MODE and SDC (a path in the package)
set check_name handoff-constraints
source scripts/sta_session.tcl
source flow/platform.tcl

set package $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)
set sdc $::env(SDC)
set label "$sdc ($level, $mode)"

# the kit's Liberty: standard cells at SS and the bank's one view
suppress_msg 1212
foreach lib [stdcell_libs SS] {
  read_liberty $lib
}
read_liberty $macro_lib
if {$level eq "erodium_smu"} {
  read_liberty $package/smu_slice/smu_slice_ss.lib
}
read_verilog $package/$level/$level.v
link_design $level

# the file, with every message it gives
sta::redirect_string_begin
set code [catch {read_sdc $package/$sdc} result]
set text [string trim [sta::redirect_string_end]]
if {$code} {
  fail "$label: a line does not read: [string trim "$text $result"]"
}
if {$text ne ""} {
  fail "$label: reading it gave a message (an object that matches nothing, or worse): [lindex [split $text \n] 0]"
}

# the constraints as OpenSTA holds them, one port delay a line
set written [file tempfile written_path .sdc]
close $written
write_sdc -no_timestamp $written_path
set channel [open $written_path]
set lines [split [read $channel] \n]
close $channel
file delete $written_path

# the package's spare cells
set spare_map $package/$level/${level}_spares.tsv
if {[catch {open $spare_map} channel]} {
  fail "$label: no spare map to read: $channel"
}
set spares {}
foreach row [split [read $channel] \n] {
  if {$row eq "" || [string match "#*" $row] || [string match "instance\t*" $row]} continue
  dict set spares [lindex [split $row \t] 0] 1
}
close $channel
if {![dict size $spares]} {
  fail "$label: $spare_map lists no spare cell"
}

set exempt {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set exempt [get_full_name $source] clock
  }
}
set budgets {}
set references {}
foreach line $lines {
  if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports \{([^\}]*)\}\]$} $line -> names]} {
    foreach name $names {
      dict set exempt $name "case analysis"
    }
  } elseif {[regexp {^set_(input|output)_delay\s} $line -> direction]} {
    if {![regexp {^set_\w+_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^\}]*)\}\]$} $line -> value options names]} {
      fail "$label: unparsed delay as OpenSTA writes it: $line"
    }
    if {![string match "*-reference_pin *" $options]} {
      fail "$label: an $direction delay of $value names no reference pin: $line"
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> reference]} {
      fail "$label: unparsed reference pin as OpenSTA writes it: $line"
    }
    dict incr references $reference
    set sides [lmap side {min max} { expr {[string match "*-$side *" $options] ? $side : [continue]} }]
    set edges [lmap edge {rise fall} { expr {[string match "*-$edge *" $options] ? $edge : [continue]} }]
    foreach side [expr {[llength $sides] ? $sides : {min max}}] {
      foreach edge [expr {[llength $edges] ? $edges : {rise fall}}] {
        foreach name $names {
          dict set budgets $name $direction $side $edge 1
        }
      }
    }
  }
}

# A spare flop is no register of the design, and a change in metal can give
# it another clock, so no budget may count from one.
dict for {reference count} $references {
  set instance [regsub {/[^/]*$} $reference {}]
  if {[dict exists $spares $instance] || [string match spare_* $instance]} {
    fail "$label: $count port delays count from $reference, a pin of the spare cell $instance"
  }
}

set ports 0
set budgeted 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    fail "$label: port $name is $direction, which the check does not budget"
  }
  incr ports
  if {[dict exists $exempt $name]} continue
  foreach side {min max} {
    foreach edge {rise fall} {
      if {![dict exists $budgets $name $direction $side $edge]} {
        fail "$label: port $name has no $direction delay -$side ($edge)"
      }
    }
  }
  incr budgeted
}

# register clock pins
# A spare flop with no clock leaf in reach has its clock pin on its group's
# tie cell, so it has no clock by design and is counted apart.
proc tied_clock {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  expr {[llength $drivers] == 1
    && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]}
}
set problems {}
set registers 0
set tied 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[tied_clock $pin]} {
    incr tied
    continue
  }
  incr registers
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival]} {
      fail "$label: unparsed $edge arrival at [get_full_name $pin]: $arrival"
    }
    # OpenSTA gives -INF where no clock edge arrives
    if {abs($arrival) > 1e30} {
      dict lappend unclocked [get_full_name $pin] $edge
    }
  }
}
if {!$registers} {
  fail "$label: the netlist has no register"
}
if {[dict size $unclocked]} {
  set first [lindex [dict keys $unclocked] 0]
  lappend problems "[dict size $unclocked] of $registers register clock pins have no clock arrival, first $first ([dict get $unclocked $first])"
}

# what check_setup -no_clock and -unconstrained_endpoints report, each a
# message and its pins
proc check_setup_problems {what no_clock unconstrained} {
  set problems {}
  foreach error [sta::check_timing_cmd 0 0 0 $no_clock $unconstrained 0 0] {
    set message [lindex $error 0]
    set pins [lrange $error 1 end]
    if {![regexp {There (?:is|are) (\d+) } $message -> count] || $count != [llength $pins]} {
      fail "$::label: unparsed report of $what: $message ([llength $pins] pins)"
    }
    if {$no_clock} {
      set pins [lmap pin $pins {expr {[tied_clock [get_pins $pin]] ? [continue] : $pin}}]
      if {![llength $pins]} continue
    }
    lappend problems "[regsub {^Warning: (.*)\.$} [string trim $message] {\1}] ([llength $pins] not tied), first [join [lrange $pins 0 2] {, }]"
  }
  return $problems
}
lappend problems {*}[check_setup_problems "register clock pins without a clock" 1 0]
lappend problems {*}[check_setup_problems "unconstrained endpoints" 0 1]

# endpoints timed, and their max and min checks
set timed 0
set checks 0
foreach pin [sta::endpoints] {
  set sides 0
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} {
      fail "$label: unparsed $side slack at [get_full_name $pin]: $slack"
    }
    if {abs($slack) < 1e30} {
      incr sides
    }
  }
  if {$sides} {
    incr timed
    incr checks $sides
  }
}
puts "$check_name: $label: $timed endpoints timed, $checks max and min checks"
if {!$timed} {
  lappend problems "no endpoint is timed"
}
foreach problem [lrange $problems 0 end-1] {
  puts "$check_name: FAIL: $label: $problem"
}
if {[llength $problems]} {
  fail "$label: [lindex $problems end]"
}

puts "$check_name: PASS $label: $ports ports, $budgeted budgeted against [join [dict keys $references] {, }], [expr {$ports - $budgeted}] clock or held ports, $timed endpoints timed, $tied register clock pins tied"
