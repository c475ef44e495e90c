# CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# TEST CONTROLS
# Scan shift: scan muxes select the chains and clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# SCAN INPUTS
# The top's 16 ns scan_in budget and its buffered wire from the south test
# pins (18.773 ns used at ss)
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min -0.10 [get_ports scan_in*]
