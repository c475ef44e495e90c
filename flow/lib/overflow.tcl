# GLOBAL ROUTE OVERFLOW
# The overflowed gcells that a global route leaves, read from the router's own
# congestion table ("Total ... / ... / N") in its output. A route that prints
# no table stops the stage, so a count is never a silent zero.
# tests/overflow/run.sh shows it reading a table and failing without one.
proc routed_overflow {label script} {
  utl::teeStringBegin
  uplevel 1 $script
  set output [utl::teeStringEnd]
  set totals [regexp -all -line -inline {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $output]
  if {[llength $totals] == 0} {
    utl::error FLW 77 "$label: no congestion table in the global router's output"
  }
  set overflow [lindex $totals end]
  utl::info FLW 78 "$label: $overflow overflowed gcells"
  return $overflow
}

# NETS IN OVERFLOWED GCELLS
# The nets that the router's congestion report names for each overflowed
# gcell. A report that names none stops the stage.
proc congested_nets {report} {
  if {![file exists $report]} {
    utl::error FLW 141 "no congestion report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- sources} [regexp -all -line -inline {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names $name
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    # The report escapes brackets as the database names them, or not
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 142 "$report names the net $name, which the design lacks"
    }
    lappend nets $net
  }
  if {![llength $nets]} {
    utl::error FLW 143 "$report names no net in an overflowed gcell"
  }
  return $nets
}

# The incremental router routes a net again only when its pins have moved.
# Each net is therefore routed once without one of its loads and once more
# with it, so that its last route is a new one around the others' usage.
proc route_again {label nets} {
  set taken {}
  global_route -start_incremental
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        # A spare cell's tie net and the spare cell are dont_touch, which
        # forbids the disconnection; both are held again once it is undone
        set held [list [$net isDoNotTouch] [[$iterm getInst] isDoNotTouch]]
        $net setDoNotTouch 0
        [$iterm getInst] setDoNotTouch 0
        lappend taken [list $iterm $net $held]
        $iterm disconnect
        break
      }
    }
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  foreach entry $taken {
    lassign $entry iterm net held
    $iterm connect $net
    $net setDoNotTouch [lindex $held 0]
    [$iterm getInst] setDoNotTouch [lindex $held 1]
  }
  return [routed_overflow $label {
    global_route -end_incremental -allow_congestion -verbose
  }]
}

# CLOCK NETS OFF THE CLOCK LAYERS
# The router holds a clock net to the clock layers only when no register
# clock pin and no macro pin is on it. The nets of that kind whose routes
# run on a lower layer for more than two gcells, beyond the stacks down to
# their pins, read from the routes written to guide_file. A net named in the
# guides that the design lacks, or guides with no rectangle, stop the stage.
proc clock_nets_off_layers {guide_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer [lindex $::clock_layers 0]] getRoutingLevel]
  set candidates [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set leaf 1
        break
      }
      set lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
      if {$lib_pin eq ""} {
        utl::error FLW 164 "[$iterm getName] on the clock net [$net getName] has no timing view"
      }
      if {[get_property [lindex $lib_pin 0] is_register_clock]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      dict set candidates [$net getName] 0.0
    }
  }
  file delete $guide_file
  write_guides $guide_file
  set handle [open $guide_file]
  set rectangles 0
  set name ""
  set gcell 0
  set lines [split [read $handle] "\n"]
  close $handle
  # The gcell is the smallest side of any guide rectangle.
  foreach line $lines {
    if {[llength $line] >= 5 && [string is integer -strict [lindex $line 0]]} {
      lassign $line x1 y1 x2 y2
      set side [expr {min($x2 - $x1, $y2 - $y1)}]
      if {$gcell == 0 || $side < $gcell} {
        set gcell $side
      }
    }
  }
  foreach line $lines {
    if {[llength $line] == 1 && $line ni {( )}} {
      set name $line
      continue
    }
    if {[llength $line] < 5 || ![string is integer -strict [lindex $line 0]]} {
      continue
    }
    incr rectangles
    if {![dict exists $candidates $name]} {
      continue
    }
    lassign $line x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 161 "$guide_file names the layer $layer_name, which the technology lacks"
    }
    if {[$layer getRoutingLevel] >= $lowest} {
      continue
    }
    set length [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$length > 2 * $gcell} {
      dict set candidates $name [expr {[dict get $candidates $name] + [ord::dbu_to_microns $length]}]
    }
  }
  if {$rectangles == 0} {
    utl::error FLW 162 "$guide_file holds no guide rectangle"
  }
  set nets {}
  dict for {name length} $candidates {
    if {$length > 0} {
      utl::info FLW 163 "clock net $name: [format %.0f $length] um of routes under [lindex $::clock_layers 0]"
      set net [$block findNet $name]
      lappend nets $net
    }
  }
  return $nets
}
