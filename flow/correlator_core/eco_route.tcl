source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/lib/corners.tcl

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_stage [dict get {1 5_2_eco 2 5_3_eco} $eco_round]
open_corner_stage ${eco_stage}_global.odb

# DETAILED ROUTE AND ANTENNAS
# At most three rounds of diodes, each followed by the router's pass. At
# adb8017 the round's 422 buffers, most of them for the wire bound, left 107
# antenna nets, and one round of 205 diodes took the router from 0 to 9,039
# violations, which it had not cleared when stopped; the round now leaves
# the wire bound out. Placing the diodes on the global routes, with every
# routed cell locked, left buffer pins with no access point (DRT-1231, v7
# trial).
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_arguments [list -output_drc $reports_dir/${eco_stage}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_arguments
}
check_antennas -report_file $reports_dir/${eco_stage}_antennas.rpt

# FILL
set fill_cells [lmap width {8 4 2 1} {string cat ${cell_library}__fill_ $width}]
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supply_connections
save_stage ${eco_stage}.odb
