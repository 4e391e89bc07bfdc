# ingest_data[56] moved east onto the next ingest pin's place in the routed top,
# as a slice pin spread over one slot fewer would move it
read_db build/h128/erodium_smu/final.odb
set block [ord::get_db_block]
set bterm [$block findBTerm {ingest_data[56]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]

set neighbour [lindex [[$block findBTerm {ingest_data[57]}] getBPins] 0]
set pitch [expr {[[lindex [$neighbour getBoxes] 0] xMin] - [$box xMin]}]
set x [expr {[$box xMin] + $pitch}]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1
$bpin setPlacementStatus FIRM
write_db build/h128/erodium_smu/final.odb
