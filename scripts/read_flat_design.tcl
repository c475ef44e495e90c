# Shared by the flat clock and timing sessions. The environment names one
# corner, the top module, its final netlists (top first), its SPEF and the
# hardened block.
proc required_environment {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

set corner [required_environment CHECK_CORNER]
set top_module [required_environment CHECK_TOP]
set netlists [required_environment CHECK_NETLISTS]
set top_spef [required_environment CHECK_SPEF]
set block_module [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
sta::set_thread_count $threads

# LIBERTY
# At the top the SRAM's view is the flow's run-time copy of the kit's, with
# its output hold arcs (flow/lib/sram_views.tcl). It has a typical view only,
# which the constraints derate at every corner.
set corner_names [dict create ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95]
if {![dict exists $corner_names $corner]} {
  error "unknown corner $corner"
}
set corner_name [dict get $corner_names $corner]
set kit_root $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty [require_file $kit_root/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner_name.lib]
if {$block_module ne ""} {
  read_liberty [require_file [required_environment CHECK_SRAM_LIB]]
}

# NETLISTS
foreach netlist $netlists {
  read_verilog [require_file $netlist]
}
link_design $top_module

# HARDENED BLOCK
set block_instances {}
if {$block_module ne ""} {
  set block_instances [get_cells -quiet -filter "ref_name == $block_module" *]
  if {![llength $block_instances]} {
    error "$top_module has no instance of $block_module"
  }
}

# PARASITICS
# At the top the SPEF is the joined one of scripts/join_spef.py, in which
# every net across a strip pin is one network. A driver with part of its net
# unannotated would be timed with too little wire, so the session stops.
read_spef [require_file $top_spef]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read report_parasitic_annotation: $annotation"
}
if {$partial > 0} {
  error "$partial drivers are partially annotated by [file tail $top_spef]"
}
puts "CORNER $corner $corner_name, [llength $netlists] netlists, [llength $block_instances] block instances,\
  $partial partially annotated drivers"
