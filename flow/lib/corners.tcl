# SLOW AND FAST CORNERS
# Stages from the clock tree on time the slow corner with the kit's max
# extraction rules and the fast corner with its min rules. Hold is repaired
# at both. Macros with one timing view use it at both corners, unless the
# setup lists the views per corner in macro_corner_liberty_files.
set corner_views [dict create \
  slow [list $slow_liberty $extraction_rules_max] \
  fast [list $fast_liberty $extraction_rules_min]]

proc set_corner_parasitics {corner rules_file} {
  set tables [read_extraction_tables $rules_file]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set level [$layer getRoutingLevel]
    if {![dict exists $tables [list $level OVER]]} {
      continue
    }
    set width [ord::dbu_to_microns [$layer getWidth]]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    lassign [interpolate_row [dict get $tables [list $level OVER]] [expr {$pitch - $width}]] coupling ground
    set resistance [lindex [lindex [dict get $tables [list $level RESOVER]] 0] 3]
    set_layer_rc -corner $corner -layer [$layer getName] -resistance $resistance \
      -capacitance [expr {2 * $coupling + $ground}]
  }
  dict for {cut ohms} $::via_resistance_ohms {
    set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
  }
  set_wire_rc -corner $corner -signal -layers $::signal_estimate_layers
  set_wire_rc -corner $corner -clock -layers $::clock_estimate_layers
}

# Opens a stage with both corners and its parasitics, and reads the mode's
# constraints against the built clock tree when one exists.
proc open_corner_stage {database {clock_tree_built 1}} {
  define_corners {*}[dict keys $::corner_views]
  dict for {corner views} $::corner_views {
    read_liberty -corner $corner [lindex $views 0]
    set macro_views $::macro_liberty_files
    if {[info exists ::macro_corner_liberty_files]} {
      set macro_views [dict get $::macro_corner_liberty_files $corner]
    }
    foreach view $macro_views {
      read_liberty -corner $corner $view
    }
  }
  read_db $::build_dir/$database
  dict for {corner views} $::corner_views {
    set_corner_parasitics $corner [lindex $views 1]
  }
  set ::clock_tree_built $clock_tree_built
  read_mode_constraints $::placement_mode
  set_dont_use $::dont_use_cells
}

proc report_corner_timing {stage} {
  utl::teeFileBegin $::reports_dir/${stage}_corners.rpt
  report_tns
  report_tns -min
  foreach corner [dict keys $::corner_views] {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -digits 3
    report_clock_skew -setup -scenes $corner
    report_clock_latency -scenes $corner
  }
  utl::teeFileEnd
}
