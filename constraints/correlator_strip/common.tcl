# UNCERTAINTY AND VARIATION
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_max_transition 1.5 [current_design]

# PORT ENVIRONMENT
# The clock comes from a top tree tap, the same buffer as the top's clock ports
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports core_clk]
# Signals come from top or neighbour port buffers, the same cell as the top's inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
# 20 fF covers the neighbour's input buffer and more than the 30 um channel
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set core_period [get_property [get_clocks core_clk] period]

# ROW AND COLUMN STREAMS IN
# row_ comes from the top's row skew registers, down_in_ and up_in_ from the
# neighbouring strip's last row, each flop to flop across the 30 um channel.
# max: the neighbour's clock-to-Q at ss (about 0.75 ns) plus its port buffer and 30 um of wire
set_input_delay {*}$core_outside -max 1.0 [get_ports {row_* down_in_* up_in_*}]
# min: clock-to-Q at ff (0.20 ns) less 0.45 ns of clock offset between the strips (0.1 ns strip
# to strip, 0.15 ns own skew, OCV on the unshared branches), so the strip pads these by about 0.3 ns at ff
set_input_delay {*}$core_outside -min -0.25 [get_ports {row_* down_in_* up_in_*}]

# COLUMN STREAMS OUT
# max: the neighbour's hold padding (about 0.8 ns at ss), its scan flop setup (0.4 ns),
# 30 um of wire and 0.1 ns of strip-to-strip skew
set_output_delay {*}$core_outside -max 1.5 [get_ports {down_out_* up_out_*}]
# min: the neighbour pads its own inputs for hold, so this side needs none
set_output_delay {*}$core_outside -min 0.0 [get_ports {down_out_* up_out_*}]

# DUMP CHAINS
# max: about 1 ns of wire to the collector, its eight-row AND-OR select (1.5 ns at ss),
# and the skid select and setup (1 ns), with 0.5 ns spare
set_output_delay {*}$core_outside -max 4.0 [get_ports dump_data*]
# min: the collector's capture registers are across the east band, so the wire covers hold
set_output_delay {*}$core_outside -min 0.0 [get_ports dump_data*]
# max: the collector's dump_shift register (0.75 ns clock-to-Q at ss) and up to 1 mm of buffered wire
set_input_delay {*}$core_outside -max 2.0 [get_ports dump_shift*]
# min: the same long wire adds delay that the 30 um stream crossings lack
set_input_delay {*}$core_outside -min 0.1 [get_ports dump_shift*]

# RESET AND STRAP
# max: the top's reset_sync register (0.75 ns clock-to-Q at ss) and its buffered net, up to about 2 mm
set_input_delay {*}$core_outside -max 3.0 [get_ports core_rst_n]
# min: the usual 0.1 ns minimum input delay
set_input_delay {*}$core_outside -min 0.1 [get_ports core_rst_n]
# max: tied at the top, so it never switches, and the stream budget serves
set_input_delay {*}$core_outside -max 1.0 [get_ports strip_index*]
# min: the usual 0.1 ns minimum input delay
set_input_delay {*}$core_outside -min 0.1 [get_ports strip_index*]

# SCAN OUTPUTS
# The chains go on through the top's appended registers: half a period covers
# the wire to them and their setup. In functional modes nothing samples them.
set scan_output_delay [expr {0.5 * $core_period}]
set_output_delay {*}$core_outside -max $scan_output_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
