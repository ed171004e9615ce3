# Router rule check of a whole database
# Usage: openroad -no_init -exit -threads 2 scripts/route_check.tcl  (CHECK_DB, CHECK_REPORT and CHECK_SHIFT in the
# environment; CHECK_SHIFT is in gcells and defaults to 0)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Move the checker's tiles
# check_drc judges the die in tiles of 7 by 7 gcells whose edges run through the middle of a gcell. Within about
# 40 nm of an edge it can lose part of a net's metal (a short wire between two vias, or a router patch) and report
# the gap it leaves. Moving the gcell grid's origin moves the tiles, so that scripts/route_check.py can judge each
# place in a run where it lies away from every edge.
set shift [expr {[info exists ::env(CHECK_SHIFT)] ? $::env(CHECK_SHIFT) : 0}]
set grid [$block getGCellGrid]
if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    error "route_check: the gcell grid of $::env(CHECK_DB) is not one pattern in each direction"
}
lassign [$grid getGridPatternX 0] x_origin x_count x_step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
set x_origin [expr {$x_origin - $shift * $x_step}]
set y_origin [expr {$y_origin - $shift * $y_step}]
$grid resetGrid
$grid addGridPatternX $x_origin [expr {$x_count + $shift}] $x_step
$grid addGridPatternY $y_origin [expr {$y_count + $shift}] $y_step

# Record the tiles' edges for the judge, in database units
set handle [open $::env(CHECK_REPORT).grid w]
puts $handle "dbu [$block getDbUnitsPerMicron] x $x_origin $x_step y $y_origin $y_step tile 7 edge 3.5"
close $handle

# Check the whole die
# check_drc writes an empty report when it finds nothing, so a missing report means that it did not finish.
puts "route-check: checking $::env(CHECK_DB) with the tiles moved by $shift gcells"
file delete -force $::env(CHECK_REPORT)
drt::check_drc -output_file $::env(CHECK_REPORT)
if {![file exists $::env(CHECK_REPORT)]} {
    error "route_check: check_drc wrote no report for $::env(CHECK_DB)"
}
puts "route-check: wrote $::env(CHECK_REPORT)"
