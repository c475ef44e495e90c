# CONTROL NETS
# Clock, reset and scan nets reach every part of the core, so the assignment
# never follows them
set control_pins {RESET_B SET_B SCE SCD core_rst_n scan_en test_mode scan_in scan_out}
set signal_nets [dict create]
set clock_nets [dict create]
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set kind signal
  foreach terminal [$net getITerms] {
    set pin [$terminal getMTerm]
    if {[$pin getSigType] eq "CLOCK"} {
      set kind clock
      break
    }
    if {[regsub {\[\d+\]$} [$pin getName] ""] in $control_pins} {
      set kind control
    }
  }
  switch $kind {
    signal {dict set signal_nets $net 1}
    clock {dict set clock_nets $net 1}
  }
}

proc standard_cells {net direction} {
  set cells {}
  foreach terminal [$net getITerms] {
    set instance [$terminal getInst]
    if {![[$instance getMaster] isBlock] && [[$terminal getMTerm] getIoType] eq $direction} {
      lappend cells $instance
    }
  }
  return $cells
}

# Votes for several stations come from logic that they share, such as the
# MBIST controller's outputs. They count for the west band, the only band
# beside the whole SRAM block.
proc winner {votes} {
  set stations [llength [lsearch -all -glob [dict keys $votes] station_*]]
  set pooled [dict create]
  dict for {owner weight} $votes {
    if {$stations > 1 && [string match station_* $owner]} {
      set owner west_band
    }
    dict incr pooled $owner $weight
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $pooled] 0]
}

# ANCHORS
# A cell that drives a macro input or a top output, or loads a macro output or
# a top input, goes with that pin's station or to the band facing the pin
set anchor_votes [dict create]
proc anchor {net pin_direction owner} {
  if {![dict exists $::signal_nets $net]} {
    return
  }
  set direction [expr {$pin_direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
  foreach cell [standard_cells $net $direction] {
    dict lappend ::anchor_votes $cell $owner
  }
}

# SRAM and strip pins
set strip_pin_bands {row_ west_band down_in_ north_band up_in_ south_band dump_ east_band}
foreach instance [$block_db getInsts] {
  set master [[$instance getMaster] getName]
  if {$master eq $sram_master} {
    regexp {g_station\\?\[(\d+)\\?\]} [$instance getName] -> station
    foreach terminal [$instance getITerms] {
      if {[$terminal getNet] ne "NULL"} {
        anchor [$terminal getNet] [[$terminal getMTerm] getIoType] station_$station
      }
    }
  } elseif {$master eq $strip_master} {
    foreach terminal [$instance getITerms] {
      set pin [$terminal getMTerm]
      foreach {prefix band} $strip_pin_bands {
        if {[string match $prefix* [$pin getName]] && [$terminal getNet] ne "NULL"} {
          anchor [$terminal getNet] [$pin getIoType] $band
        }
      }
    }
  }
}

# Ports. The MBIST pins sit under the west band. The vis_* pins stand on the
# north edge above the east band, at the north band's east end, and their
# registers join that band so that they stand at their pins. In the east band
# they stood 270 to 480 um south of the pins, and their clock branch came at
# 4.33 to 4.41 ns at ss on global routes, over the 4.2 ns that the output
# budget allows them.
foreach port [$block_db getBTerms] {
  set name [$port getName]
  set owner ""
  if {[regexp {^link_data\[(\d+)\]$} $name -> bit]} {
    set owner station_[expr {$bit / 8}]
  } elseif {[regexp {^link_(valid|start)\[(\d+)\]$} $name -> field station]} {
    set owner station_$station
  } elseif {[string match vis_* $name]} {
    set owner north_band
  } elseif {[string match ring_* $name]} {
    set owner north_band
  } elseif {[string match mbist_* $name]} {
    set owner west_band
  }
  if {$owner ne ""} {
    set direction [expr {[$port getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]
    anchor [$port getNet] $direction $owner
  }
}

set label [dict create]
set rule_count [dict create anchor 0 name 0 vote 0 clock 0 free 0]
dict for {cell owners} $anchor_votes {
  set votes [dict create]
  foreach owner $owners {
    dict incr votes $owner
  }
  dict set label $cell [winner $votes]
  dict incr rule_count anchor
}

# MODULE REGISTERS
# The netlist ties the register bank as closely to the framer and the aligners
# as to the ring pins, and the framer's and collector's counters to no pin, so
# these modules' flops are placed by name. A flop is named after the net that
# it drives, which under these prefixes is always a register of the module
# itself. Flops named after another module's input, such as the station
# delays under the aligner's name, are left to the vote.
set module_bands {
  u_framer.* west_band
  u_collector.* east_band
  u_ring_node.* north_band
  u_bridge.* north_band
  u_registers.* north_band
}
set undecided {}
foreach instance [$block_db getInsts] {
  if {[[$instance getMaster] isBlock] || [dict exists $label $instance]} {
    continue
  }
  set name [string map {\\ ""} [$instance getName]]
  set owner ""
  foreach {pattern band} $module_bands {
    if {[string match $pattern $name]} {
      set owner $band
      break
    }
  }
  if {$owner ne ""} {
    dict set label $instance $owner
    dict incr rule_count name
  } else {
    lappend undecided $instance
  }
}

# VOTE
# Each cell counts the drivers of its inputs and the loads of its output on
# signal nets of at most vote_fanout_limit pins. A load weighs a little more
# than a driver, so a tie goes where the output goes.
set vote_fanout_limit 16
set neighbours [dict create]
foreach instance $undecided {
  set pairs {}
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net eq "NULL" || ![dict exists $signal_nets $net] || [llength [$net getITerms]] > $vote_fanout_limit} {
      continue
    }
    if {[$terminal isOutputSignal]} {
      foreach other [standard_cells $net INPUT] {
        lappend pairs $other 1001
      }
    } else {
      foreach other [standard_cells $net OUTPUT] {
        lappend pairs $other 1000
      }
    }
  }
  dict set neighbours $instance $pairs
}

proc cell_votes {instance} {
  set votes [dict create]
  foreach {other weight} [dict get $::neighbours $instance] {
    if {[dict exists $::label $other]} {
      dict incr votes [dict get $::label $other] $weight
    }
  }
  return $votes
}

# The bits of a register, and that register in all eight aligners, vote
# together, so no counter is split between a band and its station and every
# aligner is divided at the same register. Station votes are counted as one,
# and each flop then goes to its own station.
proc decide {cells} {
  set total [dict create]
  set station_of [dict create]
  foreach cell $cells {
    set votes [cell_votes $cell]
    set stations [dict filter $votes key station_*]
    if {[dict size $stations] == 1} {
      dict set station_of $cell [lindex [dict keys $stations] 0]
    }
    dict for {voter weight} $votes {
      if {[string match station_* $voter]} {
        set voter [expr {[dict size $stations] > 1 ? "west_band" : "station"}]
      }
      dict incr total $voter $weight
    }
  }
  if {[dict size $total] == 0} {
    return {}
  }
  set owner [lindex [lsort -stride 2 -index 1 -integer -decreasing $total] 0]
  set result {}
  foreach cell $cells {
    if {$owner ne "station"} {
      lappend result $cell $owner
    } elseif {[dict exists $station_of $cell]} {
      lappend result $cell [dict get $station_of $cell]
    }
  }
  return $result
}

# Registers
set registers [dict create]
foreach instance $undecided {
  set name [string map {\\ ""} [$instance getName]]
  if {[regexp {\[\d+\].*_reg$} $name]} {
    dict lappend registers [regsub -all {\[\d+\]} $name {[*]}] $instance
  } else {
    dict set registers $instance [list $instance]
  }
}

# Walk outwards from the anchors
set waiting [dict values $registers]
set voted {}
while {[llength $waiting] > 0} {
  set still_waiting {}
  set decided {}
  foreach cells $waiting {
    set result [decide $cells]
    if {[llength $result] == 0} {
      lappend still_waiting $cells
    } else {
      lappend decided $result
      lappend voted $cells
    }
  }
  if {[llength $decided] == 0} {
    break
  }
  foreach result $decided {
    dict for {cell owner} $result {
      dict set label $cell $owner
    }
  }
  set waiting $still_waiting
}

# A cell decided early by its nearest neighbour is voted again once all its
# neighbours have a label, until no label changes
for {set round 0} {$round < 20} {incr round} {
  set changes 0
  foreach cells $voted {
    dict for {cell owner} [decide $cells] {
      if {![dict exists $label $cell] || [dict get $label $cell] ne $owner} {
        dict set label $cell $owner
        incr changes
      }
    }
  }
  if {$changes == 0} {
    break
  }
}
if {$changes > 0} {
  utl::warn FLW 95 "band vote still changed $changes cells after $round rounds"
}

# CLOCK GATES
# A clock gate goes with the flops that it clocks, since its enable can come
# from logic that every station shares
set clock_gates [dict create]
foreach net [dict keys $clock_nets] {
  set drivers [standard_cells $net OUTPUT]
  if {[llength $drivers] != 1} {
    continue
  }
  set votes [dict create]
  foreach cell [standard_cells $net INPUT] {
    if {[dict exists $label $cell]} {
      dict incr votes [dict get $label $cell]
    }
  }
  if {[dict size $votes] > 0} {
    dict set label [lindex $drivers 0] [winner $votes]
    dict set clock_gates [lindex $drivers 0] 1
  }
}

# Rule counts
foreach instance $undecided {
  if {![dict exists $label $instance]} {
    dict incr rule_count free
  } elseif {[dict exists $clock_gates $instance]} {
    dict incr rule_count clock
  } else {
    dict incr rule_count vote
  }
}
utl::info FLW 94 [format "cells assigned by pin %d, by module name %d, by vote %d, with their flops %d, left free %d" \
  [dict get $rule_count anchor] [dict get $rule_count name] [dict get $rule_count vote] \
  [dict get $rule_count clock] [dict get $rule_count free]]
