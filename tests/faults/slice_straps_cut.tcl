# deliberate test bug: the VDD straps of M6 across the lower bank row taken
# out of the routed slice, with their V5 vias and pin shapes
read_db build/eco/smu_slice/final.odb
set block [ord::get_db_block]
set low [ord::microns_to_dbu 28.8]
set high [ord::microns_to_dbu 50.7]
proc in_band {box} {
  global low high
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$y >= $low && $y <= $high}
}

set net [$block findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![in_band $box]} continue
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [string match via5_6* [$via getName]]} {
        odb::dbSBox_destroy $box
      }
    } elseif {[[$box getTechLayer] getName] eq "M6"} {
      odb::dbSBox_destroy $box
    }
  }
}

set bterm [lindex [$net getBTerms] 0]
set bpin [lindex [$bterm getBPins] 0]
set kept {}
foreach box [$bpin getBoxes] {
  if {![in_band $box]} {
    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set status [$bpin getPlacementStatus]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
foreach shape $kept {
  odb::dbBox_create $bpin {*}$shape
}
$bpin setPlacementStatus $status
write_db build/eco/smu_slice/final.odb
