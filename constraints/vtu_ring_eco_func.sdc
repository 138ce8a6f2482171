source constraints/vtu_func.sdc

# handshake toggles
# Counting the first clk edge that samples a request as edge 1, the core
# answers a write at edge 5 and an XAT read at edge 21, and the ring node's
# answer synchronizer must take the answer at the second ring_clk edge after
# the post for a write and the sixth for a read. The read leaves 20 ns at the
# nominal clocks for both toggle paths, their setup and the skew in each
# domain, so each toggle path is held to 8 ns.
set toggle_bound 8.0

# request toggle into the core's synchronizer
set_max_delay $toggle_bound -ignore_clock_latency -from [get_cells {u_ring_node/request_toggle*}] -to [get_cells {u_config/u_request_sync/first_stage*}]

# answer toggle into the ring node's synchronizer
set_max_delay $toggle_bound -ignore_clock_latency -from [get_cells {u_config/answer_toggle*}] -to [get_cells {u_ring_node/u_answer_sync/first_stage*}]
