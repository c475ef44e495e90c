# CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# TEST CONTROLS
# Scan shift: scan muxes select the chains and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# SCAN INPUTS
# max: the top's 16 ns scan_in budget plus up to 4 ns of buffered wire from the south test pins
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_in*]
# min: the usual 0.1 ns minimum input delay
set_input_delay {*}$core_outside -min 0.1 [get_ports scan_in*]
