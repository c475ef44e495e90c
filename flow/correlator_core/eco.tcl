source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/lib/corners.tcl

# ECO ROUND
# Timing that routing leaves short is repaired on the routed database with the
# extracted parasitics of each corner, and the changed nets are routed again.
open_corner_stage 5_route.odb
read_spef -corner slow $build_dir/6_final_ss_100C_1v60.spef
read_spef -corner fast $build_dir/6_final_ff_n40C_1v95.spef
set block_db [ord::get_db_block]
set placed [dict create]
foreach instance [$block_db getInsts] {
  dict set placed $instance [$instance getLocation]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
foreach port $test_control_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin 0.05
read_mode_constraints $placement_mode
connect_supplies
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement

# Nets on a new or moved cell lose their old wires and are routed again
set touched [dict create]
foreach instance [$block_db getInsts] {
  if {[dict exists $placed $instance] && [dict get $placed $instance] eq [$instance getLocation]} {
    continue
  }
  foreach pin [$instance getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $net 1
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 130 "[dict size $touched] nets to route again"
global_route -end_incremental

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports_dir/6_eco_drc.rpt -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports_dir/6_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports_dir/6_eco_antennas.rpt

set fill_cells [lmap width {8 4 2 1} {string cat ${cell_library}__fill_ $width}]
filler_placement $fill_cells
connect_supplies
check_placement -verbose
check_supply_connections
save_stage 6_eco.odb
