set pin_length 1.0
set pin_spacing_tracks 2

proc track_pitch {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]]
}

proc snap_to_track {layer_name axis position} {
  lassign [track_pitch $layer_name $axis] origin step
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
}

# Places pins in the given order along one edge, centred on a position along
# that edge, each on a track of the edge's pin layer
proc place_edge_pins {side pins center} {
  lassign [die_size] die_width die_height
  if {$side in {north south}} {
    set layer_name $::vertical_pin_layer
    set axis x
  } else {
    set layer_name $::horizontal_pin_layer
    set axis y
  }
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pin_width [ord::dbu_to_microns [$layer getWidth]]
  lassign [track_pitch $layer_name $axis] origin step
  set spacing [expr {$::pin_spacing_tracks * $step}]
  set first [expr {$center - ([llength $pins] - 1) * $spacing / 2.0}]

  set inset [expr {$::pin_length / 2}]
  set index 0
  foreach pin $pins {
    set along [snap_to_track $layer_name $axis [expr {$first + $index * $spacing}]]
    switch $side {
      north {
        set location [list $along [expr {$die_height - $inset}]]
        set size [list $pin_width $::pin_length]
      }
      south {
        set location [list $along $inset]
        set size [list $pin_width $::pin_length]
      }
      west {
        set location [list $inset $along]
        set size [list $::pin_length $pin_width]
      }
      east {
        set location [list [expr {$die_width - $inset}] $along]
        set size [list $::pin_length $pin_width]
      }
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc port_width {bus} {
  return [llength [get_ports -quiet "${bus}\[*\]"]]
}
