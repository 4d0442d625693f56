# Request valid moved to the north edge

set block [ord::get_db_block]
set bterm [$block findBTerm req_rd_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set north [[$block getDieArea] yMax]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {$north - $height}] $x1 $north
$pin setPlacementStatus PLACED
