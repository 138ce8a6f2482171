set_thread_count 14

set out build/flow
read_db $out/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc constraints/vtu_func.sdc
set_propagated_clock [all_clocks]
source flow/routing.tcl
set block [ord::get_db_block]

# The eco stage reroutes the nets of every marker left here.
set route_passes 20

# antennas
# The diodes go in ahead of the repair on the routed database, so that the
# repair sees their load and the nets that they rerouted.
puts "antenna violations after detailed route: [antenna_count]"

puts "antenna stage: [llength [unroute_reset_nets]] reset nets unrouted"

# The diodes' nets need global routes as guides. Without a global route the
# first round ended at 60,052 markers, and with a plain one the rerouting
# stopped on overflow (GRT-0232), so an empty incremental step follows it.
global_route -congestion_iterations 2 -allow_congestion
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/antenna_congestion.rpt
route_until_clean $out/antenna_drc.rpt
antenna_rounds 3 $out/antenna_drc.rpt
write_db $out/antenna.odb

extract_corners $out/antenna
report_corners "func after the antenna rounds, extracted" $out/antenna.rpt
puts [exec head -5 $out/antenna.rpt]
