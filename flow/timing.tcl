set_thread_count 8

set mode $::env(TIMING_MODE)
read_db $::env(TIMING_ODB)
source flow/corners.tcl
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "vtu"}]
read_sdc constraints/${constraints}_$mode.sdc
set_propagated_clock [all_clocks]

# extracted wires after routing
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : ""}]
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    foreach corner {ss ff} { read_spef -corner $corner ${spef}_$corner.spef }
}
report_corners "mode $mode" $::env(TIMING_REPORT)
