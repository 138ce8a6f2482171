# layers
# Met4 and met5 carry the grid. Met3 is the only free horizontal layer, so
# met1 keeps three quarters of its tracks (0.45 overflowed by 18,000 in the
# root and config registers). Lower reserves gave no overflow but about
# 100,000 markers after the first detailed pass.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc antenna_count {} {
    sta::redirect_string_begin
    set count [check_antennas]
    sta::redirect_string_end
    return $count
}

# detailed route
# The router can stop on pins that lost their access point to a new
# neighbour (DRT-1231), on nets that repair did not touch. It also reports
# some of its own wires as diagonal (DRT-1010) where the database holds none.
# Those nets lose their wires and the router starts again. Late passes took
# minutes each and left the same markers, so each stage sets its own pass
# limit.
proc route_until_clean {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 8} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -droute_end_iter $::route_passes -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return }
        set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $log]
        set diagonal [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $log]
        if {![llength $pins] && ![llength $diagonal]} { error $message }
        set unrouted {}
        foreach {match name} $diagonal {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "DRT-1010 on $name, which is not in the database" }
            if {[dict exists $unrouted [$net getName]]} continue
            if {[$net getWire] eq "NULL"} { error "DRT-1010 on [$net getName], which has no wires" }
            odb::dbWire_destroy [$net getWire]
            dict set unrouted [$net getName] 1
            puts "route: [$net getName] read as diagonal (DRT-1010), loses its wires"
        }
        foreach {match inst_name term_name} $pins {
            set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
            if {[dict exists $unrouted [$net getName]]} continue
            if {[$net getWire] eq "NULL"} { error "$inst_name/$term_name has no access point and its net has no wires" }
            odb::dbWire_destroy [$net getWire]
            dict set unrouted [$net getName] 1
            puts "route: $inst_name/$term_name has no access point, [$net getName] loses its wires"
        }
    }
    error "the detailed router stopped eight times"
}

# reset nets
# Every stop on a pin without an access point was on the RESET_B pin of an
# sdfrbp flop whose net kept its wires, and the router never rips up the
# partial routes of a stopped run. The reset nets therefore lose their wires
# ahead of a global route, and the router builds them new.
proc unroute_reset_nets {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach name {RESET_B SET_B} {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend names [$net getName]
        }
    }
    return $names
}

# antenna rounds
proc antenna_rounds {rounds report} {
    set round 0
    while {[antenna_count] && $round < $rounds} {
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
        route_until_clean $report
        global_connect
        incr round
        puts "antenna violations after round $round: [antenna_count]"
    }
}
