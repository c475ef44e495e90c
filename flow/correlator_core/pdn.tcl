# SUPPLIES
# Cells, strips and SRAMs share one supply pair. The SRAM names its pins
# vccd1 and vssd1.
add_global_connection -net $power_net -pin_pattern {^vccd1$} -power
add_global_connection -net $ground_net -pin_pattern {^vssd1$} -ground
connect_supplies

# CORE GRID
# met1 rails and met4 straps feed the cells outside the macros, and met5
# straps run over everything. The met5 straps are the top's supply pins.
define_core_grid core_grid $supply_pin_layer
add_straps core_grid $strap_layer $strap_width $strap_pitch
add_straps core_grid $top_strap_layer $top_strap_width $top_strap_pitch
add_pdn_connect -grid core_grid -layers [list met1 $strap_layer]
add_pdn_connect -grid core_grid -layers [list $strap_layer $top_strap_layer]

# MACRO GRIDS
# The SRAM rings and the strip straps are met4. Each macro grid only drops
# via4 from the met5 straps that cross it onto those pins. The met4 straps and
# the rails stop macro_halo short of each macro, clear of its pin faces.
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells $sram_master \
  -halo $halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers [list $strap_layer $top_strap_layer]
define_pdn_grid -macro -name strip_grid -voltage_domains CORE -cells $strip_master \
  -halo $halo -grid_over_boundary
add_pdn_connect -grid strip_grid -layers [list $strap_layer $top_strap_layer]

pdngen
