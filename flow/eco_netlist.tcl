yosys -import

source flow/platform.tcl

# with no netlist named, the kit's logic cells with their functions
if {$::env(ECO_NETLIST) eq ""} {
  foreach lib [stdcell_libs SS] {
    if {![string match *_SEQ_* $lib]} {
      read_liberty -overwrite -ignore_miss_func $lib
    }
  }
  write_json $::env(ECO_JSON)
  return
}

# a synthesised netlist, with the directions of the kit's cells and of the
# macros that it instantiates
foreach lib [stdcell_libs SS] {
  read_liberty -lib -overwrite $lib
}
foreach lib [split $::env(ECO_MACRO_LIBS)] {
  read_liberty -lib $lib
}
read_verilog -noautowire $::env(ECO_NETLIST)
hierarchy -top $::env(ECO_TOP)
write_json $::env(ECO_JSON)
