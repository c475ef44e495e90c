lassign [core_box] core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# COLUMN PINS
# The 17 grid columns take equal slots from west to east. A column's north and
# south pins share one x, so a strip's outputs land over the inputs of the
# strip below it (D flows south, U flows north).
set column_count 17
set fold_columns 8
set slot_width [expr {$core_width / $column_count}]

for {set column 0} {$column < $column_count} {incr column} {
  set north_pins {}
  set south_pins {}
  if {$column >= 1} {
    set index [expr {$column - 1}]
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend north_pins "down_in_data\[[expr {4 * $index + $bit}]\]"
      lappend south_pins "down_out_data\[[expr {4 * $index + $bit}]\]"
    }
    lappend north_pins "down_in_valid\[$index\]"
    lappend south_pins "down_out_valid\[$index\]"
  }
  if {$column < $fold_columns} {
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend north_pins "up_out_data\[[expr {4 * $column + $bit}]\]"
      lappend south_pins "up_in_data\[[expr {4 * $column + $bit}]\]"
    }
    lappend north_pins "up_out_valid\[$column\]"
    lappend south_pins "up_in_valid\[$column\]"
  }
  set column_center [expr {$core_left + ($column + 0.5) * $slot_width}]
  place_edge_pins north $north_pins $column_center
  place_edge_pins south $south_pins $column_center
}

# ROW PINS
# Row 0 fills the north half of the strip and row 1 the south half. Its streams
# enter on the west edge and its dump chain leaves on the east edge, each at the
# height of its row.
set shadow_width [expr {[port_width dump_data] / 2}]

foreach row {0 1} {
  set row_center [expr {$core_top - ($row + 0.5) * $core_height / 2}]

  set stream_pins {}
  foreach stream {a b} {
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend stream_pins "row_${stream}_data\[[expr {4 * $row + $bit}]\]"
    }
    foreach tag {valid last keep} {
      lappend stream_pins "row_${stream}_${tag}\[$row\]"
    }
  }
  place_edge_pins west $stream_pins $row_center

  set dump_pins [list "dump_shift\[$row\]"]
  for {set bit 0} {$bit < $shadow_width} {incr bit} {
    lappend dump_pins "dump_data\[[expr {$row * $shadow_width + $bit}]\]"
  }
  place_edge_pins east $dump_pins $row_center
}

# CLOCK AND CONTROL PINS
# The clock pin faces the top's clock spine on the west edge at mid-height.
# Reset, strip index and scan pins sit on the west edge below row 1's streams.
place_edge_pins west [list core_clk] [expr {$core_bottom + $core_height / 2}]

set control_pins [list core_rst_n strip_index\[0\] strip_index\[1\] scan_en test_mode]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend control_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins west $control_pins [expr {$core_bottom + $core_height / 8}]
