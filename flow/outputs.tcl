# extracted parasitics, read for each named corner or, with none named,
# for the session's one corner
proc extract_spef {spef args} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[llength $args]} {
    foreach corner $args {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# a netlist of the cells with a timing view: no taps or filler
proc write_netlist {file} {
  set physical_cells {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $file
}

# constraints for a timing view, without a driving cell on the clock ports
# The parent drives the clock from its own tree, and write_timing_model
# would count the port's driving cell into every arc.
proc read_view_constraints {mode} {
  rename ::set_driving_cell ::set_driving_cell_on_ports
  proc ::set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    set_driving_cell_on_ports {*}[lrange $args 0 end-1] $ports
  }
  read_constraints $mode
  rename ::set_driving_cell {}
  rename ::set_driving_cell_on_ports ::set_driving_cell
}
