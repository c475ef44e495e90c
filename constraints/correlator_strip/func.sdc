# CLOCK
create_clock -name core_clk -period 12.5 [get_ports core_clk]

# TEST CONTROLS
# Functional operation: scan muxes and clock-gate test enables are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]

# SCAN INPUTS
# In functional operation the chains' first flops ignore these inputs, since
# scan_en is held at 0. At the top they come straight from the top's scan_in
# ports through buffered wire from the south test pins (3.773 ns used at ss,
# +0.141 ns at ff).
set_input_delay {*}$core_outside -max 4.8 [get_ports scan_in*]
set_input_delay {*}$core_outside -min -0.10 [get_ports scan_in*]
