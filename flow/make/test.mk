.PHONY: test test-function test-model test-units test-strip test-core

CI_DIR = build/ci

test: test-model test-units test-function test-strip test-core
	@echo "ALL TESTS PASSED"

# FUNCTION
# Each sign-off run gets its own folder, since a run empties its folder first.
test-function:
	signoff lock
	signoff run signoff/correlator_core.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/core_function
	signoff run signoff/correlator_strip.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/strip_function

test-model:
	python3 model/run_cases.py --check

test-units:
	bash tests/ring/run.sh
	bash tests/four_state/run.sh
	bash tests/spef_join/run.sh
	bash tests/antennas/run.sh

# STRIP THROUGH PLACEMENT
# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
test-strip:
	$(MAKE) place BLOCK=correlator_strip THREADS=$(THREADS)
	signoff run signoff/correlator_strip.toml --early build/correlator_strip/3_place.odb --out $(CI_DIR)/strip_early
	openroad -python -exit -no_splash -no_init scripts/check_floorplan.py -- \
	  --block correlator_strip --odb build/correlator_strip/3_place.odb
	bash tests/endpoints/run.sh
	bash tests/overflow/run.sh

# CORE THROUGH PLACEMENT
# CI routes nothing, so the top is placed against views of the placed strip
test-core: test-strip
	$(MAKE) place BLOCK=correlator_core STRIP_VIEW_SOURCE=3_place.odb THREADS=$(THREADS)
	signoff run signoff/correlator_core.toml --early build/correlator_core/3_place.odb -D strip_views=build/strip_views \
	  --out $(CI_DIR)/core_early
	openroad -python -exit -no_splash -no_init scripts/check_floorplan.py -- \
	  --block correlator_core --odb build/correlator_core/3_place.odb
	bash tests/floorplan/run.sh
