source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/lib/corners.tcl

open_corner_stage 5_1_grt.odb

# DETAILED ROUTE
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list \
  -output_drc $reports_dir/5_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
# Each round of diodes needs another pass of the router over the changed nets
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports_dir/5_route_antennas.rpt

# FILL
set fill_cells [lmap width {8 4 2 1} {string cat ${cell_library}__fill_ $width}]
filler_placement $fill_cells
connect_supplies
check_placement -verbose

report_design_area
report_wire_length -detailed_route -summary
check_supply_connections
save_stage 5_route.odb
