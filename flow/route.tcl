# whole machine for the detailed router
set_thread_count 14

set out build/flow
set steps [expr {[info exists ::env(ROUTE_STEPS)] ? $::env(ROUTE_STEPS) : "global"}]
read_db $out/[expr {$steps eq "global" ? "cts" : "grt"}].odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/routing.tcl

if {$steps eq "global"} {
    file delete -force $out/grt_congestion.rpt
    # The root's register file settles near 1,000 overflowing gcells and each
    # later round is slow, so up to 1,500 are left for the detailed router to
    # detour around.
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $out/grt_congestion.rpt -verbose

    set overflow 0
    if {[file exists $out/grt_congestion.rpt]} {
        set channel [open $out/grt_congestion.rpt r]
        set overflow [llength [regexp -all -inline {violation type: Horizontal congestion|violation type: Vertical congestion} [read $channel]]]
        close $channel
    }
    puts "global route overflow: $overflow gcells"
    if {$overflow > 1500} {
        write_db $out/grt_overflow.odb
        error "global routing overflows in $overflow gcells, see $out/grt_congestion.rpt and $out/grt_overflow.odb"
    }

    estimate_parasitics -global_routing -spef_file $out/grt_estimate.spef
    report_corners "func after global route" $out/grt_before.rpt
    puts [exec head -5 $out/grt_before.rpt]

    # repair on global routes
    # Long nets detour around the macros, so only the global routes show most of
    # their slew and load. Reading them over placement estimates avoids
    # rerouting every changed net, which stalls around the root's congestion.
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $out/grt_estimate_$corner.spef }
    set_thread_count 1
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    if {[sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
        repair_timing -setup -repair_tns 100 -max_passes 50
    }
    if {[sta::worst_slack_scene [sta::find_scene ff] min] < 0} {
        unset_case_analysis [get_ports {scan_en scan_mode}]
        repair_timing -hold -hold_margin 0.05 -max_buffer_percent 30
        set_case_analysis 0 [get_ports {scan_en scan_mode}]
    }
    set_thread_count 14
    detailed_placement
    # without a report file the congestion report lands under a garbage name
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $out/grt_repair_congestion.rpt

    # Diodes wait for detailed routing, since rerouting their nets here stalls
    # in the maze stage around the root's overflow.
    global_connect
    check_placement -verbose

    estimate_parasitics -global_routing
    report_corners "func after global route and repair" $out/grt.rpt
    puts [exec head -5 $out/grt.rpt]
    write_db $out/grt.odb
    exit
}

# detailed route
# ROUTE_END_ITER shortens a trial run
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $end_iter -verbose 1

global_connect
write_db $out/route.odb

# antennas repaired next stage
puts "antenna violations after detailed route: [antenna_count]"

# Extraction drops the router's patches, so it runs after the database is
# written.
extract_corners $out/route
report_corners "func after detailed route, extracted" $out/route.rpt
puts [exec head -5 $out/route.rpt]
