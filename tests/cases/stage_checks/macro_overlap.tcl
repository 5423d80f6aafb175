# Moves the upper macro of the west stack down onto the lower one
set block [ord::get_db_block]
set lower [$block findInst u_retx_bank0.u_ram_lo]
set upper [$block findInst u_retx_bank0.u_ram_hi]
$upper setPlacementStatus PLACED
$upper setLocation [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMin] + 2160}]
$upper setPlacementStatus FIRM
