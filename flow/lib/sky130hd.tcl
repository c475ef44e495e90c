set kit_root $::env(PDK_ROOT)/sky130A
set platform_root $::env(FLOW_HOME)/platforms/sky130hd
set cell_library sky130_fd_sc_hd

set slow_liberty $kit_root/libs.ref/$cell_library/lib/${cell_library}__ss_100C_1v60.lib
set typical_liberty $kit_root/libs.ref/$cell_library/lib/${cell_library}__tt_025C_1v80.lib
set fast_liberty $kit_root/libs.ref/$cell_library/lib/${cell_library}__ff_n40C_1v95.lib

set technology_lef $platform_root/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_root/lef/sky130_fd_sc_hd_merged.lef
set track_file $platform_root/make_tracks.tcl
set extraction_rules_max $kit_root/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules_min $kit_root/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

set placement_site unithd
set site_width 0.46
set row_height 2.72
set manufacturing_grid 0.005

set tap_cell ${cell_library}__tapvpwrvgnd_1
set tap_rule_distance 15.0
set tap_pitch 14.0
set tie_cell ${cell_library}__conb_1
set pass_buffer_cell ${cell_library}__buf_4
set port_buffer_cell ${cell_library}__buf_4
set abc_driver_cell ${cell_library}__buf_1
set abc_load_ff 5

set power_net VPWR
set ground_net VGND
set power_pin_patterns {VPWR VPB}
set ground_pin_patterns {VGND VNB}

set rail_width 0.48

# Probe cells carry shapes on every metal, and lpflow cells belong to other supplies
set dont_use_cells [list \
  ${cell_library}__probe_p_8 \
  ${cell_library}__probec_p_8 \
  ${cell_library}__lpflow_* \
]

# Per-cut resistance in ohms, the values sign-off uses for this kit
set via_resistance_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

set signal_estimate_layers {met1 met2 met3}
set clock_estimate_layers {met3 met4}
