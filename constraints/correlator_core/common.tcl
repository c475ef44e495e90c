# UNCERTAINTY AND VARIATION
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it is derated 10% each way at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

set_max_transition 1.5 [current_design]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. port_reference.tcl]
set core_outside [at_port_reference core_clk]
set ring_outside [at_port_reference ring_clk]
set core_period [get_property [get_clocks core_clk] period]

# STATION LINKS
set_input_delay {*}$core_outside -max 5.6 [get_ports link_*]
set_input_delay {*}$core_outside -min 0.1 [get_ports link_*]

# VISIBILITY OUTPUT
set_input_delay {*}$core_outside -max 6.5 [get_ports vis_ready]
set_input_delay {*}$core_outside -min 0.1 [get_ports vis_ready]
set_output_delay {*}$core_outside -max 6.3 [get_ports {vis_data* vis_baseline* vis_last vis_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {vis_data* vis_baseline* vis_last vis_valid}]

# REGISTER RING
set_input_delay {*}$ring_outside -max 16.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.1 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 16.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# TEST PINS
# The chains and the MBIST status pins are timed at 40% of the core_clk period
# in every mode, as the test pins are in shift.
# Each mode sets scan_port_delay: in shift the chains take the same 40%, and
# in the functional modes, where the scan pins carry nothing that the chip
# uses, they keep a budget of 1 ns outside the core.
set test_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.1 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -max $test_delay [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {mbist_done mbist_fail}]

# ASYNCHRONOUS INPUTS
set async_bound $core_period

# Registers whose instance or output net matches one of the patterns. Read
# from a database, an unconnected output such as Q_N gives the net NULL.
proc registers {patterns} {
    set found {}
    foreach cell [all_registers -cells] {
        set names [list [get_full_name $cell]]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            foreach net [get_nets -quiet -of_objects $pin] {
                if {$net eq "NULL"} {
                    continue
                }
                lappend names [get_full_name $net]
            }
        }
        foreach pattern $patterns {
            if {[lsearch -glob $names $pattern] >= 0} {
                lappend found $cell
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register matches $patterns"
    }
    return $found
}

# mbist_start has no clock outside and enters through the controller's sync_cell.
# Its delay to the first stage is bounded to one core_clk period so that the
# start is seen within a known number of cycles, and hold is meaningless there.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports mbist_start] -to [registers {*u_mbist?u_start_sync?first_stage*}]
set_false_path -hold -from [get_ports mbist_start]

# Both reset pins are asserted asynchronously. Each reaches the recovery and
# removal pins of its reset_sync, the data input of the bridge synchronizer in
# the other domain and, through the test_mode bypass, every register it resets.
# The bound keeps each within one core_clk period, and removal is cut because
# release is retimed by the synchronizers (or held by the tester in shift).
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
