source flow/lib/common.tcl
source flow/lib/pdn.tcl
source flow/lib/pins.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_mode_constraints $placement_mode

# SCAN FLOPS
# Flops that match a pattern in scan_excluded_flops stay plain flops. They are
# held dont_touch while scan_replace runs, which then leaves them alone.
set excluded_flops [dict create]
if {[info exists scan_excluded_flops]} {
  foreach instance [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$instance getName]]
    foreach pattern $scan_excluded_flops {
      if {[regexp $pattern $name]} {
        dict set excluded_flops $instance [[$instance getMaster] getName]
        $instance setDoNotTouch 1
        break
      }
    }
  }
  if {[llength $scan_excluded_flops] > 0 && [dict size $excluded_flops] == 0} {
    utl::error FLW 51 "scan_excluded_flops match no instance"
  }
}

# Flops become scan flops before the outline is sized, so the area and every
# timing judgement from here on include the scan muxes. Chains are stitched
# after placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing clock_mix
scan_replace

dict for {instance master} $excluded_flops {
  $instance setDoNotTouch 0
  if {[[$instance getMaster] getName] ne $master} {
    utl::error FLW 52 "[$instance getName] was scan replaced although scan_excluded_flops names it"
  }
}
utl::info FLW 53 "[dict size $excluded_flops] flops kept off the scan chains"

# OUTLINE
set cell_area 0.0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set horizontal_grid [expr {2 * $site_width}]
set core_target [expr {$cell_area / $core_utilization}]
set core_height [expr {ceil(sqrt($core_target * $core_aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_target / $core_height / $horizontal_grid) * $horizontal_grid}]
set core_left [expr {$core_margin_sites * $site_width}]
set core_bottom [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
utl::info FLW 50 [format "cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $placement_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $track_file
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set tie_lo [lindex [get_lib_pins */$tie_cell/LO] 0]
set tie_hi [lindex [get_lib_pins */$tie_cell/HI] 0]
repair_tie_fanout $tie_lo
repair_tie_fanout $tie_hi

# BLOCK FLOORPLAN
source flow/$block/floorplan.tcl
check_pin_placement
check_macros

# TAPS AND POWER GRID
# A block with macros describes its own grid in its pdn.tcl
tapcell -tapcell_master $tap_cell -distance $tap_pitch
if {[file exists flow/$block/pdn.tcl]} {
  source flow/$block/pdn.tcl
} else {
  connect_supplies
  define_core_grid core_grid $supply_pin_layer
  add_straps core_grid $strap_layer $strap_width $strap_pitch
  add_pdn_connect -grid core_grid -layers [list met1 $strap_layer]
  pdngen
}

check_supply_connections 0
save_stage 2_floorplan.odb
