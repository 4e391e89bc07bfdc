# scan_in[0] moved into the empty eighth in_row slot, as an even spread of
# the seven-bit in_row would put it
read_db build/h128/smu_slice/final.odb
set block [ord::get_db_block]
set bterm [$block findBTerm {scan_in[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]

# in_row[7]'s slot is one slot east of in_row[6]'s, and scan_in[0]'s ten
set row_pin [lindex [[$block findBTerm {in_row[6]}] getBPins] 0]
set row_x [[lindex [$row_pin getBoxes] 0] xMin]
set x [expr {$row_x + ([$box xMin] - $row_x) / 10}]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $width}] $y1
$bpin setPlacementStatus FIRM
write_db build/h128/smu_slice/final.odb
