source flow/openroad.tcl
source flow/erodium_smu/views.tcl
source flow/summary.tcl
load_stage eco

# thin hold paths slowed at their launching register
# Routing every net again in the ECO moves hold slack by up to 1.5 ps from
# what its repair saw. A register that launches a path under the margin at
# FF on the ECO's parasitics takes the RVT flavor of its cell, whose layout
# is the same and whose clock-to-output is slower, so no wire changes. A
# register with less than 40 ps of setup slack at SS at any of its pins
# keeps its cell, since the RVT flop also needs more setup time.
read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
set ::clock_tree_built 1
read_constraints flow
set vt_margin_ps 10.5
set vt_setup_ps 40
set paths [lmap end [find_timing_paths -path_delay min -corner ff -slack_max $vt_margin_ps \
    -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lmap pin [lreverse [[$end path] pins]] {get_full_name $pin}
}]
set launches {}
foreach pins $paths {
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [get_property $pin direction] eq "output"
        && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set cell [get_cells -of_objects $pin]
      set setup [tcl::mathfunc::min {*}[lmap other [get_pins -of_objects $cell] {get_property $other slack_max}]]
      dict set launches [sta::sta_to_db_inst $cell] $setup
      break
    }
  }
}
set swapped 0
dict for {inst setup} $launches {
  set master [[$inst getMaster] getName]
  if {$setup < $vt_setup_ps || ![regexp {^(SDF|DFF)\w+_ASAP7_75t_(L|SL)$} $master]} continue
  regsub {_(L|SL)$} $master _R slower
  $inst swapMaster [[ord::get_db] findMaster $slower]
  incr swapped
}
puts "fill: [dict size $launches] registers launch paths under $vt_margin_ps ps at FF, $swapped made RVT"
report_summary eco_vt

# filler in every row, of each Vt to match its neighbours; the taps stay
# Decap cells are left out: added after routing, they can break spacing to
# the wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage fill
