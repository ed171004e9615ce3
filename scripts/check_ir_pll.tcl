# VDDPLL static drop check
# Usage: openroad -exit scripts/check_ir_pll.tcl with ODB (a top database), OUT_DIR for the reports and optionally
# CASE, a Tcl file that edits the database.

source flow/libraries.tcl
read_db $::env(ODB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT_DIR)
file mkdir $out

# Give M8 and M9 a resistance
# The platform leaves them at zero, which stops the analysis (PSM-0021). The values are the extraction rules'.
set_parasitics
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Load the PLL with its 6 mW at the nominal 0.7 V
set supply 0.7
set pll_power 0.006
set limit 0.02
set_pdnsim_net_voltage -net VDDPLL -voltage $supply
set_pdnsim_inst_power -inst u_pll -power $pll_power
puts [format "check: u_pll draws %.1f mW, %.2f mA from VDDPLL at %.2f V" [expr {1e3 * $pll_power}] \
    [expr {1e3 * $pll_power / $supply}] $supply]

# Place the two VDDPLL bumps on its M9 pins
# The pins are the PLL grid's M9 straps. One 16 um pad is centred over the south end of the strap group and one
# over the north end, each taken as source points across its pad.
set pad 16.0
set left Inf
set bottom Inf
set right -Inf
set top -Inf
set term [$block findBTerm VDDPLL]
if {$term eq "NULL"} {
    puts "check vddpll_drop: FAILED (no VDDPLL port in $::env(ODB))"
    exit 1
}
foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set left [expr {min($left, [$box xMin] / double($dbu))}]
        set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
        set right [expr {max($right, [$box xMax] / double($dbu))}]
        set top [expr {max($top, [$box yMax] / double($dbu))}]
    }
}
if {$left == Inf} {
    puts "check vddpll_drop: FAILED (VDDPLL has no M9 pin for its bumps)"
    exit 1
}
set centre [expr {($left + $right) / 2}]
set bumps [list [list $centre [expr {$bottom + $pad / 2}]] [list $centre [expr {$top - $pad / 2}]]]
set sources $out/vddpll_bumps.csv
set channel [open $sources w]
foreach bump $bumps {
    lassign $bump x y
    puts $channel [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad $supply]
    puts [format "check: bump of %.0f um at (%.3f, %.3f) on the M9 pins (%.3f, %.3f) to (%.3f, %.3f)" $pad $x $y $left $bottom $right $top]
}
close $channel

# Solve the VDDPLL grid
set voltages $out/vddpll_voltage.csv
file delete $voltages
analyze_power_grid -net VDDPLL -vsrc $sources -voltage_file $voltages

# Read the worst voltage at the PLL's pins
set worst Inf
set nodes 0
if {[file readable $voltages]} {
    set channel [open $voltages]
    foreach line [split [read $channel] \n] {
        set fields [split $line ,]
        if {[lindex $fields 0] ne "u_pll" || [lindex $fields 1] ne "VDDPLL"} continue
        set worst [expr {min($worst, [lindex $fields end])}]
        incr nodes
    }
    close $channel
}
if {$nodes == 0} {
    puts "check vddpll_drop: FAILED (no voltage of u_pll/VDDPLL in $voltages)"
    exit 1
}
set drop [expr {$supply - $worst}]
set detail [format "%.2f mV, %.3f%% of %.2f V at u_pll/VDDPLL, limit %.0f%%" [expr {1e3 * $drop}] \
    [expr {100 * $drop / $supply}] $supply [expr {100 * $limit}]]
if {$drop <= $limit * $supply} {
    puts "check vddpll_drop: ok ($detail)"
    puts "check: all passed"
} else {
    puts "check vddpll_drop: FAILED ($detail)"
    exit 1
}
