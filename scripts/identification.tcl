set fields {
  block ID_BLOCK 16
  major ID_MAJOR 4
  minor ID_MINOR 4
  revision ID_REVISION 8
}
set revision_bits 8

set failures {}
proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "identification: FAIL: [join $failures {; }]"
    exit 1
  }
}
proc fail {message} {
  lappend ::failures $message
}
proc stop {message} {
  fail $message
  finish
}

foreach name {IDENTIFICATION_DB IDENTIFICATION_PACKAGE IDENTIFICATION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set db_file $::env(IDENTIFICATION_DB)
set package $::env(IDENTIFICATION_PACKAGE)
set out_dir $::env(IDENTIFICATION_OUT)
set out_file $out_dir/identification.tsv
file delete $out_file
foreach path [list $db_file $package] {
  if {![file readable $path]} {
    stop "missing $path"
  }
}

# package fields
# Each is a sized literal of its declared width, as in
# localparam logic [15:0] ID_BLOCK = 16'h3d57;
proc literal_value {size base digits} {
  set digits [string map {_ ""} $digits]
  set patterns {h {^[0-9a-fA-F]+$} d {^[0-9]+$} b {^[01]+$} o {^[0-7]+$}}
  if {![regexp [dict get $patterns $base] $digits]} {
    return ""
  }
  set value [scan $digits [dict get {h %llx d %lld b %llb o %llo} $base]]
  expr {$value < (1 << $size) ? $value : ""}
}

set channel [open $package]
set text [read $channel]
close $channel
set address_pattern {localparam\s+logic\s+\[7:0\]\s+ADDR_ID\s*=\s*8'([hdbo])([0-9a-fA-F_]+)\s*;}
if {![regexp $address_pattern $text -> base digits] || [set address [literal_value 8 $base $digits]] eq ""} {
  stop "$package has no ADDR_ID of 8 bits"
}
set values {}
foreach {field name width} $fields {
  set pattern "localparam\\s+logic\\s+\\\[(\\d+):0\\\]\\s+$name\\s*=\\s*(\\d+)'(\[hdbo\])(\[0-9a-fA-F_\]+)\\s*;"
  set matches [regexp -all -inline $pattern $text]
  if {[llength $matches] != 5} {
    fail "$package has [expr {[llength $matches] / 5}] localparams $name, one expected"
    continue
  }
  lassign $matches -> high size base digits
  if {$high != $width - 1 || $size != $width} {
    fail "$name is \[$high:0\] = $size'$base$digits in $package, not $width bits"
    continue
  }
  set value [literal_value $width $base $digits]
  if {$value eq ""} {
    fail "$name = $size'$base$digits in $package does not read as $width bits"
    continue
  }
  dict set values $field $value
}
finish

# revision tie pairs of the layout
# Database names escape the brackets of the synthesised names with
# backslashes. The pattern takes a name with or without them.
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "erodium_smu"} {
  stop "$db_file holds no block erodium_smu"
}
set pairs {}
set tie_pattern {^u_reg_host\.g_revision\\?\[(\d+)\\?\]\.u_tie\.[^.]+\.u_(drive|other)$}
foreach inst [$block getInsts] {
  if {[regexp $tie_pattern [$inst getName] -> bit role]} {
    dict lappend pairs $bit $role $inst
  }
}
if {![dict size $pairs]} {
  stop "$db_file has no revision tie pair"
}
foreach bit [dict keys $pairs] {
  if {$bit >= $revision_bits} {
    fail "a revision tie for bit $bit, beyond the $revision_bits bits"
  }
}

proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach other [$net getITerms] {
    if {$other ne $iterm && [$other isInputSignal]} {
      incr count
    }
  }
  return $count
}

# One cell of each pair drives the bit and the other stands beside it
# unused, so that a change in metal alone can swap them.
set revision 0
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set label "revision bit $bit"
  if {![dict exists $pairs $bit]} {
    fail "$label has no tie pair"
    continue
  }
  set roles [dict get $pairs $bit]
  if {[lsort [dict keys $roles]] ne {drive other} || [llength [dict get $roles drive]] != 1 || [llength [dict get $roles other]] != 1} {
    fail "$label has [join [lmap {role insts} $roles {string cat [llength $insts] " u_$role"}] {, }], not one u_drive and one u_other"
    continue
  }
  set insts [list [dict get $roles drive] [dict get $roles other]]
  set kinds [lsort [lmap inst $insts {string range [[$inst getMaster] getName] 0 4}]]
  if {$kinds ne {TIEHI TIELO}} {
    fail "$label is a pair of [join [lmap inst $insts {[$inst getMaster] getName}] { and }], not a TIEHI and a TIELO"
    continue
  }

  set drivers {}
  set placed 1
  foreach inst $insts {
    if {![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
      set placed 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [loads $iterm]} {
        lappend drivers $inst
      }
    }
  }

  # abutted, in one row with touching edges
  if {$placed} {
    lassign [lmap inst $insts {$inst getBBox}] first second
    set row_found 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] == [$first yMin] && [$row_box xMin] <= min([$first xMin], [$second xMin])
          && [$row_box xMax] >= max([$first xMax], [$second xMax])} {
        set row_found 1
        break
      }
    }
    if {!$row_found || [$first yMin] != [$second yMin] || [$first yMax] != [$second yMax]
        || ([$first xMax] != [$second xMin] && [$second xMax] != [$first xMin])} {
      fail [format "%s is not abutted: cells at (%.3f, %.3f) and (%.3f, %.3f) um" $label \
        [ord::dbu_to_microns [$first xMin]] [ord::dbu_to_microns [$first yMin]] \
        [ord::dbu_to_microns [$second xMin]] [ord::dbu_to_microns [$second yMin]]]
    }
  }

  if {[llength $drivers] != 1} {
    fail "$label has [llength $drivers] cells driving a net with loads, one expected"
    continue
  }
  set driver [lindex $drivers 0]
  set value [string match TIEHI* [[$driver getMaster] getName]]
  set revision [expr {$revision | ($value << $bit)}]
  puts "revision bit $bit: $value from [$driver getName] ([[$driver getMaster] getName])"
}
finish

if {$revision != [dict get $values revision]} {
  stop [format "the layout's revision is 0x%02x, the package's ID_REVISION 0x%02x" $revision [dict get $values revision]]
}

# the register's value and its fields
set value [expr {([dict get $values block] << 16) | ([dict get $values major] << 12)
  | ([dict get $values minor] << 8) | $revision}]
file mkdir $out_dir
set channel [open $out_file w]
puts $channel "# identification register 0x[format %02x $address] of erodium_smu, generated by scripts/identification.tcl"
puts $channel "# from $db_file (revision) and $package (the other fields)"
puts $channel [join {field bits value} \t]
puts $channel [join [list block 31:16 [format 0x%04x [dict get $values block]]] \t]
puts $channel [join [list major 15:12 [format 0x%x [dict get $values major]]] \t]
puts $channel [join [list minor 11:8 [format 0x%x [dict get $values minor]]] \t]
puts $channel [join [list revision 7:0 [format 0x%02x $revision]] \t]
puts $channel [join [list register 31:0 [format 0x%08x $value]] \t]
close $channel
puts [format "identification: PASS: register 0x%02x reads 0x%08x" $address $value]
