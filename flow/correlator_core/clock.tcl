set block_db [ord::get_db_block]
set clock_buffer ${cell_library}__clkbuf_16
set clock_buffers [list ${cell_library}__clkbuf_4 ${cell_library}__clkbuf_8 ${cell_library}__clkbuf_16]
set delay_buffer ${cell_library}__clkbuf_2

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc pin_point {pin} {
  set box [$pin getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc port_load {port_name} {
  set pins [[[[ord::get_db_block] findBTerm $port_name] getNet] getITerms]
  if {[llength $pins] != 1} {
    utl::error FLW 120 "$port_name drives [llength $pins] pins, expected its port buffer"
  }
  return [[lindex $pins 0] getInst]
}

# A clock buffer at a point, on the row grid, driving a new net
proc clock_buffer_at {name x y input_net {master ""}} {
  if {$master eq ""} {
    set master $::clock_buffer
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {round($x / $::site_width) * $::site_width}]
  set y [expr {round($y / $::row_height) * $::row_height}]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm X] connect $output_net
  return $output_net
}

proc move_pins {pins net} {
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
}

# CLOCK SINKS
# The core_clk port buffer drives every sink before the tree. They are split
# into the four strip clock pins, the SRAM branch (the macros' clock pins and
# the clock gates of their capture flops), the vis_* output flops and the
# remaining top registers.
set core_port_buffer [port_load core_clk]
set core_net [[$core_port_buffer findITerm X] getNet]
set strip_pins {}
set sram_pins {}
set vis_pins {}
set leaf_pins {}
foreach pin [$core_net getITerms] {
  if {![$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  set instance [$pin getInst]
  if {$instance eq $core_port_buffer} {
    continue
  }
  set master [[$instance getMaster] getName]
  if {$master eq $strip_master} {
    lappend strip_pins $pin
  } elseif {$master eq $sram_master || [string match *sdlclkp* $master]} {
    lappend sram_pins $pin
  } elseif {[regexp {^vis_(data|baseline|last|valid)} [string map {\\ ""} [$instance getName]]]} {
    lappend vis_pins $pin
  } else {
    lappend leaf_pins $pin
  }
}
set existing_instances [dict create]
foreach instance [$block_db getInsts] {
  dict set existing_instances $instance 1
}
set strip_pins [lsort -command {apply {{a b} {expr {[lindex [pin_point $b] 1] > [lindex [pin_point $a] 1] ? 1 : -1}}}} $strip_pins]
utl::info FLW 121 "core_clk sinks: [llength $strip_pins] strips, [llength $sram_pins] SRAM clock pins and gates,\
  [llength $vis_pins] vis_* flops, [llength $leaf_pins] other top registers"
if {[llength $strip_pins] != 4 || [llength $vis_pins] == 0} {
  utl::error FLW 122 "expected four strip clock pins and the vis_* flops on core_clk"
}

# REGIONS
# The detailed placer keeps each band for the cells of its own group, so a
# clock buffer placed in a band joins that band's group.
proc join_regions {instances} {
  set block [ord::get_db_block]
  foreach instance $instances {
    if {[$instance getGroup] ne "NULL" || [[$instance getMaster] isBlock]} {
      continue
    }
    lassign [$instance getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $instance
        }
      }
    }
  }
}

# A line of repeaters along a path of points, every pitch microns at most
proc buffered_line {name points input_net pitch} {
  set length 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set repeaters [expr {int(ceil($length / $pitch))}]
  set net $input_net
  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set along [expr {$length * $repeater / $repeaters}]
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $step + 1e-6 || $index == [llength $points] - 1} {
        set fraction [expr {$step > 0 ? min($along / $step, 1.0) : 0.0}]
        set net [clock_buffer_at ${name}_$repeater [expr {$x0 + $fraction * ($x1 - $x0)}] \
          [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
        break
      }
      set along [expr {$along - $step}]
    }
  }
  return $net
}

proc sink_centre {pins} {
  set xs [lmap pin $pins {lindex [pin_point $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_point $pin] 1}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# SPINE
# From the southwest corner the trunk runs east in the channel under the SRAM
# block and north up the west band, beside the strip stack, to the stack's
# middle. The port buffer becomes a clock buffer and drives the first
# stretch.
set trunk_pitch 800.0
set spine_x [expr {[lindex [pin_point [lindex $strip_pins 0]] 0] - 30.0}]
set strip_ys [lmap pin $strip_pins {lindex [pin_point $pin] 1}]
set spine_top [expr {([lindex $strip_ys 1] + [lindex $strip_ys 2]) / 2}]
set core_box [$block_db getCoreArea]
set channel_y [expr {[microns [$core_box yMin]] + 30.0}]
lassign [pin_point [$core_port_buffer findITerm X]] start_x start_y
$core_port_buffer swapMaster [[ord::get_db] findMaster $clock_buffer]
set trunk_net [odb::dbNet_create $block_db clock_trunk]
$trunk_net setSigType CLOCK
move_pins [list [$core_port_buffer findITerm X]] $trunk_net
set spine_root_net [buffered_line clock_trunk \
  [list [list $start_x $channel_y] [list $spine_x $channel_y] [list $spine_x $spine_top]] $trunk_net $trunk_pitch]

# STRIP TAPS
# One buffer at the spine's top drives a straight run up and down the west
# edge of the stack with a short stub to each strip's clock pin. The pins lie
# 180 and 550 um from it, and the difference in wire delay between them is a
# few picoseconds, so the strips share every buffer of the top tree.
move_pins $strip_pins $spine_root_net

# The branches start from the net ahead of the last trunk buffer, which then
# drives the strip run alone. The vis_* branch, which must stay early, takes
# its own buffer there, and the other branches share a hub.
set last_trunk_buffer [$block_db findInst clock_trunk_[llength [lsearch -all -glob \
  [lmap instance [$block_db getInsts] {$instance getName}] clock_trunk_*]]]
set branch_source_net [[$last_trunk_buffer findITerm A] getNet]
set hub_nets [dict create \
  west [clock_buffer_at clock_west_hub $spine_x $spine_top $branch_source_net] \
  east [clock_buffer_at clock_east_hub $spine_x $spine_top $branch_source_net]]

# BRANCHES
# Each branch has a root buffer at the middle of its sinks, reached from the
# spine's top by a line of repeaters, and the tree builder makes the tree
# below that root. The vis_* branch runs north up the spine and east along
# the north band. The balancing delay goes in front of each root.
# The other top registers are split by band, and the tall west and east
# bands into halves above and below the stack's middle, so that each branch
# has a shallower tree than one over the whole die.
set stack_x0 [lindex [pin_point [lindex $strip_pins 0]] 0]
set stack_y1 [expr {[lindex $strip_ys 0] + 200.0}]
set stack_y0 [expr {[lindex $strip_ys end] - 200.0}]
set band_pins [dict create west_upper {} west_lower {} north {} east_upper {} east_lower {} south {}]
foreach pin $leaf_pins {
  lassign [pin_point $pin] x y
  set half [expr {$y > $spine_top ? "upper" : "lower"}]
  if {$x < $stack_x0} {
    dict lappend band_pins west_$half $pin
  } elseif {$y > $stack_y1} {
    dict lappend band_pins north $pin
  } elseif {$y < $stack_y0} {
    dict lappend band_pins south $pin
  } else {
    dict lappend band_pins east_$half $pin
  }
}
set branches [list sram vis {*}[dict keys $band_pins]]
set branch_roots [dict create]
set north_y [expr {([lindex $strip_ys 0] + [microns [$core_box yMax]]) / 2 + 60.0}]
foreach {branch pins} [list sram $sram_pins vis $vis_pins {*}$band_pins] {
  lassign [sink_centre $pins] centre_x centre_y
  # The vis_* and north branches run up the spine and along the north band.
  # The east halves cross the stack in the channel at its middle.
  if {$branch in {vis north}} {
    set points [list [list $spine_x $spine_top] [list $spine_x $north_y] [list $centre_x $north_y] [list $centre_x $centre_y]]
  } elseif {[string match east_* $branch]} {
    set points [list [list $spine_x $spine_top] [list $centre_x $spine_top] [list $centre_x $centre_y]]
  } else {
    set points [list [list $spine_x $spine_top] [list $centre_x $spine_top] [list $centre_x $centre_y]]
  }
  if {$branch eq "vis"} {
    set feed_source $branch_source_net
  } elseif {$branch in {sram west_upper west_lower}} {
    set feed_source [dict get $hub_nets west]
  } else {
    set feed_source [dict get $hub_nets east]
  }
  set feed_net [buffered_line clock_${branch}_feed $points $feed_source $trunk_pitch]
  set branch_net [clock_buffer_at clock_${branch}_root $centre_x $centre_y $feed_net]
  move_pins $pins $branch_net
  dict set branch_roots $branch [$block_db findInst clock_${branch}_root]
}

set ring_port_buffer [port_load ring_clk]
$ring_port_buffer swapMaster [[ord::get_db] findMaster ${cell_library}__clkbuf_8]
set ring_net [[$ring_port_buffer findITerm X] getNet]

# TREES
set branch_nets [lmap branch $branches {[[[dict get $branch_roots $branch] findITerm X] getNet] getName}]
clock_tree_synthesis -root_buf ${cell_library}__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 80 -repair_clock_nets \
  -clk_nets [concat $branch_nets [list [$ring_net getName]]]
join_regions [lmap instance [$block_db getInsts] {expr {[dict exists $existing_instances $instance] ? [continue] : $instance}}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Arrivals are read at ss. A strip's registers are clocked about
# strip_clock_insertion after its clock pin (mean over the routed strip's
# registers at ss). The remaining top registers and the SRAM branch are brought
# to the strips' mean by delay buffers in front of their branch roots. The
# vis_* flops are held early, vis_lead ahead of that mean, and never past
# vis_limit, since their outputs are timed from the core_clk port.
set strip_clock_insertion 2.45
set vis_lead 0.25
set vis_limit 4.1

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc sink_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    lappend values [get_property [get_pins $name] arrival_max_rise]
  }
  return $values
}

# Clock pins of the registers behind each SRAM branch clock gate
proc gated_pins {pins} {
  set gated {}
  foreach pin $pins {
    set gate [$pin getInst]
    if {[$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend gated $load
      }
    }
  }
  return $gated
}

proc branch_sinks {branch} {
  set root_net [[[dict get $::branch_roots $branch] findITerm X] getNet]
  set sinks {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set instance [$pin getInst]
      set master [$instance getMaster]
      if {[string match *clkbuf* [$master getName]] && [$instance findITerm X] ne "NULL"} {
        # The tree builder's dummy loads drive nothing
        if {[[$instance findITerm X] getNet] ne "NULL"} {
          lappend nets [[$instance findITerm X] getNet]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

proc strip_register_mean {} {
  return [expr {[mean [sink_arrivals $::strip_pins]] + $::strip_clock_insertion}]
}

proc branch_mean {branch} {
  set sinks [branch_sinks $branch]
  if {$branch eq "sram"} {
    set sinks [concat $sinks [gated_pins $sinks]]
  }
  return [mean [sink_arrivals $sinks]]
}

proc branch_latest {branch} {
  return [tcl::mathfunc::max {*}[sink_arrivals [branch_sinks $branch]]]
}

proc add_delay {branch} {
  set root [dict get $::branch_roots $branch]
  set input_net [[$root findITerm A] getNet]
  lassign [$root getLocation] x y
  set index [llength [lsearch -all -glob [lmap instance [[ord::get_db_block] getInsts] {$instance getName}] clock_${branch}_delay_*]]
  set net [clock_buffer_at clock_${branch}_delay_$index [microns $x] [microns $y] $input_net $::delay_buffer]
  move_pins [list [$root findITerm A]] $net
  join_regions [list [[ord::get_db_block] findInst clock_${branch}_delay_$index]]
  estimate_parasitics -placement
}

set balance_report [open $reports_dir/4_cts_balance.rpt w]
proc report_balance {stage} {
  set line [format "%-8s strips %.3f (pins %s)" $stage [strip_register_mean] \
    [join [lmap value [sink_arrivals $::strip_pins] {format %.3f $value}] " "]]
  foreach branch $::branches {
    append line [format ", %s mean %.3f latest %.3f" $branch [branch_mean $branch] [branch_latest $branch]]
  }
  puts $::balance_report $line
  utl::info FLW 123 $line
}
report_balance built

set delay_limit 40
set target [strip_register_mean]
foreach branch [lsearch -all -inline -not $branches vis] {
  for {set count 0} {[branch_mean $branch] < $target - 0.06 && $count < $delay_limit} {incr count} {
    add_delay $branch
  }
}
set vis_target [expr {min($target - $vis_lead, $vis_limit)}]
for {set count 0} {[branch_latest vis] < $vis_target - 0.06 && $count < $delay_limit} {incr count} {
  add_delay vis
}
report_balance balanced
close $balance_report
utl::teeFileBegin $reports_dir/4_cts_paths.rpt
foreach pin [list u_strip0/row_a_data[0] u_strip3/row_a_data[0]] {
  report_checks -to [get_pins $pin] -path_delay max -format full_clock_expanded -fields {cap slew} -digits 3
}
utl::teeFileEnd
