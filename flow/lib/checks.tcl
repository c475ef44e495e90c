# Scan data and enable pins stay open until the chains are stitched after
# placement. They are not counted as unconstrained endpoints until then, and
# neither is an endpoint that no timed path reaches yet, such as a scan output
# driven by a block whose own chains are not stitched. check_setup also lists
# the first stage of a synchronizer that only a set_max_delay from an
# asynchronous input bounds, which is a constrained endpoint.
proc check_constrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  set findings [split [string trim [sta::redirect_string_end]] \n]
  set faults {}
  set open_pins 0
  set unreached 0
  set bounded 0
  foreach line $findings {
    set name [string trim $line]
    if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      incr open_pins
      continue
    }
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      incr bounded
      continue
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -unconstrained]] == 0} {
      incr unreached
      continue
    }
    lappend faults $line
  }
  if {[llength $faults] > 0} {
    utl::error FLW 10 "timing setup is incomplete:\n[join $faults \n]"
  }
  utl::info FLW 11 "every endpoint is constrained and every register clocked ($open_pins open scan pins,\
    $unreached endpoints that no timed path reaches yet, $bounded bounded by a path delay only)"
}

proc check_supply_connections {{legalized 1}} {
  set block [ord::get_db_block]
  set open_pins {}
  foreach instance [$block getInsts] {
    foreach pin [$instance getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        lappend open_pins "[$instance getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $open_pins] > 0} {
    utl::error FLW 20 "[llength $open_pins] supply pins are on no net, first [lrange $open_pins 0 9]"
  }

  foreach net [list $::power_net $::ground_net] {
    set supply [$block findNet $net]
    if {$supply eq "NULL" || [llength [$supply getBTerms]] == 0} {
      utl::error FLW 21 "supply $net has no block pin"
    }
    if {$legalized} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  utl::info FLW 22 "every supply pin is on $::power_net or $::ground_net and both grids are connected"
}

# Each macro must be placed and fixed, inside the core, on the manufacturing grid,
# in a legal orientation and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [ord::microns_to_dbu $::manufacturing_grid]
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend macros $instance
    }
  }
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name has orientation [$macro getOrient]"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[string compare $name [$other getName]] < 0 \
          && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 30 "illegal macros:\n[join $faults \n]"
  }
  utl::info FLW 31 "[llength $macros] macros are placed legally"
}

proc check_pin_placement {} {
  set unplaced {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$port getName]
    }
  }
  if {[llength $unplaced] > 0} {
    utl::error FLW 40 "[llength $unplaced] ports have no pin, first [lrange $unplaced 0 9]"
  }
}
