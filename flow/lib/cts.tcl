source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/lib/corners.tcl

open_corner_stage 4_1_scan.odb 0
estimate_parasitics -placement

# CLOCK TREE
source flow/$block/clock.tcl
connect_supplies
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_cts -out_file $reports_dir/4_cts_tree.rpt

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_mode_constraints $placement_mode
report_corner_timing 4_cts_tree

# REPAIR
# Setup is repaired in the functional mode. Hold is repaired with the test
# controls released, so that the scan shift paths, which run flop to flop
# with no logic between, get their hold buffers too. The hold margin covers
# the difference between placement estimates and extracted wires.
set hold_margin 0.08
repair_timing -setup -repair_tns 100
foreach port $test_control_ports {
  unset_case_analysis [get_ports $port]
}
repair_timing -hold -hold_margin $hold_margin
read_mode_constraints $placement_mode
connect_supplies

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_stage_timing 4_cts
report_corner_timing 4_cts

check_supply_connections
save_stage 4_cts.odb
