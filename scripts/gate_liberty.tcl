# Kit Liberty with the clock gates' conditional arc left out
# Writes a copy of a sequential Liberty file into DIR in which each ICG cell's CLK to GCLK arc for ENA or SE high has
# no condition, and returns its path; a file without ICG cells is returned as it is.
proc gate_liberty {path dir} {
    set stream [open $path rb]
    set text [read $stream]
    close $stream
    if {[string match *.gz $path]} {
        set text [zlib gunzip $text]
    }
    set cells [regexp -all -indices -inline {\n  cell \(([^)]+)\)} $text]
    set gates 0
    set removed 0
    set pattern {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
    # Work from the last cell back, so that the earlier cells keep their places
    for {set i [expr {[llength $cells] - 2}]} {$i >= 0} {incr i -2} {
        lassign [lindex $cells $i] from
        set name [string range $text {*}[lindex $cells $i+1]]
        if {![string match ICG* $name]} continue
        incr gates
        set to [expr {$i + 2 < [llength $cells] ? [lindex $cells $i+2 0] - 1 : [string length $text] - 1}]
        set cell [string range $text $from $to]
        set count [regsub -all $pattern $cell {\1} cell]
        if {$count != 1} {
            error "flat: $name in $path has $count conditional CLK to GCLK arcs for ENA or SE high, not 1"
        }
        incr removed
        set text [string replace $text $from $to $cell]
    }
    if {!$gates} {
        return $path
    }
    file mkdir $dir
    set copy $dir/[file rootname [file tail $path]][expr {[string match *.gz $path] ? "" : [file extension $path]}]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    puts "flat: $copy has the conditional CLK to GCLK arc of $removed clock gate cells left out"
    return $copy
}
