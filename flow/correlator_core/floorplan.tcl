set block_db [ord::get_db_block]
set gcell_pitch 6.9

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc snap_up {value grid {offset 0.0}} {
  return [expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $grid + 1e-6) * $grid}]
}

proc instances_of {master_name} {
  set found {}
  foreach instance [$::block_db getInsts] {
    if {[[$instance getMaster] getName] eq $master_name} {
      lappend found $instance
    }
  }
  return $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc place_fixed {instance x y orientation} {
  $instance setOrient $orientation
  $instance setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $instance setPlacementStatus FIRM
}

# SRAM BLOCK GEOMETRY
# Station s sits in row s/2 (row 0 north) and column s%2 (column 0 west). The
# rows alternate R0 and MX from the south, so rows 0-1 and 2-3 share a read
# channel over their port 1 faces and rows 1-2 share the write channel. Every
# pinned face, the outer ones included, keeps its channel in sram_channels to
# its neighbour or to the core edge.
lassign [master_size $sram_master] sram_width sram_height
set core_left [expr {$core_margin_sites * $site_width}]
set core_bottom [expr {$core_margin_rows * $row_height}]

# A top edge just above a global-routing cell boundary leaves the cell above it
# whole, so each macro's top edge goes to the first gcell line that keeps the
# channel, plus sram_top_offset. The origin then moves to the nearest met3
# track for the side pins, whose centres lie 0.19 um past the 0.68 um grid in
# both orientations.
set sram_origin_grid 0.68
set sram_origin_offset 0.15
set sram_rows 4
set channels_below_rows [lmap channel {south_edge read_south write read_north} {dict get $sram_channels $channel}]
set sram_row_bottom {}
set previous_top $core_bottom
foreach channel $channels_below_rows {
  set lowest_top [expr {$previous_top + $channel + $sram_height}]
  set top [snap_up $lowest_top $gcell_pitch $sram_top_offset]
  set bottom [expr {$top - $sram_height}]
  set bottom [expr {$sram_origin_offset + round(($bottom - $sram_origin_offset) / $sram_origin_grid) * $sram_origin_grid}]
  if {$bottom < $previous_top + $channel} {
    set bottom [expr {$bottom + $sram_origin_grid}]
  }
  lappend sram_row_bottom $bottom
  set previous_top [expr {$bottom + $sram_height}]
}
set sram_block_top [expr {$previous_top + [dict get $sram_channels north_edge]}]

set sram_column_left [list [snap_up [expr {$core_left + $sram_west_channel}] [expr {2 * $site_width}]]]
lappend sram_column_left [snap_up [expr {[lindex $sram_column_left 0] + $sram_width + $sram_column_gap}] [expr {2 * $site_width}]]
set sram_block_right [expr {[lindex $sram_column_left 1] + $sram_width}]

# STRIP STACK GEOMETRY
# Four strips, strip 0 north, all R0, one above the other. The channel between
# them is the largest whole number of rows up to strip_channel.
lassign [master_size $strip_master] strip_width strip_height
set strip_pitch [snap_down [expr {$strip_height + $strip_channel}] $row_height]
set stack_height [expr {3 * $strip_pitch + $strip_height}]
set strip_left [snap_up [expr {$sram_block_right + $west_band_width}] [expr {2 * $site_width}]]
set strip_right [expr {$strip_left + $strip_width}]

# OUTLINE
# The SRAM block sets the height and the strip stack is centred on it
set core_height [snap_up [expr {$sram_block_top - $core_bottom}] $row_height]
set core_width [snap_up [expr {$strip_right + $east_band_width - $core_left}] [expr {2 * $site_width}]]
set die_width [expr {$core_width + 2 * $core_left}]
set die_height [expr {$core_height + 2 * $core_bottom}]
set core_top [expr {$core_bottom + $core_height}]
set core_right [expr {$core_left + $core_width}]
initialize_floorplan -site $placement_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $track_file
utl::info FLW 90 [format "die %.2f x %.2f um, core (%.2f %.2f) (%.2f %.2f)" \
  $die_width $die_height $core_left $core_bottom $core_right $core_top]

set strip_bottom [expr {$core_bottom + [snap_down [expr {($core_height - $stack_height) / 2}] $row_height]}]

# SRAM PLACEMENT
set sram_box [dict create]
foreach sram [instances_of $sram_master] {
  regexp {g_station\\?\[(\d+)\\?\]} [$sram getName] -> station
  set row [expr {$station / 2}]
  set column [expr {$station % 2}]
  set row_from_south [expr {$sram_rows - 1 - $row}]
  set orientation [expr {$row_from_south % 2 == 0 ? "R0" : "MX"}]
  set x [lindex $sram_column_left $column]
  set y [lindex $sram_row_bottom $row_from_south]
  place_fixed $sram $x $y $orientation
  dict set sram_box $station [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}]]
  utl::info FLW 91 [format "station %d SRAM at (%.2f, %.2f) %s, top edge %.2f" \
    $station $x $y $orientation [expr {$y + $sram_height}]]
}

# STRIP PLACEMENT
set strip_box [dict create]
foreach strip [instances_of $strip_master] {
  regexp {u_strip(\d+)} [$strip getName] -> index
  set y [expr {$strip_bottom + (3 - $index) * $strip_pitch}]
  place_fixed $strip $strip_left $y R0
  dict set strip_box $index [list $strip_left $y $strip_right [expr {$y + $strip_height}]]
  utl::info FLW 92 [format "strip %d at (%.2f, %.2f)" $index $strip_left $y]
}

# Rows stop macro_halo short of every macro, so no cell, tap or rail crowds
# the macro pins
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Stream wires between strips run pin to pin across the channels. The global
# placer keeps its cells out of them, and only the buffers that repair puts on
# nets crossing the stack are legalized into them, the nearest rows to the
# middle of a strip.
for {set index 0} {$index < 3} {incr index} {
  set upper [dict get $strip_box $index]
  set lower [dict get $strip_box [expr {$index + 1}]]
  create_blockage -soft -region [list $strip_left [lindex $lower 3] $strip_right [lindex $upper 1]]
}

# GROUPS
# The strip stack is ringed by bands, each a region that holds its own logic
# only: the framer with the aligners' fill counters and output registers, the
# feed stage, the row skew registers and the MBIST controller to the west, the
# south bus stages, and the collector to the east, level with the dump pins.
# The north band runs on over the east band to the east edge and holds the
# north bus stages, and the ring node, bridge and register bank beside the
# ring pins in its east end. The register bank's
# wires to the framer and the aligners then cross the stack in the north band,
# not in a 30 um channel between strips. Everything else is station logic,
# which the bands keep inside the SRAM block, where each aligner follows its
# own macro's pins. The SRAMs get no region, because the global placer does
# not block a fixed macro inside one, and no region is much smaller than the
# bands, because the global placer then misjudges the free area and diverges.
set stack_top [lindex [dict get $strip_box 0] 3]
set stack_bottom [lindex [dict get $strip_box 3] 1]
set sram_block_edge [expr {$sram_block_right + $sram_east_channel}]
# The bands stop band_gap short of the core edge, where the port buffers,
# which join no group, sit beside their pins.
set inner_bottom [expr {$core_bottom + $band_gap}]
set inner_right [expr {$core_right - $band_gap}]
set inner_top [expr {$core_top - $band_gap}]
set band_boxes [dict create \
  west_band [list $sram_block_edge $inner_bottom [expr {$strip_left - $band_gap}] $inner_top] \
  north_band [list $strip_left [expr {$stack_top + $band_gap}] $inner_right $inner_top] \
  south_band [list $strip_left $inner_bottom $strip_right [expr {$stack_bottom - $band_gap}]] \
  east_band [list [expr {$strip_right + $band_gap}] $inner_bottom $inner_right $stack_top]]

source flow/correlator_core/bands.tcl

set band_members [dict create]
dict for {instance owner} $label {
  if {[dict exists $band_boxes $owner]} {
    dict lappend band_members $owner $instance
  }
}
dict for {band box} $band_boxes {
  set region [odb::dbRegion_create $block_db $band]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $band]
  foreach instance [dict get $band_members $band] {
    $group addInst $instance
  }
  utl::info FLW 93 [format "%s holds %d cells" $band [llength [dict get $band_members $band]]]
}

# PINS
proc bus_bits {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
}

# Each station's link pins face the channel in front of its write port, where
# the link registers and the packing logic sit: the north end for row 0, the
# shared write channel for rows 1 and 2, the south end for row 3. Stations
# sharing a channel are stacked in station order from the north.
set write_channels [dict create]
dict for {station box} $sram_box {
  lassign $box x0 y0 x1 y1
  switch [expr {$station / 2}] {
    0 {set centre [expr {($y1 + $core_top) / 2}]}
    1 -
    2 {set centre [expr {([lindex $sram_row_bottom 1] + $sram_height + [lindex $sram_row_bottom 2]) / 2}]}
    3 {set centre [expr {($core_bottom + $y0) / 2}]}
  }
  dict lappend write_channels [format %.2f $centre] $station
}
lassign [track_pitch $horizontal_pin_layer y] track_origin track_step
dict for {centre stations} $write_channels {
  set stations [lsort -integer $stations]
  set count [llength $stations]
  foreach station $stations {
    set bits {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend bits "link_data\[[expr {8 * $station + $bit}]\]"
    }
    lappend bits "link_valid\[$station\]" "link_start\[$station\]"
    set group_pitch [expr {([llength $bits] + 1) * $pin_spacing_tracks * $track_step}]
    set slot [expr {($count - 1) / 2.0 - [lsearch $stations $station]}]
    place_edge_pins west $bits [expr {$centre + $slot * $group_pitch}]
  }
}

# Visibility output on the north edge over the east band
set east_centre [expr {($strip_right + $core_right) / 2}]
place_edge_pins north [concat [bus_bits vis_data*] [bus_bits vis_baseline*] vis_last vis_valid vis_ready] $east_centre

# Register ring on the east edge at the north band's east end
place_edge_pins east [concat ring_clk ring_rst_n [bus_bits ring_in_data*] ring_in_frame \
  [bus_bits ring_out_data*] ring_out_frame] [expr {($stack_top + $core_top) / 2}]

# Test pins on the south edge under the west band, where the scan chains turn
# into the strips and the MBIST controller meets the SRAM block
set west_band_centre [expr {($sram_block_right + $strip_left) / 2}]
place_edge_pins south [concat scan_en test_mode [bus_bits scan_in*] [bus_bits scan_out*] \
  mbist_start mbist_done mbist_fail] $west_band_centre

# The core clock and reset enter at the southwest corner, west of the SRAM
# block, under the west channel, so no macro stands over the clock pin
place_edge_pins south [list core_clk core_rst_n] [expr {$core_left + $sram_west_channel / 2}]
