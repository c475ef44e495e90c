lassign $argv kit_dir master corner views_dir
if {$views_dir eq ""} {
  puts stderr "usage: tclsh flow/lib/sram_views.tcl KIT_DIR MASTER CORNER VIEWS_DIR"
  exit 2
}
file mkdir $views_dir

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path.tmp w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $path.tmp $path
}

# TIMING VIEW
# The macro limits its address and mask pins to 0.04 ns of slew, which no
# cell in the library can drive, and the resizer stops on it at the slow
# corner. Those three limits are taken out, and the design's own limit then
# holds the pins.
set liberty_source $kit_dir/lib/${master}_$corner.lib
set liberty [read_text $liberty_source]
set limited_buses {addr0 addr1 wmask0}
foreach bus $limited_buses {
  set pattern [string map [list BUS $bus] {(\n\s*bus\(BUS\)\s*\{[^{}]*?)\n\s*max_transition\s*:\s*0\.04\s*;}]
  if {[regsub $pattern $liberty {\1} liberty] != 1} {
    puts stderr "$liberty_source: no 0.04 ns slew limit on bus $bus"
    exit 1
  }
}
set remaining [regexp -all {max_transition\s*:\s*0\.04\s*;} $liberty]
if {$remaining != 0} {
  puts stderr "$liberty_source: $remaining more 0.04 ns slew limits than on [join $limited_buses {, }]"
  exit 1
}

# OUTPUT HOLD
# The kit's view gives each read port one arc, from the falling clock edge,
# after which the word is valid, and none for how long the previous word
# stays, so timing would check the capture flops' hold against the falling
# edge alone. The kit's simulation model of the macro drives dout0 and dout1
# unknown 1 ns after every rising edge of clk0 and clk1 (T_HOLD, a figure
# that the model calls arbitrary). Each read port gets that output hold as a
# rising-edge arc of 1.0 ns, an estimate, in the same typical view as the
# macro's other figures, so the constraints derate it like them (0.90 early
# at every corner). Its max side, the word going unknown 1.1 ns after the
# rising edge, lies a full cycle before the capture edge and is looser than
# the falling-edge arc.
set output_hold 1.0
set hold_row [join [lrepeat 3 [format %.3f $output_hold]] {, }]
set slew_row {0.002, 0.005, 0.016}
foreach {bus clock} {dout0 clk0 dout1 clk1} {
  set arc "\n        timing()\{ \n"
  append arc "            /* output hold estimate from the kit model's T_HOLD, added by flow/lib/sram_views.tcl */\n"
  append arc "            timing_sense : non_unate; \n"
  append arc "            related_pin : \"$clock\"; \n"
  append arc "            timing_type : rising_edge; \n"
  foreach {table row} [list cell_rise $hold_row cell_fall $hold_row rise_transition $slew_row fall_transition $slew_row] {
    append arc "            $table\(CELL_TABLE) \{\n"
    append arc "            values(\"$row\",\\\n"
    append arc "                   \"$row\",\\\n"
    append arc "                   \"$row\");\n"
    append arc "            \}\n"
  }
  append arc "        \}"
  set pattern [string map [list BUS $bus] {\n\s*pin\(BUS\[31:0\]\)\s*\{}]
  set spans [regexp -all -indices -inline $pattern $liberty]
  if {[llength $spans] != 1} {
    puts stderr "$liberty_source: [llength $spans] pins named $bus\[31:0\], one expected"
    exit 1
  }
  set end [lindex $spans 0 1]
  set liberty [string range $liberty 0 $end]$arc[string range $liberty [expr {$end + 1}] end]
}
set note "/* Run-time copy of $liberty_source without the 0.04 ns slew limit\n   on [join $limited_buses {, }], and with an estimated output hold arc of $output_hold ns\n   from the rising clock edge on dout0 and dout1, written by flow/lib/sram_views.tcl */\n"
write_text $views_dir/${master}_$corner.lib $note$liberty

# PHYSICAL VIEW
# The kit's abstract has no antenna data, so nets into the macro could break
# the antenna rule while the router's check passes. Every input pin gets a
# gate area, which makes antenna repair protect it.
#
# Without a diffusion area on its output pins, a net from the macro would be
# judged as one with no driver's diffusion, whose ratio limit on sky130 is a
# seventh of a driven net's. Each output pin is driven by a transistor pair
# inside the macro, whose drains lie on the pin's net, so each gets a
# diffusion area: the smallest that any output pin of the kit's standard
# cells states (0.2905 um2), a lower bound taken from the cells, since the
# macro's own drains were not measured from its layout.
set antenna_gate_area 0.06
set antenna_diff_area 0.2905
set lef_source $kit_dir/lef/$master.lef
set lef ""
set inputs 0
set outputs 0
foreach line [split [string trimright [read_text $lef_source] \n] \n] {
  append lef $line \n
  if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
    append lef "${indent}ANTENNAGATEAREA $antenna_gate_area ;\n"
    incr inputs
  } elseif {[regexp {^(\s*)DIRECTION\s+OUTPUT\s*;} $line -> indent]} {
    append lef "${indent}ANTENNADIFFAREA $antenna_diff_area ;\n"
    incr outputs
  }
}
if {$inputs == 0 || $outputs == 0} {
  puts stderr "$lef_source: $inputs input and $outputs output pins found"
  exit 1
}
set note "# Run-time copy of $lef_source with ANTENNAGATEAREA $antenna_gate_area\n# on each of its $inputs input pins and ANTENNADIFFAREA $antenna_diff_area on each of\n# its $outputs output pins, written by flow/lib/sram_views.tcl\n"
write_text $views_dir/$master.lef $note$lef
puts "wrote the $master views to $views_dir ($inputs input pins given a gate area, $outputs output pins a diffusion area)"
