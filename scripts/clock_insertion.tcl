source [file join [file dirname [info script]] read_flat_design.tcl]

# CONSTRAINTS
# The mode's constraints give the clock, its driver and the case analysis. The
# 5% derates are taken off again, so that each figure is the tree's own delay.
set clock_tree_built 1
read_sdc [require_file [required_environment CHECK_SDC]]
set_propagated_clock [all_clocks]
unset_timing_derate
set clock_name [required_environment CHECK_CLOCK]
set clock [get_clocks $clock_name]
set period [get_property $clock period]
set half_period [expr {$period / 2.0}]

# Latency of the rising edge at a clock pin. A pin behind an odd number of
# inversions sees the source's falling edge, half a period later.
proc latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise eq "" || $fall eq "" || $rise eq "INF" || $rise eq "-INF"} {
    return ""
  }
  if {$rise > $fall} {
    return [list [expr {$rise - $::half_period}] 1]
  }
  return [list $rise 0]
}

proc in_domain {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $::clock_name} {
      return 1
    }
  }
  return 0
}

# SINKS
# Every flop clock pin and every SRAM clock pin in the domain. Clock gates and
# lockup latches are not sinks.
set flop_pins [all_registers -edge_triggered -clock_pins]
set sram_pins {}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"] {
  lappend sram_pins {*}[get_pins -quiet -of_objects $sram -filter "name =~ clk*"]
}
set sinks {}
set unclocked 0
set inverted 0
foreach pin [concat $flop_pins $sram_pins] {
  if {![in_domain $pin]} {
    continue
  }
  set value [latency $pin]
  if {$value eq ""} {
    incr unclocked
    continue
  }
  lassign $value delay flipped
  incr inverted $flipped
  lappend sinks [list [get_full_name $pin] $delay]
}
puts "SINKS [llength $sinks] flops [llength $flop_pins] sram_pins [llength $sram_pins] inverted $inverted unclocked $unclocked"
if {![llength $sinks]} {
  error "no clock pin of $clock_name found"
}

proc summary {label sinks} {
  set sorted [lsort -real -index 1 $sinks]
  set total 0.0
  foreach sink $sorted {
    set total [expr {$total + [lindex $sink 1]}]
  }
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  puts [format "%s count %d mean %.4f min %.4f max %.4f skew %.4f earliest %s latest %s" $label [llength $sorted] \
    [expr {$total / [llength $sorted]}] $first $last [expr {$last - $first}] $first_pin $last_pin]
}

# DOMAIN
summary DOMAIN $sinks

# PER INSTANCE OF THE HARDENED BLOCK
foreach instance $block_instances {
  set name [get_full_name $instance]
  set members [lsearch -all -inline -glob -index 0 $sinks "$name/*"]
  if {![llength $members]} {
    error "no clock pin inside $name"
  }
  summary "BLOCK $name" $members
}
if {[llength $block_instances]} {
  set own {}
  foreach sink $sinks {
    set inside 0
    foreach instance $block_instances {
      if {[string match "[get_full_name $instance]/*" [lindex $sink 0]]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend own $sink
    }
  }
  summary "TOP $top_module" $own
}

# OUTPUT FLOPS
# The registers that drive the named output ports, found through the port
# buffers.
if {[info exists ::env(CHECK_OUTPUT_PORTS)] && $::env(CHECK_OUTPUT_PORTS) ne ""} {
  set ports [get_ports $::env(CHECK_OUTPUT_PORTS)]
  set drivers [get_fanin -to $ports -flat -startpoints_only -only_cells]
  set output_sinks {}
  foreach cell $drivers {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set full [get_full_name $pin]
      set index [lsearch -exact -index 0 $sinks $full]
      if {$index >= 0} {
        lappend output_sinks [lindex $sinks $index]
      }
    }
  }
  if {![llength $output_sinks]} {
    error "no $clock_name register drives $::env(CHECK_OUTPUT_PORTS)"
  }
  summary OUTPUT $output_sinks
}

puts "CLOCK REPORT END"
