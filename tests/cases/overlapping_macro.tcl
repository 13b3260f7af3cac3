# Put u_link's SRAM on top of u_payload0's, its neighbour in row 2

set block [ord::get_db_block]
set moved [$block findInst u_link.u_macro]
lassign [[$block findInst u_payload0.u_macro] getOrigin] x y
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x + 100000}] $y
$moved setPlacementStatus FIRM
