# The detailed router has the machine to itself, so it takes 14 threads.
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
    # Placed once, the root's register file left about 1,000 gcells over
    # capacity after five rounds, and each later round took two minutes while
    # the count fell slowly. Ten rounds are run, and a remainder of up to 1,500
    # gcells goes to the detailed router, which detours around it. The count
    # is reported.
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
    # On an earlier routed database extraction found 788 nets over 0.15 pF,
    # and the placement estimate saw 61 of them, since the router detours long
    # nets around the macros. The global routes show them, so slew and load
    # are repaired here with 20% margins, on one thread as in placement, and
    # the design is routed again afterwards. Repair on global-route
    # parasitics routes each net it changes again around the root's
    # congestion, and had reported no progress after 15 minutes, so the
    # global routes' estimate is read over placement estimates, and a
    # changed net is estimated from its placement.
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
    # without a report file, global_route writes its congestion report
    # under a garbage name in the working folder
    global_route -congestion_iterations 10 -allow_congestion \
        -congestion_report_file $out/grt_repair_congestion.rpt

    # Antennas are repaired after detailed routing. Here the diodes' nets are
    # routed again by the global router's maze stage around the root's
    # remaining overflow, and its first round had not ended after 15 minutes.
    global_connect
    check_placement -verbose

    estimate_parasitics -global_routing
    report_corners "func after global route and repair" $out/grt.rpt
    puts [exec head -5 $out/grt.rpt]
    write_db $out/grt.odb
    exit
}

# detailed route
# ROUTE_END_ITER cuts the router's passes short for a trial database.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $end_iter -verbose 1

global_connect
write_db $out/route.odb

# Antennas are repaired on the routed database in the next stage.
puts "antenna violations after detailed route: [antenna_count]"

# Extraction drops the router's patches, so it runs after the database is
# written.
extract_corners $out/route
report_corners "func after detailed route, extracted" $out/route.rpt
puts [exec head -5 $out/route.rpt]
