include = "signoff/correlator_core.limits.toml"
design = "designs/correlator_core.json"
patience = 4

[vars]
strip_views = "build/strip_views_final"
strip_build = "build/correlator_strip"
# 6_final is the metal-only ECO design; -D layout=6_base judges its base
layout = "6_final"

[files]
synth = "build/correlator_core/1_synth.v"
odb = "build/correlator_core/$layout.odb"
gds = "build/correlator_core/$layout.gds"

[frozen]
start = "build/correlator_core/6_base.odb"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the release is a metal-only ECO of the signed-off base: spare cells wired in by metal, with every cell and fill cell where the base has it, the clock tree's cells, places and sinks as the base has them, and the pins and outline unchanged"

[[mode]]
name = "func"
sdc = ["constraints/correlator_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_core/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/correlator_core/mbist.sdc"]

# Timing reads the run-time view that every timing run of the flow reads: the
# kit's, with the output hold arcs of dout0 and dout1 that it lacks
# (flow/lib/sram_views.tcl)
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/correlator_core/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "build/correlator_core/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "correlator_strip"
lef = "$strip_views/correlator_strip.lef"
lib = { slow = "$strip_views/correlator_strip__ss_100C_1v60.lib", typical = "$strip_views/correlator_strip__tt_025C_1v80.lib", fast = "$strip_views/correlator_strip__ff_n40C_1v95.lib" }
gds = "$strip_build/6_final.gds"
report = "build/signoff/correlator_strip/report.json"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching puts where the chain with the ring_clk flops passes from core_clk to ring_clk and back; each is open while its launching clock is low, so the next flop takes its data half a cycle later"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "outside pin with no clock, taken through the MBIST controller's sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_bridge.u_core_running_sync.*", "u_bridge.u_ring_running_sync.*"]
reason = "each reset pin is also synchronized as data into the other domain, so that each bridge half sees the other reset"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset pin straight to its registers so that the tester controls it, and the tester holds it released while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack"]
reason = "four-phase request and acknowledge levels, each through a sync_cell in the receiving clock"

[[crossing]]
scheme = "static"
from = ["u_strip*.dump_data[0]", "u_strip*.dump_data[28]", "u_strip*.dump_data[56]", "u_strip*.dump_data[84]"]
reason = "the lowest bit of each sum that a strip dumps is a constant 0 (every product is even), listed as the strip's constant outputs, so its timing view gives these pins no clock"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_write_data", "ring_read_data"]
reason = "held stable across the handshake, and loaded only on the synchronized request or acknowledge; the bridge's held read data registers take the name of the core's ring_read_data net in the flattened netlist"

# HAND-OFF VIEWS
# make handoff-core writes them to build/handoff, and make handoff copies them to views/
[[rebuilt]]
committed = "views/correlator_core/correlator_core.lef"
built = "build/handoff/correlator_core/correlator_core.lef"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__ss_100C_1v60.lib"
built = "build/handoff/correlator_core/correlator_core__ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__tt_025C_1v80.lib"
built = "build/handoff/correlator_core/correlator_core__tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__ff_n40C_1v95.lib"
built = "build/handoff/correlator_core/correlator_core__ff_n40C_1v95.lib"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__func.sdc"
built = "build/handoff/correlator_core/correlator_core__func.sdc"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__shift.sdc"
built = "build/handoff/correlator_core/correlator_core__shift.sdc"

[[rebuilt]]
committed = "views/correlator_core/correlator_core__mbist.sdc"
built = "build/handoff/correlator_core/correlator_core__mbist.sdc"

[timing]

# Scan pins in the functional modes carry nothing that the chip uses, and keep
# 1 ns outside the core; the MBIST status pins keep 40% of the period.
# Functional ports in shift keep their functional budgets.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.1, 5.6]

[[timing.port]]
name = ["vis_ready"]
modes = ["shift"]
input_ns = [0.1, 6.5]

[[timing.port]]
name = ["vis_*"]
modes = ["shift"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.1, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the kit's SRAM view limits these pins to 0.04 ns of slew, which no cell meets, and the run-time view leaves that limit out; they are held to the design's 1.5 ns and the SRAM timing is an estimate"
