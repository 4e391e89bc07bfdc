# revision tie pairs kept whole
# The grade's netlist holds the revision tie pairs from synthesis, and
# repair_tie_fanout would replace each driving tie by one beside its load,
# away from its pair. The driving ties are taken off their nets for the
# repair and put back after it. The clock tree stage places each pair
# abutted beside its load.
proc revision_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_reg_host\.g_revision\\?\[\d+\\?\]\.u_tie\.[^.]+\.u_drive$} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend drivers [list $iterm [$iterm getNet]]
        }
      }
    }
  }
  if {[llength $drivers] != 8} {
    error "found [llength $drivers] driving revision ties, not 8"
  }
  return $drivers
}

rename repair_tie_fanout release_repair_tie_fanout
proc repair_tie_fanout {args} {
  set drivers [revision_drivers]
  foreach driver $drivers {
    [lindex $driver 0] disconnect
  }
  release_repair_tie_fanout {*}$args
  foreach driver $drivers {
    lassign $driver iterm net
    $iterm connect $net
  }
}

source flow/erodium_smu/release_floorplan.tcl
