# West way turned away from the centre

set way [[ord::get_db_block] findInst [lindex [instances_of fakeram_256x64] 0]]
set status [$way getPlacementStatus]
$way setPlacementStatus PLACED
$way setOrient R0
$way setPlacementStatus $status
