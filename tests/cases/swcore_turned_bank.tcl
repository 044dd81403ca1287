source flow/swcore/setup.tcl

read_db $build/place.odb
set bank [macro_by_index [macros_of $bank_master] bank 1]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setLocation [$box xMin] [$box yMin]
write_db $build/turned_bank.odb
