# Slice with too many SLVT cells
# Every second RVT cell is swapped for its SLVT twin, which lifts the SLVT share well over the 32% limit.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL twin]} continue
    if {[incr index] % 2} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "case: $swapped cells swapped to SLVT"
