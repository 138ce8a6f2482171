set_thread_count 8

set out build/eco/flow
read_db $out/eco_placed.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/routing.tcl

set route_passes 30

# global route of the released wiring, as guides for the nets that are
# routed again
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental

# the changed nets and the nets whose wires cross a new cell lose their wires
set rerouted {}
foreach list {eco_changed.txt eco_neighbours.txt} {
    foreach name [split [string trim [read [set channel [open $out/$list]]]] \n] {
        if {$name eq "" || [dict exists $rerouted $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: no net $name" }
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    close $channel
}
puts "eco route: [dict size $rerouted] nets rerouted: [dict keys $rerouted]"
global_route -end_incremental -congestion_report_file $out/ring_eco_congestion.rpt

# clock trunk rule
# Read back from a routed database, the wide trunk wires of the clock_trunk
# rule draw same-net spacing markers from the detailed router that neither the
# session that drew them nor the sign-off deck reports (about 40 on met3), and
# the router then reroutes the trunks. The rule is taken off for this route
# and put back before the database is written.
set trunk_rules {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    dict set trunk_rules [$net getName] $rule
    $net setNonDefaultRule NULL
}
puts "eco route: rule taken off [dict size $trunk_rules] clock nets: [dict keys $trunk_rules]"
route_until_clean $out/ring_eco_drc.rpt
antenna_rounds 3 $out/ring_eco_antenna_drc.rpt
puts "eco route: [antenna_count] antenna violations"
dict for {name rule} $trunk_rules {
    [$block findNet $name] setNonDefaultRule $rule
}
global_connect

write_db $out/eco.odb
