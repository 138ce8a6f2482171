# Signals stay on met1 to met4, since met4 and met5 carry the grid, and the
# clock tree on met3 and met4. The first pass put the east output pins beside
# the macro rows, where they reached the channel through a 67 um margin, and
# with 0.45, 0.35 and 0.1 on met1 to met3 global routing overflowed by 6,456
# there and over the south row. Lowering the adjustments to 0.15 and then 0.5
# on met1 alone, with every other track given to the global router, gave no
# overflow but 128,000 and 99,000 markers after the first detailed pass: the
# detailed router cannot place what the global router promised. The header
# pins now stay within the channel's height, and the vertical layers keep
# their usual reserve. Met3 is the only free horizontal layer, so met1 keeps
# three quarters of its tracks: with 0.45 the root and config registers
# overflowed by 18,000 horizontally, with 0.25 by 2,500 before repair.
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

# The router works again only where nets lost their wires. It can stop on
# a pin that has lost its access point to a new neighbour (DRT-1231), on a
# net that repair did not touch. That net loses its wires too, and the
# router starts again.
proc route_until_clean {report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return }
        if {![regexp {Pin (\S+)/([^/\s]+) does not have access point} $log -> inst_name term_name]} { error $message }
        set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
        if {[$net getWire] eq "NULL"} { error "$inst_name/$term_name has no access point and its net has no wires" }
        odb::dbWire_destroy [$net getWire]
        puts "eco: $inst_name/$term_name has no access point, [$net getName] loses its wires"
    }
    error "the detailed router stopped six times on pins without access points"
}

# Each round puts diodes on the nets that break the rule, and the detailed
# router then joins them.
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
