# The SRAM launches dout1 after the falling edge of clk1, so each capture flop
# has half a cycle. Every read pin must drive exactly one flop data pin and
# nothing else, and the worst of those paths is reported by name.
proc report_sram_read {stage} {
  set srams [get_cells -filter "ref_name == $::sram_master" *]
  set read_pins [get_pins -of_objects $srams -filter "direction == output && name =~ dout1*"]
  set faults {}
  foreach pin $read_pins {
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set capture [lindex $loads 0]
    if {[llength $loads] != 1 || ![regexp {/D$} [get_full_name $capture]] \
        || ![string match "*u_aligner.dout1_word*" [get_full_name $capture]]} {
      lappend faults "[get_full_name $pin] drives [lmap load $loads {get_full_name $load}]"
    }
  }
  if {[llength $read_pins] != 32 * [llength $srams] || [llength $faults] > 0} {
    utl::error FLW 80 "[llength $read_pins] SRAM read pins, [llength $faults] not wired straight to a capture flop:\n[join [lrange $faults 0 9] \n]"
  }

  utl::teeFileBegin $::reports_dir/${stage}_sram_read.rpt
  puts "[llength $read_pins] SRAM read pins, each wired straight to one capture flop"
  report_checks -from $read_pins -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  report_checks -from $read_pins -path_delay max -group_path_count 16 -endpoint_path_count 1 -format end
  report_checks -from $read_pins -path_delay min -group_path_count 4 -endpoint_path_count 1 -format end
  utl::teeFileEnd
}

# Global-route occupancy in the channels of the SRAM block, and for comparison
# in the channels between strips and in the east band, per routing layer. The
# router counts its layer reserve, the power grid and macro obstructions as
# taken tracks, so a channel with no wires is already partly taken. Wires are
# counted apart from the route guides that the router saves, one track for
# each net and gcell that a guide longer than one gcell covers. A channel sums
# the gcells whose centres lie in it, and its full gcells are counted among
# those wholly inside it, since a gcell that straddles a macro edge is full by
# the macro. The side channels of the SRAM block share their crossings with
# the channels between rows.
proc channel_boxes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows {}
  set columns {}
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    if {[[$instance getMaster] getName] eq $::sram_master} {
      lappend rows [list [$box yMin] [$box yMax]]
      lappend columns [list [$box xMin] [$box xMax]]
    } elseif {[[$instance getMaster] getName] eq $::strip_master} {
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -decreasing -index 0 $rows]
  set columns [lsort -unique -integer -index 0 $columns]
  set strips [lsort -integer -decreasing -index 1 $strips]
  if {[llength $rows] != 4 || [llength $columns] != 2 || [llength $strips] != 4} {
    utl::error FLW 81 "expected 4 SRAM rows, 2 SRAM columns and 4 strips"
  }

  set left [$core xMin]
  set right [expr {[lindex $columns 1 1] + [ord::microns_to_dbu $::sram_east_channel]}]
  set top [lindex $rows 0 1]
  set bottom [lindex $rows 3 0]
  set boxes [list \
    "SRAM north end" [list $left $top $right [$core yMax]] \
    "SRAM read rows 0-1" [list $left [lindex $rows 1 1] $right [lindex $rows 0 0]] \
    "SRAM write rows 1-2" [list $left [lindex $rows 2 1] $right [lindex $rows 1 0]] \
    "SRAM read rows 2-3" [list $left [lindex $rows 3 1] $right [lindex $rows 2 0]] \
    "SRAM south end" [list $left [$core yMin] $right $bottom] \
    "SRAM west side" [list $left $bottom [lindex $columns 0 0] $top] \
    "SRAM column gap" [list [lindex $columns 0 1] $bottom [lindex $columns 1 0] $top] \
    "SRAM east side" [list [lindex $columns 1 1] $bottom $right $top]]
  for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $strips $index] x0 y0 x1
    lassign [lindex $strips [expr {$index + 1}]] - - - y1
    lappend boxes "strips $index-[expr {$index + 1}]" [list $x0 $y1 $x1 $y0]
  }
  lassign [lindex $strips 3] - y0 x0
  lassign [lindex $strips 0] - - - y1
  lappend boxes "east band" [list $x0 $y0 [$core xMax] $y1]
  return $boxes
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

proc report_channel_congestion {stage} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    utl::error FLW 82 "no global routing grid in the database"
  }
  set die [$block getDieArea]
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set technology [ord::get_db_tech]
  set layers {}
  foreach layer [$technology getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= [[$technology findLayer [lindex $::signal_layers 0]] getRoutingLevel] \
        && $level <= [[$technology findLayer [lindex $::signal_layers end]] getRoutingLevel]} {
      lappend layers $layer
    }
  }

  set wires [dict create]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set first_x [lsearch -bisect -integer $xs [$box xMin]]
      set last_x [expr {[lsearch -bisect -integer $xs [expr {[$box xMax] - 1}]]}]
      set first_y [lsearch -bisect -integer $ys [$box yMin]]
      set last_y [expr {[lsearch -bisect -integer $ys [expr {[$box yMax] - 1}]]}]
      if {$first_x == $last_x && $first_y == $last_y} {
        continue
      }
      set layer_name [[$guide getLayer] getName]
      for {set i $first_x} {$i <= $last_x} {incr i} {
        for {set j $first_y} {$j <= $last_y} {incr j} {
          dict incr wires "$layer_name $i $j"
        }
      }
    }
  }

  set report [open $::reports_dir/${stage}_channels.rpt w]
  puts $report [format "%-20s %-5s %6s %8s %8s %7s %7s %5s %5s" channel layer gcells tracks taken taken% wires% full over]
  dict for {channel box} [channel_boxes] {
    lassign $box x0 y0 x1 y1
    set cells {}
    set inner {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs [expr {$i + 1}]]
      set x [expr {($left + $right) / 2}]
      if {$x < $x0 || $x > $x1} {
        continue
      }
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set lower [lindex $ys $j]
        set upper [lindex $ys [expr {$j + 1}]]
        set y [expr {($lower + $upper) / 2}]
        if {$y >= $y0 && $y <= $y1} {
          lappend cells $i $j
          dict set inner "$i $j" [expr {$left >= $x0 && $right <= $x1 && $lower >= $y0 && $upper <= $y1}]
        }
      }
    }
    set total_capacity 0
    set total_usage 0
    set total_wires 0
    set total_over 0
    foreach layer $layers {
      set capacity 0
      set usage 0
      set wire_tracks 0
      set full 0
      set over 0
      foreach {i j} $cells {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_usage [$grid getUsage $layer $i $j]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        if {[dict exists $wires "[$layer getName] $i $j"]} {
          incr wire_tracks [dict get $wires "[$layer getName] $i $j"]
        }
        if {$cell_usage > $cell_capacity} {
          incr over
        }
        if {$cell_capacity > 0 && $cell_usage >= $cell_capacity && [dict get $inner "$i $j"]} {
          incr full
        }
      }
      puts $report [format "%-20s %-5s %6d %8.0f %8.0f %7.1f %7.1f %5d %5d" $channel [$layer getName] \
        [expr {[llength $cells] / 2}] $capacity $usage [percent $usage $capacity] [percent $wire_tracks $capacity] $full $over]
      set total_capacity [expr {$total_capacity + $capacity}]
      set total_usage [expr {$total_usage + $usage}]
      incr total_wires $wire_tracks
      incr total_over $over
    }
    puts $report [format "%-20s %-5s %6d %8.0f %8.0f %7.1f %7.1f %5s %5d" $channel all \
      [expr {[llength $cells] / 2}] $total_capacity $total_usage [percent $total_usage $total_capacity] \
      [percent $total_wires $total_capacity] "" $total_over]
  }
  close $report

  # Gcells outside the macros, each with its fullest layer, for the map picture
  set macro_boxes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      set box [$instance getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set map [open $::reports_dir/${stage}_gcells.csv w]
  puts $map "kind,x0,y0,x1,y1,taken_pct,wires_pct"
  foreach box $macro_boxes {
    puts $map "macro,[join [lmap value $box {ord::dbu_to_microns $value}] ,],,"
  }
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set x [expr {($x0 + $x1) / 2}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      set y [expr {($y0 + $y1) / 2}]
      set covered 0
      foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $y > $my0 && $y < $my1} {
          set covered 1
          break
        }
      }
      if {$covered} {
        continue
      }
      set taken 0.0
      set wired 0.0
      foreach layer $layers {
        set capacity [$grid getCapacity $layer $i $j]
        if {$capacity <= 0} {
          continue
        }
        set taken [expr {max($taken, 100.0 * [$grid getUsage $layer $i $j] / $capacity)}]
        if {[dict exists $wires "[$layer getName] $i $j"]} {
          set wired [expr {max($wired, 100.0 * [dict get $wires "[$layer getName] $i $j"] / $capacity)}]
        }
      }
      puts $map [format "gcell,%.2f,%.2f,%.2f,%.2f,%.1f,%.1f" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $taken $wired]
    }
  }
  close $map
}
