set_thread_count 8

set out build/eco/flow
read_db $out/eco_placed.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_ring_eco_func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source flow/routing.tcl

set route_passes 30

# The changed nets and the nets whose wires cross a new cell lose their wires
# ahead of the global route, which then gives them guides among the released
# wiring, and an empty incremental step follows it, as in the antenna stage.
# The reset nets lose theirs too: every router stop on a pin without an
# access point (DRT-1231) in a session that reads a routed database was on
# the RESET_B pin of an sdfrbp flop whose net kept its wires, and trials on
# the released route stage's database stopped so with and without the edits.
set rerouted {}
foreach list {eco_changed.txt eco_neighbours.txt} {
    set channel [open $out/$list]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name eq "" || [dict exists $rerouted $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco route: no net $name" }
        dict set rerouted $name 1
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    close $channel
}
set reset_nets [unroute_reset_nets]
foreach name $reset_nets { dict set rerouted $name 1 }

# clock trunks
# Read back from a routed database, the wide wires of the clock_trunk rule
# draw same-net spacing markers from the detailed router that neither the
# session that drew them nor the sign-off deck reports (about 40 on met3),
# and the router then reroutes parts of the trunks. With the rule taken off
# for the route, it rerouted them at the default width, and the clk arrival
# at ff moved by 0.1 ns. The trunks are therefore routed again here under
# their rule, as the released eco stage routes them.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    puts "eco route: clock trunk [$net getName] rerouted under its rule"
}
puts "eco route: [llength $reset_nets] reset nets and [expr {[dict size $rerouted] - [llength $reset_nets]}] changed or crossing nets rerouted, [dict size $rerouted] in all: [dict keys $rerouted]"
global_route -congestion_iterations 10 -allow_congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/ring_eco_congestion.rpt

route_until_clean $out/ring_eco_drc.rpt
antenna_rounds 3 $out/ring_eco_antenna_drc.rpt
puts "eco route: [antenna_count] antenna violations"
global_connect

write_db $out/eco.odb
