source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/correlator_core/reports.tcl

open_stage 3_place.odb
estimate_parasitics -placement
report_sram_read 3_place

# GLOBAL ROUTE
# The clock is still one unbuffered net at this stage and is routed as it
# stands. The tree will replace it with many short nets.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports_dir/4_global_route_overflow.rpt
utl::teeFileBegin $reports_dir/4_global_route_congestion.rpt
global_route -verbose -congestion_report_file $reports_dir/4_global_route_overflow.rpt
utl::teeFileEnd
report_channel_congestion 4_global_route

# TIMING
estimate_parasitics -global_routing
report_stage_timing 4_global_route
report_sram_read 4_global_route

check_supply_connections
check_macros
save_stage 4_global_route.odb
