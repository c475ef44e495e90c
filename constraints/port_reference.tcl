# PORT REFERENCE
# Port delays count from the clock pin of one register at the mean clock
# arrival. at_mean_arrival takes the register nearest the mean, and among
# thousands of registers a change of a few ps in the tree picks another one,
# which changes every port delay line of the hand-off constraints. Here the
# register is the first by name of those whose rising arrival lies within a
# window of the mean at every corner, so the choice moves only when that
# register leaves the window or one named before it enters. The window is
# half of the 1% of the mean that sign-off allows when it restates a budget
# against a register's own arrival.
proc at_port_reference {clock} {
  set nearest [at_mean_arrival $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    return $nearest
  }
  set smallest_mean [tcl::mathfunc::min {*}[lmap value [dict values $means] {expr {abs($value)}}]]
  set window [expr {0.005 * $smallest_mean}]

  set candidates {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    set inside 1
    dict for {corner time} [dict get $rising $name] {
      if {abs($time - [dict get $means $corner]) > $window} {
        set inside 0
      }
    }
    if {$inside} {
      lappend candidates [list [get_full_name $pin] $pin]
    }
  }
  if {![llength $candidates]} {
    return $nearest
  }
  set chosen [lindex [lsort -index 0 $candidates] 0 1]
  return [list -clock $name -reference_pin $chosen]
}
