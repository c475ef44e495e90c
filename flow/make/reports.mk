# TIMING REPORTS
# Hand-off reports read across both levels of the routed top: the strips'
# port budgets against what the top uses, the SRAM read paths, the flat
# timing record and a record of the last sign-off run's paths. Each only
# reads its inputs, so nothing is rebuilt from here.
.PHONY: timing-reports port-budgets sram-read-paths flat-timing-record signoff-timing-record test-reports

REPORT_THREADS ?= 4
REPORT_BUILD ?= build
REPORT_DIR ?= build/reports
REPORT_LEVEL = correlator_core
FLAT_BUILD = $(REPORT_BUILD)

timing-reports: port-budgets sram-read-paths flat-timing-record signoff-timing-record

port-budgets: flat-parasitics
	python3 scripts/port_budgets.py --level $(REPORT_LEVEL) --build $(REPORT_BUILD) --threads $(REPORT_THREADS) \
	  --out $(REPORT_DIR)/port_budgets

sram-read-paths: flat-parasitics
	python3 scripts/sram_read_paths.py --level $(REPORT_LEVEL) --build $(REPORT_BUILD) --threads $(REPORT_THREADS) \
	  --out $(REPORT_DIR)/sram_read_paths

# flat_timing.py exits nonzero on a negative slack as well as on a fault, so
# its output is kept whole and the record tells the two apart.
flat-timing-record: flat-parasitics
	mkdir -p $(REPORT_DIR)/flat_timing
	python3 scripts/flat_timing.py --level $(REPORT_LEVEL) --build $(REPORT_BUILD) --threads $(REPORT_THREADS) \
	  --out $(REPORT_DIR)/flat_timing/sessions > $(REPORT_DIR)/flat_timing/check.out 2>&1 \
	  || echo "flat_timing.py exited with status $$?" >> $(REPORT_DIR)/flat_timing/check.out
	python3 scripts/flat_timing_report.py --check-dir $(REPORT_DIR)/flat_timing/sessions \
	  --check-output $(REPORT_DIR)/flat_timing/check.out --out $(REPORT_DIR)/flat_timing

signoff-timing-record:
	python3 scripts/signoff_timing_report.py --signoff build/signoff --out $(REPORT_DIR)/signoff_timing

# BAD INPUTS
test-reports:
	bash tests/reports/run.sh
