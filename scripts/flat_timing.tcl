source [file join [file dirname [info script]] read_flat_design.tcl]

# CONSTRAINTS
set clock_tree_built 1
read_sdc [require_file [required_environment CHECK_SDC]]
set_propagated_clock [all_clocks]
puts "MODE [file rootname [file tail $::env(CHECK_SDC)]]"

# WORST SLACK
foreach {label side} {SETUP max HOLD min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no constrained $label path"
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
  lassign $worst slack end
  puts [format "%s slack %.4f from %s to %s" $label $slack \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
report_tns -digits 4
report_tns -min -digits 4
report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# STREAM PATHS
# Each named stream is the paths through its pins (a port, or a pin of a block
# instance), and, where a sending instance is named, only those launched
# inside it. Two -through lists on one net match nothing, so the sending side
# is given by its registers instead. Hold and setup are reported at the worst
# endpoint, and the worst hold path in full.
proc stream_objects {pattern} {
  if {[string first / $pattern] >= 0} {
    set found [get_pins -quiet $pattern]
  } else {
    set found [get_ports -quiet $pattern]
  }
  if {![llength $found]} {
    error "no pin or port matches $pattern"
  }
  return $found
}

if {[info exists ::env(CHECK_STREAMS)]} {
  set registers [all_registers -cells]
  foreach stream [split [string trim $::env(CHECK_STREAMS)] ";"] {
    lassign [split $stream "|"] label pattern sender
    set selection [list -through [stream_objects $pattern]]
    if {$sender ne ""} {
      set launching {}
      foreach cell $registers {
        if {[string match "$sender/*" [get_full_name $cell]]} {
          lappend launching $cell
        }
      }
      if {![llength $launching]} {
        error "no register inside $sender"
      }
      lappend selection -from $launching
    }
    foreach {name side} {HOLD min SETUP max} {
      set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1000000 -endpoint_path_count 1]
      if {![llength $ends]} {
        error "no timed path on the stream $label"
      }
      set sorted [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
      lassign [lindex $sorted 0] slack end
      puts [format "STREAM %s %s slack %.4f paths %d from %s to %s" $label $name $slack [llength $ends] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    report_checks -path_delay min {*}$selection -digits 3
  }
}

puts "TIMING REPORT END"
