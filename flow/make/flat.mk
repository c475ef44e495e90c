# FLAT PARASITICS
# The top's SPEF and the strip's, joined across the strip pins, one file for
# each corner. Every flat session at the top reads these: the clock check,
# flat timing, the port budgets and the SRAM read paths. The join runs again
# only when an input's content changed, and it never rebuilds a level.
.PHONY: flat-parasitics

FLAT_BUILD ?= build
FLAT_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

flat-parasitics:
	for corner in $(FLAT_CORNERS); do \
	  python3 scripts/join_spef.py --top correlator_core --block correlator_strip \
	    --top-spef $(FLAT_BUILD)/correlator_core/6_final_$$corner.spef \
	    --block-spef $(FLAT_BUILD)/correlator_strip/6_final_$$corner.spef \
	    --netlist $(FLAT_BUILD)/correlator_core/6_final.v --netlist $(FLAT_BUILD)/correlator_strip/6_final.v \
	    --out $(FLAT_BUILD)/flat_parasitics/correlator_core_$$corner.spef || exit 1; \
	done
