# UNCERTAINTY AND VARIATION
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_max_transition 1.5 [current_design]

# PORT ENVIRONMENT
# Drivers and loads are the top's, as make port-budgets read them on the
# routed top of 54527d1 with both levels' SPEF joined at the strip pins. Each
# input group takes its weakest driving cell there, and each output group its
# largest load beyond the pin with 25% added for a top placed anew.
# The clock's tree tap is a clkbuf_16, and the test controls' drivers are
# buf_12 and buf_16, stronger than any driver that sign-off takes for a port,
# so these keep a weaker cell.
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {scan_en test_mode}]
# row_ and the edge strips' stream inputs come straight from top registers
set_driving_cell -lib_cell sky130_fd_sc_hd__sdfxtp_1 -pin Q [get_ports {row_* down_in_* up_in_*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {dump_shift* scan_in*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports core_rst_n]
# strip_index is tied at the top by conb_1 cells
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports strip_index*]
# largest: 22.4 fF on up_out_data[18], 99.6 fF on dump_data[51], 77.2 fF on scan_out[2]
set_load 0.030 [get_ports {down_out_* up_out_*}]
set_load 0.125 [get_ports dump_data*]
set_load 0.100 [get_ports scan_out*]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. port_reference.tcl]
set core_outside [at_port_reference core_clk]
set core_period [get_property [get_clocks core_clk] period]

# PORT BUDGETS
# Each budget is one side's share of a cycle, derived in the integration
# notes from the top's use at ss and ff (make port-budgets on the build of
# 54527d1 with the joined SPEF). Shares on the top's side keep at least 1 ns
# over that use for a top placed anew, a strip's own shares 0.5 ns, and each
# hold share 0.2 ns.

# STREAMS BETWEEN STRIPS
# setup: the sender's share 2.3 ns (1.790 used), the channel 0.2 ns (0.013
# used) and the receiver's share 6.8 ns (6.260 used) of the 12.1 ns after
# uncertainty. Each side is held to its own share: the input delay leaves the
# receiver its 6.8 ns and the output delay leaves the sender its 2.3 ns, so
# two strips that each meet these budgets meet the flat path with the
# channel's 0.2 ns and 2.8 ns to spare.
set_input_delay {*}$core_outside -max 5.3 [get_ports {down_in_* up_in_*}]
set_output_delay {*}$core_outside -max 9.8 [get_ports {down_out_* up_out_*}]
# hold: the receiver takes arrivals from 0.25 ns before its mean (-0.005 ns
# used at ff) and pads its own inputs, so the sender's output keeps that
# padding, the hold uncertainty and no channel delay
set_input_delay {*}$core_outside -min -0.25 [get_ports {down_in_* up_in_*}]
set_output_delay {*}$core_outside -min 0.30 [get_ports {down_out_* up_out_*}]

# ROW STREAMS IN
# The top's row skew registers and up to about 1.9 mm of buffered wire to the
# farthest strip (3.747 ns used at ss, +0.045 ns at ff)
set_input_delay {*}$core_outside -max 4.8 [get_ports row_*]
set_input_delay {*}$core_outside -min -0.20 [get_ports row_*]

# DUMP CHAINS
# The wire to the collector, its eight-row AND-OR select and the skid select
# and setup (5.238 ns used at ss, +0.309 ns at ff)
set_output_delay {*}$core_outside -max 6.3 [get_ports dump_data*]
set_output_delay {*}$core_outside -min 0.10 [get_ports dump_data*]
# The collector's dump_shift register and its buffered wire to the farthest
# strip (3.374 ns used at ss, and 4.208 ns in a top placed against other
# strip views, +0.246 ns at ff)
set_input_delay {*}$core_outside -max 5.0 [get_ports dump_shift*]
set_input_delay {*}$core_outside -min 0.0 [get_ports dump_shift*]

# RESET AND STRAP
# The top's reset_sync register and its buffered net to the four strips
# (6.194 ns used at ss, +1.076 ns at ff). The strip's reset tree and recovery
# take about 4.5 ns of the rest, so the top's share keeps 0.8 ns.
set_input_delay {*}$core_outside -max 7.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.85 [get_ports core_rst_n]
# tied at the top, so it never switches
set_input_delay {*}$core_outside -max 1.0 [get_ports strip_index*]
set_input_delay {*}$core_outside -min 0.1 [get_ports strip_index*]

# SCAN OUTPUTS
# The chains go on through the top's appended registers: half a period covers
# the wire to them and their setup (4.909 ns used at ss, +0.075 ns at ff). In
# functional modes nothing samples them.
set scan_output_delay [expr {0.5 * $core_period}]
set_output_delay {*}$core_outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min -0.15 [get_ports scan_out*]
