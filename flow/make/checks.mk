# PROJECT CHECKS
# Scan flush, clock insertion, flat timing and the IR split, on the final
# netlists and SPEF of each level. At the top, the four strip instances are
# read from the strip's own final netlist, and the SPEF is the one joined
# across the strip pins. Each check only reads its inputs, so a missing or
# older database is never rebuilt from here.
.PHONY: checks check-scan check-clocks flat-timing check-ir check-antennas-flat test-checks

CHECK_THREADS ?= 4
STRIP_FINAL_DIR = build/correlator_strip
SCAN_CHAINS_correlator_strip = 5
SCAN_CHAINS_correlator_core = 20
CHECK_NETLISTS = --netlist $(BUILD_DIR)/6_final.v
ifeq ($(BLOCK),correlator_core)
CHECK_NETLISTS += --netlist $(STRIP_FINAL_DIR)/6_final.v
CLOCK_OUTPUT_PORTS = --output-ports "vis_data* vis_baseline* vis_last vis_valid"
FLAT_SESSIONS_NEED = flat-parasitics
endif

checks: check-scan check-clocks flat-timing

check-scan:
	python3 scripts/check_scan.py --top $(BLOCK) $(CHECK_NETLISTS) --chains $(SCAN_CHAINS_$(BLOCK)) \
	  --out build/checks_scan/$(BLOCK)

check-clocks: $(FLAT_SESSIONS_NEED)
	python3 scripts/check_clocks.py --level $(BLOCK) --threads $(CHECK_THREADS) $(CLOCK_OUTPUT_PORTS) \
	  --out build/checks_clocks/$(BLOCK)

flat-timing: $(FLAT_SESSIONS_NEED)
	python3 scripts/flat_timing.py --level $(BLOCK) --threads $(CHECK_THREADS) --out build/checks_flat_timing/$(BLOCK)

# The top's antenna check with the strip's routed cells and wiring laid in at
# each instance, so that nets across the strip pins are judged whole. The
# SRAMs stay abstracts, as their layout comes from the kit. It holds 5% below
# the technology's limits: on the build of 99f9836 a measure on the GDS read
# the nets over the limit 1.3% to 1.8% above this check.
ANTENNA_LAYOUT ?= 6_final
ANTENNA_MARGIN ?= 0.05
check-antennas-flat:
	python3 scripts/flat_antennas.py --margin $(ANTENNA_MARGIN) --top build/correlator_core/$(ANTENNA_LAYOUT).def \
	  --partition $(STRIP_FINAL_DIR)/6_final.def \
	  --macro-lef build/correlator_core/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --out build/checks_antennas_flat/$(ANTENNA_LAYOUT)

# The split reads both levels' sign-off runs, so it has no BLOCK
check-ir:
	python3 scripts/check_ir.py --strip-report build/signoff/correlator_strip/report.json \
	  --core-report build/signoff/correlator_core/report.json

# BAD INPUTS
# Each check is shown failing on a broken copy of its input.
test-checks:
	bash tests/scan/run.sh
	bash tests/clocks/run.sh
	bash tests/flat_timing/run.sh
	bash tests/ir/run.sh
	bash tests/endpoints/run.sh
	bash tests/scan_table/run.sh
	bash tests/gds/run.sh
	bash tests/reports/run.sh
	bash tests/overflow/run.sh
	bash tests/spef_join/run.sh
	bash tests/antennas/run.sh
	BLOCK=correlator_core bash tests/metal_eco/stage_errors.sh
	BLOCK=correlator_core bash tests/metal_eco/run.sh
	@echo "CHECK FAULTS DETECTED"
