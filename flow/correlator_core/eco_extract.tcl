source flow/lib/common.tcl
source flow/lib/corners.tcl

# PARASITICS FOR THE ECO ROUND
# The routed database is extracted at each corner in a session of its own,
# since extraction drops the router's patches from the wires that it reads,
# and the ECO round must route on the database as routing left it.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [dict get {1 5_route 2 5_2_eco} $eco_round]
open_corner_stage $eco_source.odb
define_process_corner -ext_model_index 0 X
foreach {corner rules_file} [list slow $extraction_rules_max fast $extraction_rules_min] {
  extract_parasitics -ext_model_file $rules_file
  write_spef $build_dir/${eco_source}_$corner.spef
}
