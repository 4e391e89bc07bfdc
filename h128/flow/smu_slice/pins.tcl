# the eighth in_row slot left empty
# The derivative's in_row has seven bits. Release 1.2.1's pin script places
# eight, and every other pin keeps its slot when the eighth is skipped.
rename place_pin release_place_pin
proc place_pin {args} {
  if {[dict get $args -pin_name] eq "in_row\[7\]"} {
    puts "pins: in_row\[7\] slot left empty"
    return
  }
  release_place_pin {*}$args
}

source flow/smu_slice/release_pins.tcl
