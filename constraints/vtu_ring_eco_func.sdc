source constraints/vtu_func.sdc

# handshake toggles
# A request posted at a ring_clk edge is answered 5 clk periods (a write) or
# 21 (a read) after the first clk edge that samples its toggle, and the answer
# toggle must be taken by the ring node's synchronizer at the second ring_clk
# edge after the post (a write) or the sixth (a read). At the nominal clocks
# the read leaves 20 ns to both toggle paths with their setup and the skew in
# each domain, so each toggle path is held to 8 ns.
set toggle_bound 8.0
set_max_delay $toggle_bound -ignore_clock_latency -from [get_cells {u_ring_node/request_toggle*}] -to [get_cells {u_config/u_request_sync/first_stage*}]
set_max_delay $toggle_bound -ignore_clock_latency -from [get_cells {u_config/answer_toggle*}] -to [get_cells {u_ring_node/u_answer_sync/first_stage*}]
