proc fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

proc write_table {path header rows} {
  set channel [open $path w]
  puts $channel [join $header \t]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
}

# a command's report, echoed, and a failure with its last line
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    fail [string trim "[lindex [split [string trim $text] \n] end] $result"]
  }
  return $text
}

# scan enable at its endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the
# gated registers would go untimed in shift: the scan enable is held instead
# at the pins where its fanout ends, the clock gates' SE left free.
proc hold_scan_enable_at_ends {} {
  set scan_enable [[sta::top_instance] find_pin scan_en]
  if {$scan_enable eq "NULL" || [sta::pin_case_logic_value $scan_enable] ne "1"} {
    return
  }
  set held {}
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_leaf]} {
      dict set held $pin [sta::pin_sim_logic_value $pin]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set driven {}
  dict for {pin value} $held {
    if {$value ne [sta::pin_sim_logic_value $pin]} {
      dict set driven [$pin instance] [get_property $pin direction] $pin $value
    }
  }
  set ends 0
  dict for {instance directions} $driven {
    if {[dict exists $directions output] || [get_property $instance is_clock_gate]} continue
    dict for {pin value} [dict get $directions input] {
      set_case_analysis $value $pin
      incr ends
    }
  }
  puts "scan enable held at $ends pins"
}

# a command that must run without an error or warning
proc cleanly {message script} {
  set text [uplevel 1 [list capture $script]]
  if {[regexp {Error|Warning} $text]} {
    fail $message
  }
  return $text
}
