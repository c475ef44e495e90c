source flow/lib/common.tcl

set view $::env(VIEW)
set view_source $::env(VIEW_SOURCE)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
regexp {^(\d+)_} [file tail $view_source] -> source_stage

# ABSTRACT
# The block routes its signals on every layer up to its top routing layer, so
# the abstract blocks those layers over the whole outline at every stage. A
# view taken before routing then promises the parent no more room than the
# routed block will leave.
if {$view eq "lef"} {
  read_db $build_dir/$view_source
  set block_db [ord::get_db_block]
  set die [$block_db getDieArea]
  set technology [ord::get_db_tech]
  set top_level [[$technology findLayer [lindex $signal_layers end]] getRoutingLevel]
  foreach layer [$technology getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block_db $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $views_dir/$block.lef

  # ANTENNA VALUES
  # The abstract states no antenna values of its own, and the parent's check
  # reads no metal inside the block. Each pin gets values that make the
  # parent's check and repair judge the parent's metal as the built layout
  # will: the block's metal, its gates and its drivers counted as they join
  # the pin's net layer by layer. The parent's antenna check across the
  # block's edge (make check-antennas-flat) judges the laid result.
  #
  # Gate: an input pin's gate area is that of the cells that it drives inside
  # the block, diodes left out since they have no gate, less what the block's
  # own metal on the pin's net takes of the limit. On each layer from the
  # pin's up, the parent's metal and the block's join the same gates, so the
  # parent may add only what the block leaves below the limit:
  #   stated area = gate area - (block's side area on the layer) / limit,
  # the least over the metal layers and, with the cut limit, the cut layers.
  # Metal is summed shape by shape, so overlaps count twice and the area
  # stated is, if anything, too small.
  #
  # Diffusion: an output pin's diffusion area is that of the cell that drives
  # it, stated only where the block's wiring of the net stays on the pin's
  # layer and below. A driver joined only through a higher metal protects no
  # metal made before that one, and the parent's check would count it on
  # every layer, so such a pin states none.
  set antenna_areas [dict create]
  set handle [open $cell_lef]
  set master ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
      dict set antenna_areas $master/$pin $kind [expr {[dict exists $antenna_areas $master/$pin $kind] ?
        [dict get $antenna_areas $master/$pin $kind] + $area : $area}]
    }
  }
  close $handle

  # Thickness and the no-diffusion limits of each layer, from the technology
  # LEF: side area over gate area on metal, cut area over gate area on cuts
  set layer_thickness [dict create]
  set layer_limit [dict create]
  set handle [open $technology_lef]
  set layer_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} {
    } elseif {[regexp {^\s*THICKNESS\s+([0-9.]+)} $line -> value]} {
      dict set layer_thickness $layer_name $value
    } elseif {[regexp {^\s*ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s+\(\s*\(\s*0\s+([0-9.]+)\s*\)} $line -> side value]} {
      dict set layer_limit $layer_name $value
    }
  }
  close $handle
  set block_top_layer [$technology findLayer [lindex $signal_layers end]]
  foreach layer [$technology getLayers] {
    if {[$layer getNumber] > [$block_top_layer getNumber] + 1} {
      break
    }
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 &&
        (![dict exists $layer_thickness $name] || ![dict exists $layer_limit $name])} {
      utl::error FLW 329 "$technology_lef gives layer $name no thickness or no antenna limit"
    }
    if {[$layer getType] eq "CUT" && [$layer getNumber] > 1 && ![dict exists $layer_limit $name]} {
      utl::error FLW 330 "$technology_lef gives cut layer $name no antenna limit"
    }
  }

  proc pin_area {areas pin kind} {
    set key "[[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]"
    return [expr {[dict exists $areas $key $kind] ? [dict get $areas $key $kind] : 0.0}]
  }
  # The antenna area of one shape: side area on metal, area on a cut
  proc add_shape {totals_name layer box_width box_height} {
    upvar $totals_name totals
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
      set area [expr {2.0 * ($box_width + $box_height) * [dict get $::layer_thickness $name]}]
    } elseif {[$layer getType] eq "CUT"} {
      set area [expr {$box_width * $box_height}]
    } else {
      return
    }
    if {[dict exists $totals $name]} {
      set area [expr {[dict get $totals $name] + $area}]
    }
    dict set totals $name $area
  }
  set units [expr {double([$block_db getDbUnitsPerMicron])}]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]

  set pin_statements [dict create]
  set figures [dict create stated 0 reduced 0 floor 0 undriven 0]
  set least_fraction 1.0
  foreach port [$block_db getBTerms] {
    if {[$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set gate_area 0.0
    set diff_area 0.0
    set sinks 0
    foreach pin [$net getITerms] {
      if {[[[$pin getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[$pin isInputSignal]} {
        incr sinks
        set gate_area [expr {$gate_area + [pin_area $antenna_areas $pin GATE]}]
      } elseif {[$pin isOutputSignal]} {
        set diff_area [expr {$diff_area + [pin_area $antenna_areas $pin DIFF]}]
      }
    }
    # An input that the block leaves unread drives no gate and needs no value
    if {[$port getIoType] eq "INPUT" && $sinks > 0 && $gate_area == 0.0} {
      utl::error FLW 62 "input [$port getName] drives no gate with an antenna area in $cell_lef"
    }
    if {[$port getIoType] eq "OUTPUT" && $diff_area == 0.0} {
      utl::error FLW 63 "output [$port getName] has no driver with a diffusion area in $cell_lef"
    }

    # The block's metal and cuts on the net, and the pin's own shapes
    set totals [dict create]
    set pin_level 0
    foreach bpin [$port getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set pin_level [expr {max($pin_level, [$layer getNumber])}]
        add_shape totals $layer [expr {[$box getDX] / $units}] [expr {[$box getDY] / $units}]
      }
    }
    if {$pin_level == 0} {
      utl::error FLW 326 "pin [$port getName] has no shape"
    }
    set wire_top_level 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            set boxes [$via getBoxes]
          } else {
            set boxes [list $shape]
          }
          foreach box $boxes {
            set layer [$box getTechLayer]
            set wire_top_level [expr {max($wire_top_level, [$layer getNumber])}]
            add_shape totals $layer [expr {[$box getDX] / $units}] [expr {[$box getDY] / $units}]
          }
        }
      }
    } elseif {$source_stage >= 5 && [llength [$net getITerms]] > 0} {
      utl::error FLW 327 "net [$net getName] of pin [$port getName] has no wiring in a routed block"
    }

    set statements ""
    if {$gate_area > 0.0} {
      # The least that the parent may add over the block's metal, as a fraction
      # of the gate's limit, on each layer from the pin's up
      set fraction 1.0
      dict for {name area} $totals {
        set layer [$technology findLayer $name]
        if {[$layer getNumber] < $pin_level} {
          continue
        }
        set fraction [expr {min($fraction, 1.0 - $area / ([dict get $layer_limit $name] * $gate_area))}]
      }
      set least_fraction [expr {min($least_fraction, $fraction)}]
      # Where the block's metal alone is at the limit, the pin states a
      # twentieth of its gate, and the parent protects it at once
      if {$fraction < 0.05} {
        set fraction 0.05
        dict incr figures floor
      }
      if {$fraction < 1.0} {
        dict incr figures reduced
      }
      append statements [format "    ANTENNAGATEAREA %.6f ;\n" [expr {$gate_area * $fraction}]]
    }
    if {$diff_area > 0.0} {
      if {$wire_top_level <= $pin_level} {
        append statements [format "    ANTENNADIFFAREA %.6f ;\n" $diff_area]
      } else {
        dict incr figures undriven
      }
    }
    if {$statements ne ""} {
      dict incr figures stated
    }
    dict set pin_statements [$port getName] $statements
  }
  utl::info FLW 328 [format "antenna values: %d pins stated, %d gate areas reduced for the block's metal (least fraction left %.3f, %d at the floor), %d outputs whose driver joins above the pin's layer stated without diffusion" \
    [dict get $figures stated] [dict get $figures reduced] $least_fraction [dict get $figures floor] [dict get $figures undriven]]
  set handle [open $views_dir/$block.lef]
  set text [read $handle]
  close $handle
  set lines {}
  set added 0
  foreach line [split $text "\n"] {
    lappend lines $line
    if {[regexp {^\s+PIN\s+(\S+)} $line -> name] && [dict exists $pin_statements $name]} {
      set statements [string trimright [dict get $pin_statements $name] "\n"]
      if {$statements ne ""} {
        lappend lines $statements
        incr added
      }
    }
  }
  if {$added != [llength [lsearch -all -not [dict values $pin_statements] ""]]} {
    utl::error FLW 64 "antenna values went to $added pins of the abstract, expected\
      [llength [lsearch -all -not [dict values $pin_statements] ""]]"
  }
  set handle [open $views_dir/$block.lef w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  utl::info FLW 65 "antenna values on $added pins of the abstract"
  exit
}

# CORNERS
set corner_liberty [dict create slow $slow_liberty typical $typical_liberty fast $fast_liberty]
set corner_rules [dict create \
  slow $extraction_rules_max \
  typical $kit_root/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  fast $extraction_rules_min]

# A level with macros times each by its own view at the corner. A corner that
# the setup leaves out stops the run rather than take another corner's views.
proc macro_liberty {corner} {
  if {[llength $::macro_liberty_files] == 0} {
    return {}
  }
  if {![info exists ::macro_corner_liberty_files] || ![dict exists $::macro_corner_liberty_files $corner]} {
    utl::error FLW 66 "the setup lists no macro timing views for the $corner corner"
  }
  return [dict get $::macro_corner_liberty_files $corner]
}

# CONSTRAINTS VIEW
# The mode's constraints as sign-off reads them, written out with every object
# resolved: clocks propagated, and each port budget counted from the clock pin
# of the register nearest the mean arrival of its clock. All corners are
# loaded with their parasitics, so that this register is the one nearest the
# mean at every corner.
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  define_corners {*}[dict keys $corner_liberty]
  dict for {corner liberty} $corner_liberty {
    read_liberty -corner $corner $liberty
    foreach macro_view [macro_liberty $corner] {
      read_liberty -corner $corner $macro_view
    }
  }
  read_db $build_dir/$view_source
  dict for {corner liberty} $corner_liberty {
    regexp {__(\w+)\.lib$} $liberty -> corner_name
    read_spef -corner $corner $build_dir/[file rootname $view_source]_$corner_name.spef
  }

  set ::clock_tree_built 1
  read_mode_constraints $mode
  set_propagated_clock [all_clocks]
  set view_file $views_dir/${block}__$mode.sdc
  write_sdc -no_timestamp -digits 6 $view_file

  # A macro view that serves every corner is read once a corner, and
  # write_sdc repeats its derates for each copy. The repeats are dropped.
  set handle [open $view_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set seen [dict create]
  foreach line $lines {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
  }
  set handle [open $view_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  utl::info FLW 67 "wrote the $mode constraints of $block from $view_source"
  exit
}

# TIMING VIEW
# One corner is loaded per session. With several corners in one session the
# fast view takes the slow corner's clock-to-output and hides hold failures
# at the parent.
set liberty [dict get $corner_liberty $view]
regexp {__(\w+)\.lib$} $liberty -> corner_name

read_liberty $liberty
foreach macro_view [macro_liberty $view] {
  read_liberty $macro_view
}
read_db $build_dir/$view_source

# The parent adds its own driving cell, uncertainty and derates. Kept in the
# view, the driving cell would be counted into every arc from the clock port,
# and the uncertainty and derates would be counted twice.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_mode_constraints $placement_mode
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
unset_clock_uncertainty [all_clocks]
unset_timing_derate

# PARASITICS
if {$source_stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [dict get $corner_rules $view]

  # The extraction stays in the database until it is read back as SPEF
  set parasitics_file $views_dir/${block}__$view.spef
  write_spef $parasitics_file
  read_spef $parasitics_file
  file delete $parasitics_file
} else {
  set_kit_parasitics
  estimate_parasitics -placement
}
if {$source_stage >= 4} {
  set_propagated_clock [all_clocks]
}

set view_file $views_dir/${block}__$corner_name.lib
write_timing_model -library_name ${block}__$corner_name -cell_name $block $view_file

# Supply pins belong to the abstract. The timing model lists them as plain
# inputs, so they are taken out of the view.
set handle [open $view_file]
set text [read $handle]
close $handle
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    regsub -all "\n\\s*pin\\(\"[$port getName]\"\\) \\{\[^{}\]*\\}" $text "" text
  }
}

# Before the block's tree is built, the timing model still times its clock
# net as propagated, and one unbuffered net to every register gives a clock
# tree path of many nanoseconds. The clock is ideal at that stage, at the
# parent too, so those arcs are taken out of a view from an earlier stage.
if {$source_stage < 4} {
  set tree_arc {\n\s*timing\(\) \{\s*timing_sense : \w+;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{[^{}]*\}\s*cell_fall\(scalar\) \{[^{}]*\}\s*\}}
  set removed [regsub -all $tree_arc $text "" text]
  if {$removed != 2 * [llength [all_clocks]] || [string match *_clock_tree_path* $text]} {
    utl::error FLW 61 "found $removed clock tree path arcs in $view_file, expected two a clock"
  }
}

set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 60 "wrote the $corner_name view of $block from $view_source"
