# CLOCK
create_clock -name core_clk -period 12.5 [get_ports core_clk]

# TEST CONTROLS
# Functional operation: scan muxes and clock-gate test enables are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
