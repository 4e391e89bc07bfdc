# Constraints for chip integration, one level and mode a session
#
# The mode's constraints count every port budget from the register nearest
# the mean clock arrival, which the sign-off command's helper finds in the
# session that reads them. An integrator has no such helper, so this stage
# reads the constraints on the final layout at SS, TT and FF, takes the
# register that the helper chose, and writes the mode's constraints as one
# file that names it: the base file inlined, the helper's source line
# dropped, and each at_mean_arrival replaced by -clock and -reference_pin.
# Every other line, its comments and exceptions' reasons among them, is
# copied as it stands.
source flow/openroad.tcl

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
    read_liberty -corner $name build/smu_slice/views/smu_slice_$name.lib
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

# the register that each clock's budgets count from
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  if {[dict exists $references $clock]} {
    fail "$clock has more than one reference register: [dict get $references $clock] and $label"
  }
  dict set references $clock $label
}
if {![dict size $references]} {
  fail "$sdc chose no reference register"
}

# each reference register's clock arrival against the mean of its clock's
# registers, at each corner, in ps
proc arrival_lines {clock label} {
  lassign [::clock_arrival::measure $clock] name pins means
  set pin $::clock_arrival::chosen($clock,$label)
  set own [dict get $pins $pin]
  set lines {}
  foreach corner [string tolower $::corners] {
    lappend lines [format "#   %s: %.1f ps, mean of %d registers %.1f ps" [string toupper $corner] \
      [sta::time_sta_ui [dict get $own $corner]] [dict size $pins] \
      [sta::time_sta_ui [dict get $means $corner]]]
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
  "# Every port budget counts from the register that sign-off's constraints" \
  "# take, the one nearest the mean clock arrival at SS, TT and FF, here named" \
  "# by -reference_pin. Its clock arrival against the mean:"]
dict for {clock label} $references {
  lappend lines "# $clock, $label" {*}[arrival_lines $clock $label]
}
lappend lines "# Loads in OpenSTA with the netlist and Liberty of the package and the kit." ""
lappend lines {*}[resolve $sdc $references]
if {[string match "*at_mean_arrival*" [join [lrange $lines 5 end] \n]]} {
  fail "$sdc: an at_mean_arrival is left"
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts "handoff-sdc: $out, reference registers: $references"
