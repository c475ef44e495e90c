source flow/lib/common.tcl
source flow/lib/pdn.tcl

# METAL-ONLY ECO
# The change list is applied to the signed-off base on spare cells alone: no
# cell is added, removed or moved, and only the nets whose pins change are
# routed. The level's final stage then writes the hand-off files from this
# stage's database.
set change_list $::env(METAL_ECO_LIST)
read_db $::env(METAL_ECO_BASE)
set block_db [ord::get_db_block]

set placed [dict create]
foreach instance [$block_db getInsts] {
  dict set placed [$instance getName] [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]
}

# CHANGE LIST
# One statement a line, # starts a comment:
#   cell HANDLE FUNCTION        a cell of sky130_fd_sc_hd__FUNCTION, taken from the spares
#   cell HANDLE FUNCTION near INSTANCE   the same, taken nearest to a base cell
#   net NAME                    a new net
#   disconnect INSTANCE/PIN     the pin leaves its net
#   connect INSTANCE/PIN NET    the pin joins a net
#   route NET                   a base net, other than a clock net, routed
#                               again with the changed nets, where their
#                               route needs its room
# An INSTANCE is a cell of the base or the HANDLE of a cell statement.
set handles [dict create]
set anchors [dict create]
set new_nets {}
set rerouted_nets {}
set edits {}
set handle_file [open $change_list]
set line_number 0
while {[gets $handle_file line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set statement [lindex $words 0]
  set word_counts {cell 3 net 2 disconnect 2 connect 3 route 2}
  set near_form [expr {$statement eq "cell" && [llength $words] == 5 && [lindex $words 3] eq "near"}]
  if {!$near_form && (![dict exists $word_counts $statement] || [llength $words] != [dict get $word_counts $statement])} {
    utl::error FLW 300 "$change_list:$line_number: unparsed line \"$line\""
  }
  switch $statement {
    cell {
      lassign $words - handle function
      if {[dict exists $handles $handle] || [$block_db findInst $handle] ne "NULL"} {
        utl::error FLW 301 "$change_list:$line_number: $handle is already a cell"
      }
      dict set handles $handle $function
      if {$near_form} {
        set anchor [$block_db findInst [lindex $words 4]]
        if {$anchor eq "NULL"} {
          utl::error FLW 324 "$change_list:$line_number: no instance [lindex $words 4] in the base"
        }
        dict set anchors $handle $anchor
      }
    }
    net {
      lappend new_nets [lindex $words 1]
    }
    route {
      lappend rerouted_nets [list $line_number [lindex $words 1]]
    }
    default {
      lappend edits [list $line_number {*}$words]
    }
  }
}
close $handle_file
if {[llength $edits] == 0} {
  utl::error FLW 302 "$change_list has no connect or disconnect statement"
}

proc split_pin {reference line_number} {
  set slash [string last / $reference]
  if {$slash <= 0} {
    utl::error FLW 303 "$::change_list:$line_number: $reference is not INSTANCE/PIN"
  }
  return [list [string range $reference 0 [expr {$slash - 1}]] [string range $reference [expr {$slash + 1}] end]]
}

# Pins of base cells, found now so that a missing name stops the stage
# before any change
proc base_pin {instance_name pin_name line_number} {
  set instance [$::block_db findInst $instance_name]
  if {$instance eq "NULL"} {
    utl::error FLW 304 "$::change_list:$line_number: no instance $instance_name in the base"
  }
  set pin [$instance findITerm $pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 305 "$::change_list:$line_number: $instance_name ([[$instance getMaster] getName]) has no pin $pin_name"
  }
  return $pin
}

foreach name $new_nets {
  if {[$block_db findNet $name] ne "NULL"} {
    utl::error FLW 306 "net $name of the change list exists in the base"
  }
}
foreach entry $rerouted_nets {
  lassign $entry line_number name
  set net [$block_db findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 332 "$change_list:$line_number: no routed net $name in the base"
  }
  if {[$net getSigType] in {CLOCK POWER GROUND}} {
    utl::error FLW 333 "$change_list:$line_number: $name is a [string tolower [$net getSigType]] net, which the stage does not route"
  }
}
foreach edit $edits {
  lassign $edit line_number statement reference net_name
  lassign [split_pin $reference $line_number] instance_name pin_name
  if {![dict exists $handles $instance_name]} {
    base_pin $instance_name $pin_name $line_number
  }
  if {$statement eq "connect" && $net_name ni $new_nets && [$block_db findNet $net_name] eq "NULL"} {
    utl::error FLW 307 "$change_list:$line_number: no net $net_name in the base or the change list"
  }
}

# DONT_TOUCH NETS
# The spare groups' tie nets are dont_touch in the base, which forbids the
# edits. The flags are lifted for the stage and set again before it saves.
set held_flags {}
foreach net [$block_db getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_flags $net
    $net setDoNotTouch 0
  }
}

# BASE CELL EDITS
# Disconnections first, then connections among base cells and new nets
set changed_nets [dict create]
foreach name $new_nets {
  odb::dbNet_create $block_db $name
}
foreach edit $edits {
  lassign $edit line_number statement reference
  lassign [split_pin $reference $line_number] instance_name pin_name
  if {$statement ne "disconnect" || [dict exists $handles $instance_name]} {
    continue
  }
  set pin [base_pin $instance_name $pin_name $line_number]
  if {[$pin getNet] eq "NULL"} {
    utl::error FLW 308 "$change_list:$line_number: $reference is on no net"
  }
  dict set changed_nets [[$pin getNet] getName] 1
  $pin disconnect
}
foreach edit $edits {
  lassign $edit line_number statement reference net_name
  lassign [split_pin $reference $line_number] instance_name pin_name
  if {$statement ne "connect" || [dict exists $handles $instance_name]} {
    continue
  }
  set pin [base_pin $instance_name $pin_name $line_number]
  if {[$pin getNet] ne "NULL"} {
    utl::error FLW 309 "$change_list:$line_number: $reference is still on [[$pin getNet] getName]; disconnect it first"
  }
  $pin connect [$block_db findNet $net_name]
  dict set changed_nets $net_name 1
}

# SPARE CELLS
# A spare is free while every input is on its group's tie net and no output
# is on a net. Each new cell takes the free spare of its master that is
# nearest to the mean of the other pins on the nets that it will join.
proc free_spare {instance} {
  if {![regexp {^spare_g(\d+)_} [$instance getName] -> group]} {
    return 0
  }
  set tie_net spare_g${group}_lo
  set inputs 0
  foreach pin [$instance getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isInputSignal]} {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $tie_net} {
        return 0
      }
      incr inputs
    } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      return 0
    }
  }
  return [expr {$inputs > 0}]
}

proc pin_center {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set spare_report [open $reports_dir/metal_eco_spares.rpt w]
puts $spare_report [format "%-24s %-10s %-28s %10s %10s %9s" handle function spare x_um y_um distance]
set mapping [dict create]
set taken {}
dict for {handle function} $handles {
  set master_name ${cell_library}__$function
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} {
    utl::error FLW 310 "cell $handle: no master $master_name"
  }
  set points {}
  foreach edit $edits {
    lassign $edit line_number statement reference net_name
    lassign [split_pin $reference $line_number] instance_name
    if {$statement ne "connect" || $instance_name ne $handle} {
      continue
    }
    set net [$block_db findNet $net_name]
    if {$net ne "NULL"} {
      foreach pin [$net getITerms] {
        lappend points [pin_center $pin]
      }
      foreach pin [$net getBTerms] {
        foreach pin_shape [$pin getBPins] {
          set box [$pin_shape getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 311 "cell $handle joins no net with a placed pin"
  }
  set target_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set target_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {[dict exists $anchors $handle]} {
    set box [[dict get $anchors $handle] getBBox]
    set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best NULL
  set best_distance 0
  set free_count 0
  foreach instance [$block_db getInsts] {
    if {[[$instance getMaster] getName] ne $master_name || $instance in $taken || ![free_spare $instance]} {
      continue
    }
    incr free_count
    set box [$instance getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $instance
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 312 "cell $handle: no free spare of $master_name"
  }
  lappend taken $best
  dict set mapping $handle $best
  lassign [$best getLocation] x y
  puts $spare_report [format "%-24s %-10s %-28s %10.3f %10.3f %9.3f" $handle $function [$best getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $best_distance]]
  utl::info FLW 313 "cell $handle on spare [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from\
    its pins, [expr {$free_count - 1}] other free spares of $function"

  # Spare gates are dont_touch in the base, which forbids new connections.
  # The flag is lifted for the edit and set again.
  set do_not_touch [$best isDoNotTouch]
  $best setDoNotTouch 0
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      dict set changed_nets [[$pin getNet] getName] 1
      $pin disconnect
    }
  }
  foreach edit $edits {
    lassign $edit line_number statement reference net_name
    lassign [split_pin $reference $line_number] instance_name pin_name
    if {$instance_name ne $handle} {
      continue
    }
    if {$statement eq "disconnect"} {
      utl::error FLW 314 "$change_list:$line_number: a new cell's pin is on no net to leave"
    }
    set pin [$best findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getSigType] in {POWER GROUND}} {
      utl::error FLW 315 "$change_list:$line_number: $master_name has no signal pin $pin_name"
    }
    if {[$pin getNet] ne "NULL"} {
      utl::error FLW 316 "$change_list:$line_number: $handle/$pin_name is connected twice"
    }
    $pin connect [$block_db findNet $net_name]
    dict set changed_nets $net_name 1
  }
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] eq "NULL"} {
      utl::error FLW 317 "cell $handle: input [[$pin getMTerm] getName] of [$best getName] is left on no net"
    }
  }
  $best setDoNotTouch $do_not_touch
}
close $spare_report

# NETS LEFT WITHOUT A LOAD
# A net that the change list leaves with no pin at all, such as the output net
# of a base cell that the change takes out of a path, is removed. One left
# with a driver and no load would be routed to nothing, so the stage stops
# and asks for the driver to be disconnected too.
set removed_nets {}
foreach name [dict keys $changed_nets] {
  set net [$block_db findNet $name]
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    utl::info FLW 324 "net $name has no pin left and is removed"
  } elseif {[llength [$net getBTerms]] == 0 &&
            [llength [lmap pin [$net getITerms] {expr {[$pin isOutputSignal] ? [continue] : $pin}}]] == 0} {
    utl::error FLW 325 "net $name keeps its driver and no load; disconnect the driver too"
  }
}

# NO CELL MOVED, ADDED OR REMOVED
set moved {}
foreach instance [$block_db getInsts] {
  set name [$instance getName]
  if {![dict exists $placed $name]} {
    lappend moved "$name added"
  } elseif {[dict get $placed $name] ne [list [$instance getLocation] [$instance getOrient] [[$instance getMaster] getName]]} {
    lappend moved "$name moved or resized"
  }
}
if {[llength [$block_db getInsts]] != [dict size $placed]} {
  lappend moved "[expr {[dict size $placed] - [llength [$block_db getInsts]]}] cells removed"
}
if {[llength $moved]} {
  utl::error FLW 318 "the change would move base cells: [lrange $moved 0 9]"
}

# HELD WIRES
# The router also moves wires of nets that it was not asked to route, even
# FIXED ones. Every other net is therefore made special for the route, with
# a copy of its shapes as special wires, which the router takes as fixed
# obstructions, and its own wire is detached and attached again afterwards,
# unchanged. Its global route guides are removed, since the router stops on
# a guide of a special net (DRT-0218).
foreach entry $rerouted_nets {
  dict set changed_nets [lindex $entry 1] 1
}
set changed [lsort [dict keys $changed_nets]]

foreach name $changed {
  set net [$block_db findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held [dict create]
set held_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block_db getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via $x $y NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_detach $wire
  $net clearGuides
  $net setSpecial
  dict set held $net [list $wire $special_wire]
}
utl::info FLW 319 "[dict size $held] nets held with $held_shapes shapes, [llength $changed] nets to route"

# ROUTE
# The router crashes on a base database while it writes back the pin access
# points (DRT writer, signal 11), so it takes the base's access points as
# they are.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -verbose
detailed_route -output_drc $reports_dir/metal_eco_drc.rpt -verbose 1 -no_pin_access

# RELEASE THE HELD NETS
dict for {net wires} $held {
  lassign $wires wire special_wire
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 320 "held net [$net getName] was routed"
  }
  odb::dbSWire_destroy $special_wire
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

# ROUTED NETS
# Every pin of a changed net is reached by a wire or a via of the net within
# the pin's bounding box, as a check that the route ends on the pins
proc pin_reached {net pin} {
  set pin_box [$pin getBBox]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set inside [expr {$x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]}]
      } else {
        set inside [expr {[$shape xMax] >= [$pin_box xMin] && [$shape xMin] <= [$pin_box xMax] &&
          [$shape yMax] >= [$pin_box yMin] && [$shape yMin] <= [$pin_box yMax]}]
      }
      if {$inside} {
        return 1
      }
    }
  }
  return 0
}

set unrouted {}
set net_report [open $reports_dir/metal_eco_nets.txt w]
foreach name $removed_nets {
  puts $net_report $name
}
foreach name $changed {
  set net [$block_db findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  } elseif {$pins > 1} {
    foreach pin [$net getITerms] {
      if {![pin_reached $net $pin]} {
        lappend unrouted "$name at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
      }
    }
  }
  puts $net_report $name
}
close $net_report
if {[llength $unrouted]} {
  utl::error FLW 321 "changed nets left unrouted: $unrouted"
}
if {[file size $reports_dir/metal_eco_drc.rpt] > 0} {
  utl::error FLW 322 "the route of the changed nets has violations, in $reports_dir/metal_eco_drc.rpt"
}
set antenna_nets {}
foreach name $changed {
  if {[check_antennas -net $name]} {
    lappend antenna_nets $name
  }
}
if {[llength $antenna_nets]} {
  utl::error FLW 323 "changed nets break the antenna rule: $antenna_nets"
}

foreach net $held_flags {
  $net setDoNotTouch 1
}
check_placement -verbose
save_stage 7_metal_eco.odb
