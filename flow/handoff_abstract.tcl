# Hand-off abstract of a level
read_db $::env(OUT)/final.odb
set block [ord::get_db_block]
set level $::env(LEVEL)
set lef $::env(HANDOFF_OUT)/$level.lef

# Write the slice's abstract, every used layer blocked
if {$level eq "scu_slice"} {
    write_abstract_lef -bloat_occupied_layers $lef
    puts "handoff: wrote $lef"
    exit
}

# Find the network bands
# They are the M7 routing blockages that the floorplan puts over the slices' columns.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend bands [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] != 4} {
    error "handoff: [llength $bands] M7 bands in the database, not 4"
}
puts "handoff: M7 bands at x [join [lmap band $bands {format %.3f-%.3f {*}[lrange $band 0 1]}] {, }] um"

# Check that no wire, strap or pin lies in a band
proc in_band {box} {
    foreach band $::bands {
        lassign $band left right
        if {[ord::dbu_to_microns [$box xMax]] > $left && [ord::dbu_to_microns [$box xMin]] < $right} {
            return 1
        }
    }
    return 0
}
set inside {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [in_band $shape]} {
                    lappend inside "[$net getName] wire"
                }
            }
        }
    }
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [in_band $shape]} {
                lappend inside "[$net getName] strap"
            }
        }
    }
}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M7" && [in_band $box]} {
                lappend inside "[$term getName] pin"
            }
        }
    }
}
if {[llength $inside]} {
    error "handoff: [llength $inside] M7 shapes lie in a band ([join [lrange [lsort -unique $inside] 0 9] {, }])"
}

# Write the abstract, every used layer blocked
write_abstract_lef -bloat_occupied_layers $lef

# Open the bands in the M7 blockage
# The blockage is cut into the strips between the bands, over the band's full height.
set stream [open $lef]
set lines [split [read $stream] \n]
close $stream
set written {}
set in_obstruction 0
set layer ""
set cut 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstruction && $layer eq "M7" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        set left $x1
        foreach band $bands {
            lassign $band band_left band_right
            if {$band_right <= $x1 || $band_left >= $x2} continue
            if {$band_left > $left} {
                lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $band_left $y2]
            }
            set left [expr {max($left, $band_right)}]
            incr cut
        }
        if {$left < $x2} {
            lappend written [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y1 $x2 $y2]
        }
        continue
    }
    lappend written $line
}
if {$cut != [llength $bands]} {
    error "handoff: $cut of [llength $bands] bands cut from the M7 blockage of $lef"
}
set stream [open $lef w]
puts -nonewline $stream [join $written \n]
close $stream
puts "handoff: wrote $lef with the [llength $bands] M7 bands open"
