proc finish {failure} {
  if {$failure eq ""} {
    puts "spares: PASS"
    exit 0
  }
  puts "spares: FAIL: $failure"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc read_lef_file {path} {
  if {![file readable $path]} {
    error "missing LEF $path"
  }
  read_lef $path
}

# inputs
set code [catch {
  source flow/platform.tcl
  source flow/spares.tcl
  set level [setting SPARES_LEVEL]
  set radiuses {smu_slice 20 erodium_smu 40}
  if {![dict exists $radiuses $level]} {
    error "unknown level $level"
  }
  set radius [dict get $radiuses $level]
  set db_file [setting SPARES_DB]
  set out_dir [setting SPARES_OUT]

  read_lef_file $tech_lef
  foreach lef $cell_lefs {
    read_lef_file $lef
  }
  read_lef_file [expr {$level eq "smu_slice" ? $macro_lef : [setting SPARES_SLICE_LEF]}]
  if {![file readable $db_file]} {
    error "missing database $db_file"
  }
  read_db $db_file
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$db_file holds no block $level"
  }

  set figures [measure_spares]
  file mkdir $out_dir
  write_spare_map $out_dir/${level}_spares.tsv
} result]
if {$code} {
  finish $result
}

# verdict
set failures {}
dict with figures {
  if {$cells == 0} {
    finish "no spare cells"
  }
  if {$share < 1.5 || $share > 3.0} {
    lappend failures [format "spare area %.2f %% of the standard cells, outside 1.5 to 3 %%" $share]
  }
  if {$worst > $radius} {
    lappend failures [format "%s lies %.1f um from the nearest group, over %d um" $worst_cell $worst $radius]
  }
  foreach {key text} {
    loose "without dont_touch" untied "inputs untied" unclocked "flops off the clock tree"
    half_used "inputs of free cells off the tie, half used" undriven "inputs of used cells undriven"
    unloaded "outputs of used cells without a load"
  } {
    set names [set $key]
    if {[llength $names]} {
      lappend failures "[llength $names] $text ([lindex $names 0][expr {[llength $names] > 1 ? ", ..." : ""}])"
    }
  }
}
finish [join $failures "; "]
