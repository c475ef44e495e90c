BLOCK ?= correlator_strip
THREADS ?= 8
BUILD_DIR = build/$(BLOCK)
SETUP_FILE = flow/$(BLOCK)/setup.tcl
CONSTRAINTS_DIR = constraints/$(BLOCK)
PARAMETERS ?=
WIDTHS ?= 20 22 24 26 28

export BLOCK BUILD_DIR SETUP_FILE CONSTRAINTS_DIR THREADS PARAMETERS
export TMPDIR = /tmp
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

LOG_DIR = $(BUILD_DIR)/logs
RTL_FILES = $(wildcard rtl/*.sv)
# The stages read the functional mode's constraints only (placement_mode in
# each setup); the test modes' files are read by sign-off alone.
FLOW_CONSTRAINTS = $(filter-out $(CONSTRAINTS_DIR)/shift.sdc $(CONSTRAINTS_DIR)/mbist.sdc, \
  $(wildcard $(CONSTRAINTS_DIR)/*)) constraints/port_reference.tcl
STAGE_COMMON = flow/lib/common.tcl flow/lib/checks.tcl flow/lib/pdn.tcl flow/lib/sky130hd.tcl \
  $(SETUP_FILE) $(FLOW_CONSTRAINTS)
# Each session runs in a fixed environment (flow/lib/openroad.sh)
OPENROAD = flow/lib/openroad.sh

.PHONY: synth floorplan global_place place image cells ci-strip clean-block

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global_place: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_place.odb
image: $(BUILD_DIR)/reports/place.png

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/lib/synth.tcl flow/lib/sky130hd.tcl $(SETUP_FILE)
	rm -f $@
	mkdir -p $(LOG_DIR)
	yosys -q -c flow/lib/synth.tcl -l $(LOG_DIR)/1_synth.log

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/lib/floorplan.tcl flow/lib/pins.tcl \
  $(wildcard flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/bands.tcl flow/$(BLOCK)/pdn.tcl) $(STAGE_COMMON)
	rm -f $@
	$(OPENROAD) flow/lib/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/2_floorplan.odb flow/lib/global_place.tcl $(STAGE_COMMON)
	rm -f $@
	$(OPENROAD) flow/lib/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_1_global_place.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global_place.odb flow/lib/place.tcl $(STAGE_COMMON)
	rm -f $@
	$(OPENROAD) flow/lib/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/3_place.odb flow/lib/layout_image.py
	rm -f $@
	klayout -zz -r flow/lib/layout_image.py \
	  -rd technology_lef=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
	  -rd cell_lef=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	  -rd def_file=$(BUILD_DIR)/3_place.def -rd image_file=$@ -rd image_width=2400

# CELL COUNTS
# Each trial width is synthesized from a build copy of the package.
cells:
	for width in $(WIDTHS); do \
	  $(MAKE) synth BLOCK=$(BLOCK) PARAMETERS=ACC_WIDTH=$$width BUILD_DIR=build/synth_$(BLOCK)_w$$width || exit 1; \
	  grep -m1 -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" build/synth_$(BLOCK)_w$$width/reports/synth_stat.txt | sed "s/^/ACC_WIDTH $$width: /"; \
	done

# CONTINUOUS INTEGRATION
# Synthesis, floorplan and global placement of the strip. Each stage stops on
# a constraint that matches nothing, an unconstrained endpoint, an illegal
# macro or a supply pin that is not connected.
ci-strip:
	$(MAKE) -B global_place BLOCK=correlator_strip

clean-block:
	rm -rf $(BUILD_DIR)

# TOP LEVEL, VIEWS AND TESTS
include $(wildcard flow/make/*.mk)
