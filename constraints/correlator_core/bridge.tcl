# RING BRIDGE CROSSINGS
# ring_clk and core_clk are asynchronous, and the bridge is the only place
# where data passes between them. Each path below is bounded to one core_clk
# period, the faster clock, so that it settles within one capture cycle, and
# hold is cut because the capture edge has no fixed relation to the launch.
set crossing_bound [get_property [get_clocks core_clk] period]

# The request level enters core_clk through the bridge's req sync_cell.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [registers {*u_bridge?u_req_sync?first_stage*}]
set_false_path -hold -from [get_clocks ring_clk] -to [registers {*u_bridge?u_req_sync?first_stage*}]

# The acknowledge level enters ring_clk through the bridge's ack sync_cell.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [registers {*u_bridge?u_ack_sync?first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [registers {*u_bridge?u_ack_sync?first_stage*}]

# The held access (write flag, address and write data) is stable from before
# req rises until ack is seen, and the core half loads it only on the
# synchronized request.
set_max_delay $crossing_bound -ignore_clock_latency -from [registers {*u_bridge?held_write* *u_bridge?held_address*}] -to [get_clocks core_clk]
set_false_path -hold -from [registers {*u_bridge?held_write* *u_bridge?held_address*}] -to [get_clocks core_clk]

# The held read data is stable from before ack rises until the next request is
# performed, and the ring node loads it only on the synchronized acknowledge.
# Flattened, these registers take the name of the core's ring_read_data net,
# which they drive through the bridge's read_data port.
set held_read_data [registers {*u_bridge?held_read_data* ring_read_data*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to [get_clocks ring_clk]
set_false_path -hold -from $held_read_data -to [get_clocks ring_clk]
