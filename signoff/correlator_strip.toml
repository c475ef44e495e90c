include = "signoff/correlator_strip.limits.toml"
design = "designs/correlator_strip.json"

[files]
synth = "build/correlator_strip/1_synth.v"
odb = "build/correlator_strip/6_final.odb"
gds = "build/correlator_strip/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator_strip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_strip/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"

[[allow]]
what = "constant_output"
names = ["dump_data[0]", "dump_data[28]", "dump_data[56]", "dump_data[84]"]
reason = "every product and so every sum is even, so the cells keep the accumulators without bit 0 and the lowest bit of each dumped sum is 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the strip's clock gates take their test enable from scan_en; test_mode stays on the strip's pins so that its test interface matches the top's"

# HAND-OFF VIEWS
# make handoff-strip writes them to build/handoff, and make handoff copies them to views/
[[rebuilt]]
committed = "views/correlator_strip/correlator_strip.lef"
built = "build/handoff/correlator_strip/correlator_strip.lef"

[[rebuilt]]
committed = "views/correlator_strip/correlator_strip__ss_100C_1v60.lib"
built = "build/handoff/correlator_strip/correlator_strip__ss_100C_1v60.lib"

[[rebuilt]]
committed = "views/correlator_strip/correlator_strip__tt_025C_1v80.lib"
built = "build/handoff/correlator_strip/correlator_strip__tt_025C_1v80.lib"

[[rebuilt]]
committed = "views/correlator_strip/correlator_strip__ff_n40C_1v95.lib"
built = "build/handoff/correlator_strip/correlator_strip__ff_n40C_1v95.lib"

# Port budgets derived from the top floorplan, until they are written from the placed top
[timing]

[[timing.port]]
name = ["row_*"]
input_ns = [-0.20, 4.8]
driver = "sky130_fd_sc_hd__sdfxtp_1"

[[timing.port]]
name = ["down_in_*", "up_in_*"]
input_ns = [-0.25, 2.5]
driver = "sky130_fd_sc_hd__sdfxtp_1"

[[timing.port]]
name = ["down_out_*", "up_out_*"]
output_ns = [0.30, 7.0]
load_ff = 30

[[timing.port]]
name = ["dump_data"]
output_ns = [0.10, 6.3]
load_ff = 125

[[timing.port]]
name = ["dump_shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.85, 7.0]

[[timing.port]]
name = ["strip_index"]
input_ns = [0.1, 1.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.10, 20.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.10, 4.8]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["scan_out"]
output_pct = [0.0, 50.0]
load_ff = 100

[[timing.port]]
name = ["core_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
