# Top cell figures
source flow/libraries.tcl
set database $::env(CELLS_ODB)
set out $::env(CELLS_OUT)
if {![file exists $database]} {
    error "cells: $database does not exist"
}
set stage [file rootname [file tail $database]]
puts "cells: reading $database"
read_db $database
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Sort the instances by kind
# Taps are the well taps and the row-end cells, fill is every spacer and decap master. Spare cells keep the
# spare_ prefix that the spare placement gives them.
set kinds {placed 0 unplaced 0 spares 0 taps 0 fill 0 decap 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr kinds macros
    } elseif {[string match *WELLTAP $type] || [string match ENDCAP* $type]} {
        dict incr kinds taps
    } elseif {[string match DECAP* $name]} {
        dict incr kinds decap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name]} {
        dict incr kinds fill
    } elseif {[string match spare_* [$inst getName]]} {
        dict incr kinds spares
    } elseif {[$inst isPlaced]} {
        dict incr kinds placed
    } else {
        dict incr kinds unplaced
    }
}

# Walk the clock network from every clock source to the register clock pins
# A clock gate passes the clock on, and so does every combinational cell on the way (buffers, inverters, the
# clock mux, the delay chain, the slices' taps and the tree builder's dummy loads). Flip-flops and macros end it.
set queue {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set name [get_full_name $source]
        if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
}
set seen_nets {}
set tree {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[$master isBlock]} continue
        if {![string match ICG* $master_name] && [$master isSequential]} continue
        if {[dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] $master_name
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}

# Count the clock network by cell and by the flow's names
set clock_kinds {buffers 0 inverters 0 gates 0 logic 0 delay_chain 0 slice_taps 0 dummy_loads 0}
dict for {name master_name} $tree {
    set cell [sta::find_liberty_cell $master_name]
    if {[$cell is_buffer]} {
        dict incr clock_kinds buffers
    } elseif {[$cell is_inverter]} {
        dict incr clock_kinds inverters
    } elseif {[string match ICG* $master_name]} {
        dict incr clock_kinds gates
    } else {
        dict incr clock_kinds logic
        puts "cells: clock logic $name $master_name"
    }
    if {[string match clkbuf_delay_* $name]} {
        dict incr clock_kinds delay_chain
    } elseif {[string match clock_tap_* $name]} {
        dict incr clock_kinds slice_taps
    } elseif {[string match clkload* $name]} {
        dict incr clock_kinds dummy_loads
    }
}

# Count the hold buffers
# repair_timing -hold names each buffer that it inserts hold followed by a number, and no other step of the flow
# uses that name. A name that fits but is no buffer is counted apart, so that the rule shows when it breaks.
set hold 0
set hold_other 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {[[sta::find_liberty_cell [[$inst getMaster] getName]] is_buffer]} {
        incr hold
    } else {
        incr hold_other
    }
}

# Print and write the figures
set lines [list \
    "cells: $stage placed_standard [dict get $kinds placed]" \
    "cells: $stage unplaced_standard [dict get $kinds unplaced]" \
    "cells: $stage spares [dict get $kinds spares]" \
    "cells: $stage taps [dict get $kinds taps]" \
    "cells: $stage fill [dict get $kinds fill]" \
    "cells: $stage decap [dict get $kinds decap]" \
    "cells: $stage macros [dict get $kinds macros]" \
    "cells: $stage clock_tree [dict size $tree]"]
dict for {kind count} $clock_kinds {
    lappend lines "cells: $stage clock_$kind $count"
}
lappend lines "cells: $stage hold_buffers $hold" "cells: $stage hold_named_not_buffer $hold_other"
puts [join $lines \n]
file mkdir $out
set handle [open [file join $out $stage.txt] w]
puts $handle "source: $database"
puts $handle [join $lines \n]
close $handle
puts "cells: wrote [file join $out $stage.txt]"
