read_db build/metal/erodium_smu/repair.odb
set block [ord::get_db_block]
set bterm [$block findBTerm {scan_in[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]

# the pin's own shape, moved to the middle of the south edge
set width [$box getDX]
set x [expr {([$die xMin] + [$die xMax] - $width) / 2}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1
$bpin setPlacementStatus FIRM
write_db build/metal/erodium_smu/repair.odb
