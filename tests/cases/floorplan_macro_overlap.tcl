# Upper west way moved onto the lower one

lassign [instances_of fakeram_256x64] lower upper
set block [ord::get_db_block]
set moved [$block findInst $upper]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[$block findInst $lower] getLocation]
$moved setPlacementStatus $status
