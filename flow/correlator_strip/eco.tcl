# ECO ROUND
# A change to the frozen strip is made on its routed database and closed with
# incremental global and detailed routes.
read_db $build_dir/5_route.odb
read_spef $build_dir/5_route.spef
remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold
detailed_placement
global_route -end_incremental
detailed_route
global_connect
save_stage 6_eco.odb
