yosys -import

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
source flow/lib/sky130hd.tcl
source $::env(SETUP_FILE)
file mkdir $build_dir/reports

# PARAMETER TRIALS
# A trial value is written into a build copy of the file that declares it, so the
# committed sources stay as they are.
set synthesis_sources {}
set parameter_settings [split [string trim $::env(PARAMETERS)]]
foreach source_file $rtl_files {
  set handle [open $source_file]
  set text [read $handle]
  close $handle
  set changed 0
  foreach setting $parameter_settings {
    lassign [split $setting =] name value
    set declaration "(localparam\\s+int\\s+$name\\s*=\\s*)\[^;\]+;"
    if {[regsub $declaration $text "\\1$value;" text]} {
      set changed 1
    }
  }
  if {$changed} {
    set source_file $build_dir/[file tail $source_file]
    set handle [open $source_file w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend synthesis_sources $source_file
}

# READ
read_liberty -lib -overwrite -setattr liberty_cell $slow_liberty
foreach view $macro_liberty_files {
  read_liberty -lib -overwrite -setattr liberty_cell $view
}

set slang_options [list -D SYNTHESIS --keep-hierarchy --top $design_top]
foreach module $black_box_modules {
  lappend slang_options --blackboxed-module $module
}
read_slang {*}$slang_options {*}$synthesis_sources
setattr -unset init
hierarchy -check -top $design_top

foreach module $black_box_modules {
  setattr -mod -set blackbox 1 $module
}
foreach pattern $kept_modules {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# GENERIC SYNTHESIS
synth -top $design_top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# REGISTER NAMES
# Each flop is named after the bit it drives, so equivalence checks can pair
# registers with the RTL.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys rename -wire -suffix _reg t:\$_DLATCH*

# MAPPING
set dont_use_options {}
foreach cell $dont_use_cells {
  lappend dont_use_options -dont_use $cell
}
dfflibmap -liberty $slow_liberty {*}$dont_use_options
opt

set abc_constraints $build_dir/abc.constr
set handle [open $abc_constraints w]
puts $handle "set_driving_cell $abc_driver_cell"
puts $handle "set_load $abc_load_ff"
close $handle

# ABC maps for delay at the slow corner against a budget below the period, which
# keeps room for wires, scan muxes, derates and uncertainty, and recovers area
# on the paths that are shorter
set logic_delay_ps [expr {round($logic_delay_target_ns * 1000)}]
abc -liberty $slow_liberty {*}$dont_use_options -constr $abc_constraints -D $logic_delay_ps

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf $pass_buffer_cell A X

# REPORTS
set liberty_options [list -liberty $slow_liberty]
foreach view $macro_liberty_files {
  lappend liberty_options -liberty $view
}
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_options

write_verilog -noexpr -nohex -nodec -noattr $build_dir/1_synth.v
