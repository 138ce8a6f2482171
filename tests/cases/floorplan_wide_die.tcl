# A copy of the floorplan whose die is 6.42 um wider than the frozen outline.
# scripts/check_floorplan.tcl must fail on it.

set input [expr {[info exists ::env(CASE_INPUT)] ? $::env(CASE_INPUT) : "build/flow/floorplan.odb"}]
set output [expr {[info exists ::env(CASE_OUTPUT)] ? $::env(CASE_OUTPUT) : "build/flow/floorplan_wide_die.odb"}]

read_db $input
set block [ord::get_db_block]
set die [odb::Rect]
$die init 0 0 2800000 1871360
$block setDieArea $die
write_db $output
