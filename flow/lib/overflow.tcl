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
