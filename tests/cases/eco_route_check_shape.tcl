# ECO database with a shape too close to held wiring
# A touched net gets an M3 rectangle 9 nm beside an M3 wire of a held net in the ECO's check window, where the
# layer's spacing is 18 nm. The rule check of the ECO route must report a new marker there.
read_db $::env(ECO_BAD_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M3]
set width [$layer getWidth]
set gap [expr {[$layer getSpacing] / 2}]
lassign $::env(ECO_CHECK_WINDOW) window_x1 window_y1 window_x2 window_y2
set margin [ord::microns_to_dbu 1.0]

# Read the touched nets
set touched {}
set handle [open $::env(ECO_TOUCHED_NETS)]
foreach line [split [read $handle] "\n"] {
    set words [lsearch -all -inline -not -exact [split [string trim $line]] ""]
    if {[llength $words] > 0} {
        lappend touched [lindex $words [expr {[llength $words] == 1 ? 0 : 1}]]
    }
}
close $handle

# Find a vertical M3 wire of a held net inside the window, at least 0.4 um long
set found ""
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getName] in $touched || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {$found eq "" && [$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M3"} continue
            if {[$shape yMax] - [$shape yMin] < [ord::microns_to_dbu 0.4] || [$shape xMax] - [$shape xMin] != $width} continue
            if {[$shape xMin] < $window_x1 + $margin || [$shape xMax] > $window_x2 - $margin} continue
            if {[$shape yMin] < $window_y1 + $margin || [$shape yMax] > $window_y2 - $margin} continue
            set found [list $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            break
        }
    }
    if {$found ne ""} break
}
if {$found eq ""} {
    error "eco-route-check-shape: no held M3 wire of 0.4 um or more in the window"
}
lassign $found held x1 y1 x2 y2

# Add the rectangle to the first touched net that has wiring, east of the held wire and along its middle
foreach name $touched {
    set owner [$block findNet $name]
    if {$owner ne "NULL" && [$owner getWire] ne "NULL"} break
}
set middle [expr {($y1 + $y2) / 2}]
set half [ord::microns_to_dbu 0.1]
set box [list [expr {$x2 + $gap}] [expr {$middle - $half}] [expr {$x2 + $gap + $width}] [expr {$middle + $half}]]
set encoder [odb::dbWireEncoder]
$encoder append [$owner getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $box 0] $middle
$encoder addRect 0 [expr {-$half}] $width $half
$encoder end
write_db $::env(ECO_BAD_COPY)
puts [format "eco-route-check-shape: M3 %.3f %.3f %.3f %.3f of %s, %.0f nm east of %s" \
    {*}[lmap value $box {ord::dbu_to_microns $value}] [$owner getName] [expr {1000.0 * [ord::dbu_to_microns $gap]}] \
    [$held getName]]
