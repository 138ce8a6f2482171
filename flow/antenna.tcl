set_thread_count 14

set out build/flow
read_db $out/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
source flow/routing.tcl
set block [ord::get_db_block]

# In the fifth pass every detailed route of this stage ran to its 64th pass
# on 2 to 40 markers, and the late passes of the third round took about 7
# minutes each. The eco stage reroutes the nets of every marker left here,
# so the routes of this stage stop after 20 passes.
proc route_until_clean {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter 20 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return }
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name term_name]} { error $message }
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        if {[$net getWire] eq "NULL"} { error "$inst_name/$term_name has no access point and its net has no wires" }
        odb::dbWire_destroy [$net getWire]
        puts "antenna stage: $inst_name/$term_name has no access point, [$net getName] loses its wires"
    }
    error "the detailed router stopped six times on pins without access points"
}

# antennas
# The diodes go in ahead of the repair on the routed database, so that the
# repair sees their load and the nets that they rerouted. In the third pass
# they came after it, and their reroutes in the root left 1,821 slew misses.
puts "antenna violations after detailed route: [antenna_count]"

# reset nets
# The fourth pass's antenna stage stopped four times on RESET_B pins without
# an access point (DRT-1231), and each stop started the router again. As in
# the eco stage, the reset nets lose their wires ahead of the global route,
# so that the router builds them new.
set reset_nets 0
foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr reset_nets
    }
}
puts "antenna stage: $reset_nets reset nets unrouted"

# The diodes' nets need fresh global routes as the detailed router's guides.
# Without a global route in the session, the first round's detailed route
# stood at 60,052 markers after four passes, where the third pass's first
# round, which followed the eco stage's global and detailed routes, had
# 2,042. With a global route alone, the diode round's own rerouting stopped
# on the remaining overflow (GRT-0232). The session now repeats the third
# pass's order, with an empty incremental step and a detailed route that
# finds nothing to do.
global_route -congestion_iterations 2 -allow_congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/antenna_congestion.rpt
route_until_clean $out/antenna_drc.rpt
antenna_rounds 3 $out/antenna_drc.rpt
write_db $out/antenna.odb

extract_corners $out/antenna
report_corners "func after the antenna rounds, extracted" $out/antenna.rpt
puts [exec head -5 $out/antenna.rpt]
