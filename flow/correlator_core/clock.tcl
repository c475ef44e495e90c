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

# A clock buffer at a point, on the row grid, driving a new net named after it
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
  # The net takes a name of its own: in the netlist an instance and a net of
  # one module may not share a name.
  set output_net [odb::dbNet_create $block ${name}_out]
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
# into the four strip clock pins, the SRAM branch (the macros' clock pins),
# the gate branch (the clock gates of the SRAM capture flops, whose gated
# flops are clocked a gate delay after them), the vis_* output flops and the
# remaining top registers.
set core_port_buffer [port_load core_clk]
set core_net [[$core_port_buffer findITerm X] getNet]
set strip_pins {}
set sram_pins {}
set gate_pins {}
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
  } elseif {$master eq $sram_master} {
    lappend sram_pins $pin
  } elseif {[string match *sdlclkp* $master]} {
    lappend gate_pins $pin
  } elseif {[regexp {^vis_(data|baseline|last|valid)} [string map {\\ ""} [$instance getName]]]} {
    lappend vis_pins $pin
  } else {
    lappend leaf_pins $pin
  }
}
set strip_pins [lsort -command {apply {{a b} {expr {[lindex [pin_point $b] 1] > [lindex [pin_point $a] 1] ? 1 : -1}}}} $strip_pins]
utl::info FLW 121 "core_clk sinks: [llength $strip_pins] strips, [llength $sram_pins] SRAM clock pins,\
  [llength $gate_pins] clock gates, [llength $vis_pins] vis_* flops, [llength $leaf_pins] other top registers"
if {[llength $strip_pins] != 4 || [llength $vis_pins] == 0} {
  utl::error FLW 122 "expected four strip clock pins and the vis_* flops on core_clk"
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

# SRAM BLOCK
# The SRAMs stand in two columns of four, and their clock pins, read ports and
# capture flops face the horizontal channels between the rows and along the
# core's top and bottom edges. A sink inside the block belongs to the channel
# nearest to it in y, and each channel gets trees of its own, so that no leaf
# net runs round a macro.
set sram_boxes [lmap pin $sram_pins {[$pin getInst] getBBox}]
set sram_block_right [microns [tcl::mathfunc::max {*}[lmap box $sram_boxes {$box xMax}]]]
set sram_edges [lsort -real -unique [concat \
  [lmap box $sram_boxes {microns [$box yMin]}] [lmap box $sram_boxes {microns [$box yMax]}]]]
set channel_ys [list [expr {([microns [[$block_db getCoreArea] yMin]] + [lindex $sram_edges 0]) / 2}]]
for {set index 1} {$index < [llength $sram_edges] - 1} {incr index 2} {
  lappend channel_ys [expr {([lindex $sram_edges $index] + [lindex $sram_edges [expr {$index + 1}]]) / 2}]
}
lappend channel_ys [expr {([lindex $sram_edges end] + [microns [[$block_db getCoreArea] yMax]]) / 2}]

# The gap between the two SRAM columns, from the macros' own edges
set column_lefts [lsort -real -unique [lmap box $sram_boxes {microns [$box xMin]}]]
set west_column_right [microns [tcl::mathfunc::max {*}[lmap box $sram_boxes \
  {expr {[microns [$box xMin]] == [lindex $column_lefts 0] ? [$box xMax] : [continue]}}]]]
set gap_middle_x [expr {($west_column_right + [lindex $column_lefts end]) / 2}]
utl::info FLW 126 "SRAM block channels at y [join [lmap y $channel_ys {format %.1f $y}] {, }] um,\
  column gap at x [format %.1f $gap_middle_x] um"

proc nearest_channel {y} {
  set best 0
  for {set index 1} {$index < [llength $::channel_ys]} {incr index} {
    if {abs([lindex $::channel_ys $index] - $y) < abs([lindex $::channel_ys $best] - $y)} {
      set best $index
    }
  }
  return $best
}

# CAPTURE FLOP GATES
# Each SRAM read port's 32 capture flops stand along the macro's pin face,
# about 200 um of it, behind one clock gate. Driven by the gate alone, those
# leaf nets had up to 419 ps of slew at tt. The gate moves to the middle of its
# flops, and each run of gated_leaf_size flops along the face gets its own
# leaf buffer.
set gated_leaf_size 8
set gated_leaf_buffer ${cell_library}__clkbuf_4
set gate_index 0
foreach pin $gate_pins {
  set gate [$pin getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set flops [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  set flops [lsort -real -index 0 [lmap flop $flops {list {*}[pin_point $flop] $flop}]]
  lassign [sink_centre [lmap flop $flops {lindex $flop 2}]] centre_x centre_y
  set x [expr {round($centre_x / $site_width) * $site_width}]
  set y [expr {round($centre_y / $row_height) * $row_height}]
  $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  for {set first 0} {$first < [llength $flops]} {incr first $gated_leaf_size} {
    set run [lmap flop [lrange $flops $first [expr {$first + $gated_leaf_size - 1}]] {lindex $flop 2}]
    lassign [sink_centre $run] run_x run_y
    set leaf_net [clock_buffer_at clock_gated_leaf_${gate_index}_[expr {$first / $gated_leaf_size}] \
      $run_x $run_y $gated_net $gated_leaf_buffer]
    move_pins $run $leaf_net
  }
  incr gate_index
}

# SPINE
# From the southwest corner the trunk runs east in the channel under the SRAM
# block and north up the west band, beside the strip stack, to the stack's
# middle. The port buffer becomes a clock buffer and drives the first
# stretch.
# The trunk's repeaters stand up to trunk_pitch apart, which gives it two
# repeaters over its 2.1 mm. With one more, at 800 um, the strip clock pins
# were reached at 2.30 ns at ss (placement parasitics), which left no room
# under the skew limit once the strips' own 2.43 to 2.77 ns were added and the
# vis_* flops were held under 4.2 ns. The branch feeds are shorter and keep
# repeaters feed_pitch apart.
set trunk_pitch 1100.0
set feed_pitch 800.0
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
# few picoseconds, so the strips share every buffer of the top tree. The run
# is split in two halves, each driven by its own buffer at the spine's top
# from the same net: with one buffer on the whole run the strip clock pins
# had over 150 ps of slew at tt.
set strip_run_buffer [lindex [lmap pin [$spine_root_net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
set strip_run_source [[$strip_run_buffer findITerm A] getNet]
move_pins [lrange $strip_pins 0 1] $spine_root_net
move_pins [lrange $strip_pins 2 3] [clock_buffer_at clock_strip_lower $spine_x $spine_top $strip_run_source]

# The branches start from the net ahead of the last trunk buffer, which then
# drives the strip run alone. That net runs from the trunk's corner under the
# stack up to the spine's top. Each branch is fed from the end of it nearer to
# its sinks, so that it arrives early and is brought to the strips by delays,
# which can only add. The vis_* branch, which must stay early, and the east
# upper branch, whose sinks share the northeast corner with the vis_* flops,
# take their own buffers at the spine's top and run along the north band.
# The gate branch, whose flops sit a gate and a leaf buffer deeper than a
# buffer's, has a hub of its own on the trunk's first stretch, where it
# passes under the SRAM block's middle column, ahead of the trunk's first
# repeater. The hub drives the branch root in the block with no repeater
# between. From a hub at the spine's top, its flops came 0.47 ns after the
# goal on extracted wires (v8 trial), and fed from the branch net straight,
# it put the strips 0.22 ns later on placement estimates. The SRAM branch,
# the west upper half and the middle channels of the SRAM block share a hub
# at the spine's top. The north branch and the block's top channel share
# another. The south band, the lower halves of the west and east bands and
# the lower channels share a hub at the corner.
set last_trunk_buffer [$block_db findInst clock_trunk_[llength [lsearch -all -glob \
  [lmap instance [$block_db getInsts] {$instance getName}] clock_trunk_*]]]
set branch_source_net [[$last_trunk_buffer findITerm A] getNet]
set hub_nets [dict create \
  west [clock_buffer_at clock_west_hub $spine_x $spine_top $branch_source_net] \
  north [clock_buffer_at clock_north_hub $spine_x $spine_top $branch_source_net] \
  gates [clock_buffer_at clock_gates_hub $gap_middle_x $channel_y $trunk_net] \
  south [clock_buffer_at clock_south_hub $spine_x $channel_y $branch_source_net]]

# BRANCHES
# Each branch has a root buffer at the middle of its sinks, reached from its
# feed point by a line of repeaters, and the tree builder makes the tree
# below that root. The balancing delay goes in front of each root.
# The other top registers are split by band, and the tall west and east
# bands into halves above and below the stack's middle, so that each branch
# has a shallower tree than one over the whole die.
set stack_x0 [lindex [pin_point [lindex $strip_pins 0]] 0]
# The north and south branches take the registers beyond the stack's own
# edges. Measured 200 um from the outer strips' clock pins instead, the
# south bus registers of a narrower south band fell to the east branch.
set strip_boxes [lmap pin $strip_pins {[$pin getInst] getBBox}]
set stack_y1 [microns [tcl::mathfunc::max {*}[lmap box $strip_boxes {$box yMax}]]]
set stack_y0 [microns [tcl::mathfunc::min {*}[lmap box $strip_boxes {$box yMin}]]]
set band_pins [dict create]
for {set index 0} {$index < [llength $channel_ys]} {incr index} {
  dict set band_pins channel_$index {}
}
foreach band {west_upper west_lower north east_upper east_lower south} {
  dict set band_pins $band {}
}
foreach pin $leaf_pins {
  lassign [pin_point $pin] x y
  set half [expr {$y > $spine_top ? "upper" : "lower"}]
  if {$x < $sram_block_right + $macro_halo} {
    dict lappend band_pins channel_[nearest_channel $y] $pin
  } elseif {$x < $stack_x0} {
    dict lappend band_pins west_$half $pin
  } elseif {$y > $stack_y1} {
    dict lappend band_pins north $pin
  } elseif {$y < $stack_y0} {
    dict lappend band_pins south $pin
  } else {
    dict lappend band_pins east_$half $pin
  }
}
# A band with no registers gets no branch
dict for {band pins} $band_pins {
  if {[llength $pins] == 0} {
    utl::info FLW 155 "clock branch $band has no sinks and is left out"
    dict unset band_pins $band
  }
}
set branches [list sram gates vis {*}[dict keys $band_pins]]
set branch_roots [dict create]
set north_y [expr {([lindex $strip_ys 0] + [microns [$core_box yMax]]) / 2 + 60.0}]
foreach {branch pins} [list sram $sram_pins gates $gate_pins vis $vis_pins {*}$band_pins] {
  if {[llength $pins] == 0} {
    utl::error FLW 127 "clock branch $branch has no sinks"
  }
  lassign [sink_centre $pins] centre_x centre_y
  if {[regexp {^channel_(\d+)$} $branch -> channel]} {
    # Along the west band to the channel, then along the channel, where the
    # root stands
    set feed_y [lindex $channel_ys $channel]
    set centre_y $feed_y
    set hub_y [expr {$feed_y < $spine_top / 2 ? $channel_y : $spine_top}]
    set points [list [list $spine_x $hub_y] [list $spine_x $feed_y] [list $centre_x $feed_y] [list $centre_x $centre_y]]
  } elseif {$branch in {vis north east_upper}} {
    # Up the spine and along the north band
    set points [list [list $spine_x $spine_top] [list $spine_x $north_y] [list $centre_x $north_y] [list $centre_x $centre_y]]
  } elseif {$branch in {south east_lower west_lower}} {
    # Along the channel under the stack and the SRAM block
    set points [list [list $spine_x $channel_y] [list $centre_x $channel_y] [list $centre_x $centre_y]]
  } else {
    # West from the spine's top at the stack's middle
    set points [list [list $spine_x $spine_top] [list $centre_x $spine_top] [list $centre_x $centre_y]]
  }
  if {$branch in {vis east_upper}} {
    set feed_source $branch_source_net
  } elseif {$branch eq "gates"} {
    set feed_source [dict get $hub_nets gates]
  } elseif {$branch eq "channel_[expr {[llength $channel_ys] - 1}]"} {
    set feed_source [dict get $hub_nets north]
  } elseif {[string match channel_* $branch]} {
    set feed_source [dict get $hub_nets [expr {$hub_y == $channel_y ? "south" : "west"}]]
  } elseif {$branch in {sram west_upper}} {
    set feed_source [dict get $hub_nets west]
  } elseif {$branch eq "north"} {
    set feed_source [dict get $hub_nets north]
  } else {
    set feed_source [dict get $hub_nets south]
  }
  # The SRAM and gate roots take their hub's net straight, without repeaters
  set feed_net [expr {$branch in {sram gates} ? $feed_source :
    [buffered_line clock_${branch}_feed $points $feed_source $feed_pitch]}]
  set branch_net [clock_buffer_at clock_${branch}_root $centre_x $centre_y $feed_net]
  move_pins $pins $branch_net
  dict set branch_roots $branch [$block_db findInst clock_${branch}_root]
}

# SRAM AND GATE BRANCHES
# The SRAM clock pins and the capture flop gates stand on the channel faces,
# up to 960 um apart along a channel. With one tree over the whole block, the
# tree builder drove eight SRAM clock pins from one buffer round the macros,
# 0.77 ns of slew at tt. These two branches are built by hand instead. The
# branch root in the block's middle column drives a buffer for the channels
# above it and one for the rest, each in that column at the middle of its
# channels, and these drive one buffer at the middle of each channel, which
# drives the pins of its own channel along the channel alone. With one root
# driving all five channel buffers, its extracted load was 0.64 pF in the
# crowded middle column, with 0.94 ns of slew at ss (v7 trial).
foreach branch {sram gates} {
  set root [dict get $branch_roots $branch]
  set root_net [[$root findITerm X] getNet]
  lassign [pin_point [$root findITerm X]] root_x root_y
  set channel_pins [dict create]
  foreach pin [$root_net getITerms] {
    if {[$pin isInputSignal]} {
      dict lappend channel_pins [nearest_channel [lindex [pin_point $pin] 1]] $pin
    }
  }
  # Channels more than 60 um above the root form the upper half
  set halves [dict create]
  foreach channel [dict keys $channel_pins] {
    dict lappend halves [expr {[lindex $channel_ys $channel] > $root_y + 60.0 ? "upper" : "lower"}] $channel
  }
  # Each channel's buffer stands in the column gap, where the wires to both
  # columns' pins part. Only a channel whose sinks all lie in one column gets
  # its buffer at their middle instead. Placed at the middle of the east
  # column, every channel's clock nets met on one gcell column with met3 as
  # their only horizontal layer, and the read channel of rows 0 and 1
  # overflowed there in global routing.
  dict for {half channels} $halves {
    set half_y [expr {[tcl::mathop::+ {*}[lmap channel $channels {lindex $channel_ys $channel}]] / [llength $channels]}]
    set half_net [clock_buffer_at clock_${branch}_${half} $gap_middle_x $half_y $root_net]
    foreach channel $channels {
      set pins [dict get $channel_pins $channel]
      set pin_xs [lmap pin $pins {lindex [pin_point $pin] 0}]
      set channel_x $gap_middle_x
      if {[tcl::mathfunc::max {*}$pin_xs] < $gap_middle_x || [tcl::mathfunc::min {*}$pin_xs] > $gap_middle_x} {
        set channel_x [lindex [sink_centre $pins] 0]
      }
      utl::info FLW 154 [format "%s channel %d: %d sinks, buffer at x %.1f um" $branch $channel [llength $pins] $channel_x]
      move_pins $pins [clock_buffer_at clock_${branch}_channel_$channel \
        $channel_x [lindex $channel_ys $channel] $half_net]
    }
  }
}

# The ring_clk registers get a root buffer at their middle, since the tree
# builder leaves a net alone that a clock buffer already drives, and the port
# buffer then drove all 128 registers itself.
set ring_port_buffer [port_load ring_clk]
$ring_port_buffer swapMaster [[ord::get_db] findMaster ${cell_library}__clkbuf_8]
set ring_port_net [[$ring_port_buffer findITerm X] getNet]
set ring_pins [lmap pin [$ring_port_net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
lassign [sink_centre $ring_pins] centre_x centre_y
set ring_net [clock_buffer_at clock_ring_root $centre_x $centre_y $ring_port_net]
move_pins $ring_pins $ring_net

# TREES
set branch_nets [lmap branch $branches {expr {$branch in {sram gates} ? [continue] :
  [[[[dict get $branch_roots $branch] findITerm X] getNet] getName]}}]
# The tree builder's own cluster size and diameter, as in the strip: with
# clusters of 25 sinks up to 80 um across, the leaf nets of the SRAM block ran
# round the macros and 536 of its clock pins had over 150 ps of slew at tt.
clock_tree_synthesis -root_buf ${cell_library}__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets \
  -clk_nets [concat $branch_nets [list [$ring_net getName]]]

# LEAF NETS
# The tree builder hangs scattered registers on a buffer above the leaves: in
# the v8 trial one net of the channel 3 tree drove 14 aligner registers over
# 416 x 142 um, 192 ps of slew at tt, and such registers came a level early
# (dump_shift[2]_reg in every trial). Where the registers on such a net
# spread over more than leaf_span, they are split by leaf_span square: the
# square nearest the net's driver stays on it, and each other square gets a
# copy of the driver at its registers' middle, fed from the driver's own
# input, so that no register is clocked a level deeper than the tree built
# it. A leaf buffer below the driver for each square (4bf61f6, v9 trial) put
# 69 buffers in and made the channel 3 tree the latest branch at 4.819 ns
# extracted, against 4.381 ns without them (v8 trial).
# A square stays on the driver only where its registers' middle lies within
# leaf_span of the driver: in trial v13 the tree's buffer clkbuf_4_14__f of
# the channel 4 tree stood at the macro's west face and drove three registers
# of one square 625 um away, across station 1's macro, 187 ps of slew at tt on
# 13 pins with its neighbours. The leaf buffers stand at their clusters'
# middles and stay whole: splitting those that spread over 200 um as well
# (trial v14) made 75 copies and put the north branch 0.2 ns later on
# placement estimates.
# A leaf whose registers spread over more than leaf_split_span is split all
# the same. In the release 1.3 base the tree builder put station 4's
# read_address[6] and [7] registers on one leaf net with three link_data_q
# registers 440 um west of them (458 um across its registers), and their
# clock pins saw 218 and 193 ps of slew at tt against the 150 ps limit
# (review row C24). Three leaf nets of that tree spread over 300 um and 11
# over 200 um. On a leaf, the square nearest the driver stays on it however
# far it lies, so that the leaf buffer keeps a load.
set leaf_span 100.0
set leaf_split_span 300.0
set leaf_splits 0
set leaf_index 0
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers {}
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    if {[$pin isOutputSignal]} {
      set driver $instance
    } elseif {[$pin isInputSignal] && ![string match clkload* [$instance getName]] &&
        [$instance findITerm X] eq "NULL" && [$instance findITerm GCLK] eq "NULL" && ![[$instance getMaster] isBlock]} {
      lappend registers $pin
    }
  }
  if {$driver eq "" || ![string match clkbuf_* [$driver getName]] || [llength $registers] < 1} {
    continue
  }
  set leaf [string match clkbuf_leaf_* [$driver getName]]
  set xs [lmap pin $registers {lindex [pin_point $pin] 0}]
  set ys [lmap pin $registers {lindex [pin_point $pin] 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [pin_point [$driver findITerm X]] driver_x driver_y
  lassign [sink_centre $registers] centre_x centre_y
  if {$leaf && $spread <= $leaf_split_span} {
    continue
  }
  if {!$leaf && $spread <= $leaf_span && abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $leaf_span} {
    continue
  }
  set runs [dict create]
  foreach pin $registers {
    lassign [pin_point $pin] x y
    dict lappend runs "[expr {int(floor($x / $leaf_span))}] [expr {int(floor($y / $leaf_span))}]" $pin
  }
  set kept ""
  set kept_distance ""
  dict for {square run} $runs {
    lassign [sink_centre $run] run_x run_y
    set distance [expr {abs($run_x - $driver_x) + abs($run_y - $driver_y)}]
    if {($leaf || $distance <= $leaf_span) && ($kept eq "" || $distance < $kept_distance)} {
      set kept $square
      set kept_distance $distance
    }
  }
  if {$leaf} {
    utl::info FLW 129 "leaf net [$net getName] spreads over [format %.0f $spread] um: split into\
      [dict size $runs] squares"
    incr leaf_splits
  }
  set input_net [[$driver findITerm A] getNet]
  set master [[$driver getMaster] getName]
  dict for {square run} $runs {
    if {$square eq $kept} {
      continue
    }
    lassign [sink_centre $run] run_x run_y
    move_pins $run [clock_buffer_at clock_split_$leaf_index $run_x $run_y $input_net $master]
    incr leaf_index
  }
}
utl::info FLW 128 "$leaf_index copies of tree buffers for registers spread above the leaves\
  or over more than $leaf_split_span um of a leaf ($leaf_splits leaf nets)"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Arrivals are read at ss. A strip's registers are clocked about
# strip_clock_insertion after its clock pin (mean over the routed strip's
# registers at ss). The remaining top registers, the SRAM clock pins and the
# flops behind the SRAM clock gates are brought to the strips' mean by delay
# buffers in front of their branch roots. The vis_* flops are held early,
# vis_lead ahead of that mean, and never past vis_limit, since their outputs
# are timed from the core_clk port.
#
# The balance is set on placement estimates, and the ECO round on the routed
# database sets it again on extracted wires. At adb8017 the extracted branch
# means came out 0.13 to 0.43 ns earlier than the placement estimates, all in
# the same direction, while the tree step's own global route had put the SRAM
# branch 0.13 ns later and moved the vis_* branch the wrong way by 0.6 ns, so
# the global-route correction is no longer made.
set strip_clock_insertion 2.45
set vis_lead 0.25
# The specification allows the vis_* flops 4.2 ns at ss, and the tree aims
# 0.2 ns under that bound.
set vis_limit 4.0
set tolerance 0.06
set delay_limit 40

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

# Clock pins of the registers behind clock gates
proc gated_pins {pins} {
  set gated {}
  foreach pin $pins {
    set gate [$pin getInst]
    if {[$gate findITerm GCLK] eq "NULL"} {
      continue
    }
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set output [[$load getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        } else {
          lappend gated $load
        }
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
      if {[string match clkload* [$instance getName]]} {
        continue
      }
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
  # The gate branch is judged by the flops behind its gates
  if {$branch eq "gates"} {
    return [gated_pins $sinks]
  }
  return $sinks
}

# Mean and latest arrival of each branch, and the strips' pin arrivals
proc measure {} {
  set figures [dict create strip_pins [sink_arrivals $::strip_pins]]
  foreach branch $::branches {
    set arrivals [sink_arrivals [branch_sinks $branch]]
    dict set figures $branch [list [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals]]
  }
  return $figures
}

set balance_report [open $reports_dir/4_cts_balance.rpt w]
puts $balance_report "# ns at ss: strip pins, strip registers (pin mean + $strip_clock_insertion),\
  then mean, latest and earliest of each branch"
proc report_balance {stage figures} {
  set pins [dict get $figures strip_pins]
  set line [format "%-28s strip pins %s, strip registers %.3f" $stage \
    [join [lmap value $pins {format %.3f $value}] " "] [expr {[mean $pins] + $::strip_clock_insertion}]]
  foreach branch $::branches {
    lassign [dict get $figures $branch] branch_mean latest earliest
    append line [format ", %s %.3f %.3f %.3f" $branch $branch_mean $latest $earliest]
  }
  puts $::balance_report $line
  utl::info FLW 123 $line
}

set placed [measure]
report_balance "built, placement" $placed

# Targets on the placement estimate. The vis_* branch is judged by its latest
# flop, the others by their mean.
set target [expr {[mean [dict get $placed strip_pins]] + $strip_clock_insertion}]
set vis_target [expr {min($target - $vis_lead, $vis_limit)}]
# Sign-off holds each register on a port path within 0.5 ns of the mean of
# the top's registers, the vis_* flops among them, so the top's branches aim
# no more than port_spread after the vis_* flops.
set port_spread 0.35
set target [expr {min($target, $vis_target + $port_spread)}]
# The ECO round can only add delay, so the tree aims early_margin before the
# goal. At the v7 and v8 trials the extracted branch means fell from 0.36 ns
# before to 0.24 ns after their placement estimates, the gate branch's the
# latest.
set early_margin 0.3
set target [expr {$target - $early_margin}]
set goals [dict create]
foreach branch $branches {
  set field [expr {$branch eq "vis" ? 1 : 0}]
  dict set goals $branch [list $field [expr {$branch eq "vis" ? $vis_target : $target}]]
}

proc add_delays {branch count} {
  set root [dict get $::branch_roots $branch]
  lassign [$root getLocation] x y
  for {set added 0} {$added < $count} {incr added} {
    set input_net [[$root findITerm A] getNet]
    set index [llength [lsearch -all -glob [lmap instance [[ord::get_db_block] getInsts] {$instance getName}] clock_${branch}_delay_*]]
    set net [clock_buffer_at clock_${branch}_delay_$index [microns $x] [microns $y] $input_net $::delay_buffer]
    move_pins [list [$root findITerm A]] $net
  }
}

# Each round adds delays to every branch short of its goal, and one estimate
# serves the round. After a branch's first delay, its step is known and the
# next round adds as many as fit below the goal.
set steps [dict create]
set delay_counts [dict create]
foreach branch $branches {
  dict set delay_counts $branch 0
}
set current $placed
for {set round 0} {$round < $delay_limit} {incr round} {
  set added [dict create]
  foreach branch $branches {
    lassign [dict get $goals $branch] field goal
    set value [lindex [dict get $current $branch] $field]
    if {$value >= $goal - $tolerance || [dict get $delay_counts $branch] >= $delay_limit} {
      continue
    }
    set count 1
    if {[dict exists $steps $branch] && [dict get $steps $branch] > 0.01} {
      set count [expr {max(1, int(($goal - $value) / [dict get $steps $branch]))}]
    }
    set count [expr {min($count, $delay_limit - [dict get $delay_counts $branch])}]
    add_delays $branch $count
    dict incr delay_counts $branch $count
    dict set added $branch [list $value $count]
  }
  if {[dict size $added] == 0} {
    break
  }
  estimate_parasitics -placement
  set current [measure]
  dict for {branch change} $added {
    lassign $change before count
    lassign [dict get $goals $branch] field
    dict set steps $branch [expr {([lindex [dict get $current $branch] $field] - $before) / $count}]
  }
}
puts $balance_report "delays: [join [lmap branch $branches {string cat $branch " " [dict get $delay_counts $branch]}] {, }]"
report_balance "balanced, placement" $current
close $balance_report
estimate_parasitics -placement

utl::teeFileBegin $reports_dir/4_cts_paths.rpt
foreach pin [list u_strip0/row_a_data[0] u_strip3/row_a_data[0]] {
  report_checks -to [get_pins $pin] -path_delay max -format full_clock_expanded -fields {cap slew} -digits 3
}
utl::teeFileEnd
