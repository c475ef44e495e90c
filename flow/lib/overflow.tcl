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
        lappend taken [list $iterm $net]
        $iterm disconnect
        break
      }
    }
  }
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  foreach entry $taken {
    lassign $entry iterm net
    $iterm connect $net
  }
  return [routed_overflow $label {
    global_route -end_incremental -allow_congestion -verbose
  }]
}
