# Broken copies of a netlist for the scan shift test

lassign $argv mode source target first second
set handle [open $source]
set lines [split [read $handle] \n]
close $handle

# Find the scan input of every scan flop and the scan_in connection of every slice
set flop -1
set owner ""
set scan_inputs {}
set slice_inputs {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)} $line -> name]} {
        incr flop
        set owner flop
    } elseif {[regexp {^\s*scu_slice\s+(\S+)\s*\(} $line -> name]} {
        set owner $name
    }
    if {$owner eq "flop" && [regexp {\.SI\(([^()]*)\)} $line -> net]} {
        dict set scan_inputs $flop [list $index $name $net]
    }
    if {$owner ni {"" flop} && [string match {*.scan_in(*} $line]} {
        set last $index
        while {![string match "*\}),*" [lindex $lines $last]]} {
            incr last
        }
        dict set slice_inputs $owner [list $index $last]
    }
    if {[regexp {\);\s*$} $line]} {
        set owner ""
    }
}
puts "break: $source has [dict size $scan_inputs] scan flops and [dict size $slice_inputs] slices"

switch $mode {
    cut {
        # Leave one scan flop's scan input unconnected
        lassign [dict get $scan_inputs $first] index name net
        lset lines $index [string map [list ".SI($net)" ".SI()"] [lindex $lines $index]]
        puts "break: scan input of $name (flop $first) cut from $net"
    }
    swap {
        # Exchange the scan inputs of two scan flops
        lassign [dict get $scan_inputs $first] first_index first_name first_net
        lassign [dict get $scan_inputs $second] second_index second_name second_net
        lset lines $first_index [string map [list ".SI($first_net)" ".SI($second_net)"] [lindex $lines $first_index]]
        lset lines $second_index [string map [list ".SI($second_net)" ".SI($first_net)"] [lindex $lines $second_index]]
        puts "break: scan inputs of $first_name and $second_name exchanged"
    }
    ports {
        # Exchange the scan_in connections of two slices
        # Both connections span the same number of lines, so the second can be written first without moving the first.
        lassign [dict get $slice_inputs $first] first_start first_end
        lassign [dict get $slice_inputs $second] second_start second_end
        if {$first_end - $first_start != $second_end - $second_start} {
            error "break: the scan_in connections of $first and $second differ in form"
        }
        set first_text [lrange $lines $first_start $first_end]
        set second_text [lrange $lines $second_start $second_end]
        set lines [lreplace $lines $second_start $second_end {*}$first_text]
        set lines [lreplace $lines $first_start $first_end {*}$second_text]
        puts "break: scan_in connections of $first and $second exchanged"
    }
    default {
        error "break: unknown mode $mode"
    }
}

set handle [open $target w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "break: wrote $target"
