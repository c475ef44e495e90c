# FULL REBUILD AND SIGN-OFF
# From a clean checkout: the strip to GDS with its views and its sign-off
# run, then the top to GDS and its sign-off run, then the project's checks
# across both levels. It takes hours and runs outside CI. A sign-off run that
# ends in SIGNOFF FAIL stops it; SIGNOFF OPEN, with every miss listed in
# signoff/pending, lets it go on.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv, which
# the record check otherwise compares them with.
.PHONY: signoff project-checks

SIGNOFF_ARGS ?=

signoff:
	$(MAKE) final final-views route-image BLOCK=correlator_strip
	$(MAKE) handoff-strip
	signoff run signoff/correlator_strip.toml $(SIGNOFF_ARGS)
	$(MAKE) final build/correlator_core/6_base.gds clock-report core-route-image BLOCK=correlator_core
	$(MAKE) handoff-core
	signoff run signoff/correlator_core.toml $(SIGNOFF_ARGS)
	$(MAKE) project-checks

project-checks:
	$(MAKE) check-scan check-clocks flat-timing BLOCK=correlator_strip
	$(MAKE) check-scan check-clocks flat-timing check-metal-eco BLOCK=correlator_core
	$(MAKE) check-ir
	$(MAKE) check-antennas-flat
