# Bad timing model for make test-handoff
# Usage: tclsh scripts/handoff_bad_model.tcl LATE_LIB EARLY_LIB OUT_FOLDER
# Writes the pair into OUT_FOLDER with three faults: pt_data[5]'s earliest clock-to-output 5 ps later (optimistic
# for hold), ld_data[3]'s constraints 5 ps smaller in the late library, from which a timer takes setup (optimistic
# for setup), and pt_data[6]'s latest clock-to-output 20 ps later (too pessimistic for setup).
lassign $argv late early out
file mkdir $out

# Add DELTA to every value of the TABLE tables of pin NAME's group
proc shifted {text name tables delta} {
    set start [string first "pin(\"$name\")" $text]
    if {$start < 0} {
        error "no pin $name"
    }
    set end [string first "pin(" $text [expr {$start + 5}]]
    set group [string range $text $start [expr {$end - 1}]]
    set count 0
    foreach table $tables {
        set pattern [string map [list TABLE $table] {TABLE\(\w+\) *\{[^\}]*values\(([^;]*)\);}]
        set at 0
        while {[regexp -start $at -indices $pattern $group all values]} {
            set numbers [string range $group {*}$values]
            set moved [regsub -all {[-0-9.]+} $numbers "\[expr {&+$delta}\]"]
            set moved [subst -nobackslashes -novariables $moved]
            set group [string replace $group {*}$values $moved]
            set at [expr {[lindex $all 1] + 1}]
            incr count
        }
    }
    if {!$count} {
        error "no table of [join $tables {, }] in pin $name"
    }
    return [string replace $text $start [expr {$end - 1}] $group]
}

foreach {file edits} [list $early {{pt_data[5]} {cell_rise cell_fall} 5.0} \
    $late {{ld_data[3]} {rise_constraint fall_constraint} -5.0 {pt_data[6]} {cell_rise cell_fall} 20.0}] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach {name tables delta} $edits {
        set text [shifted $text $name $tables $delta]
    }
    set stream [open $out/[file tail $file] w]
    puts -nonewline $stream $text
    close $stream
    puts "handoff bad model: wrote $out/[file tail $file]"
}
