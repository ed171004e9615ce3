# Slice outline with three faults
# The floorplan check must fail on each: too many cells for the area beside the SRAMs, a die taller than 1.5 times
# its width, and an SRAM pin channel wider than 12 um.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add unplaced buffers worth 15% of the core area beside the SRAMs
set core [$block getCoreArea]
set free [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free [expr {$free - double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
set buffer [$db findMaster BUFx24_ASAP7_75t_R]
set count [expr {int(ceil(0.15 * $free / ([$buffer getWidth] * [$buffer getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $buffer case_buffer_$index]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
}
puts "case: $count buffers added"

# Stretch the die to 1.6 times its width
set die [$block getDieArea]
set stretched [odb::Rect]
$stretched init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(1.6 * ([$die xMax] - [$die xMin]))}]
$block setDieArea $stretched

# Move the east SRAM of the A pair 4 um away from its partner
set sram [$block findInst u_bank_a_1.u_macro]
lassign [$sram getLocation] x y
$sram setPlacementStatus PLACED
$sram setLocation [expr {$x + 4 * $dbu}] $y
$sram setPlacementStatus FIRM
