# Slice floorplan with four faults
# The floorplan check must fail on each: a turned SRAM, a pin on the wrong edge, a broken scan chain and a resized
# spare cell.
set block [ord::get_db_block]

# Turn one SRAM so that its pins face away from its partner
set sram [$block findInst u_bank_eq_0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0
$sram setPlacementStatus FIRM

# Move ld_valid to the west edge
foreach pin [[$block findBTerm ld_valid] getBPins] {
    foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set y [$shape yMin]
        set height [expr {[$shape yMax] - $y}]
        set length [expr {[$shape xMax] - [$shape xMin]}]
    }
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create [$block findBTerm ld_valid]]
odb::dbBox_create $pin $layer 0 $y $length [expr {$y + $height}]
$pin setPlacementStatus PLACED

# Cut the first flop of chain 0 off its scan input
set first [lindex [lmap term [[[$block findBTerm scan_in\[0\]] getNet] getITerms] {expr {[[$term getMTerm] getName] eq "SI" ? [$term getInst] : [continue]}}] 0]
[$first findITerm SI] disconnect

# Resize one spare NAND2
set spare [lindex [lmap inst [$block getInsts] {expr {[string match spare_*_nand0 [$inst getName]] ? $inst : [continue]}}] 0]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
