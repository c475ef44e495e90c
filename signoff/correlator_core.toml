include = "signoff/correlator_core.limits.toml"
design = "designs/correlator_core.json"
patience = 4

[files]
synth = "build/correlator_core/1_synth.v"
odb = "build/correlator_core/3_place.odb"
gds = "build/correlator_core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/correlator_core/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/correlator_core/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/correlator_core/mbist.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"
