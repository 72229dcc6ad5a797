read_db $env(SPARE_DB)
set block [ord::get_db_block]

# One gate loses dont_touch, one is freed and moved a site, and one flop is marked.
[$block findInst spare_0_0_nand_0] setDoNotTouch 0
set gate [$block findInst spare_0_0_xor_0]
$gate setPlacementStatus PLACED
lassign [$gate getLocation] x y
$gate setLocation [expr {$x + 54}] $y
[$block findInst spare_0_1_flop] setDoNotTouch 1
write_db $env(BAD_DB)
