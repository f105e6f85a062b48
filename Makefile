CONFIG := signoff/mvpp.toml
SIGNOFF_WORK := build/signoff
TEST_CHECKS := lock,design,bench

include flow/flow.mk

SIGNOFF = taskset -c $(FLOW_CPUS) signoff
SIGNOFF_CORES = -j $(FLOW_THREADS)
PLACED = $(FLOW_RESULTS)/3_place.odb

.PHONY: test validate ci ci-flow early placed signoff

test: validate
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_CORES) --only $(TEST_CHECKS) --out $(SIGNOFF_WORK)/test

validate:
	signoff validate $(CONFIG)

ci: test ci-flow

# placed design: constraints, placement, macros, supplies, floorplan and scan
ci-flow: flow-place
	$(MAKE) -j3 --output-sync=target early placed flow-check

early: flow-place
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_CORES) --early $(PLACED) --out $(SIGNOFF_WORK)/early

placed: flow-place
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_CORES) --only placement,macros,grid \
	  -D results=$(FLOW_RESULTS) -D stage=placed -D layout=3_place --out $(SIGNOFF_WORK)/placed

# The flow has no stage after placement yet, so there is no routed database,
# final netlist or GDS to judge. The target stops here instead of running a
# sign-off that could only fail on missing files.
signoff:
	@echo "make signoff: the flow stops after placement, with no routed database, final netlist or GDS" >&2
	@echo "make signoff: the sign-off run and the scan shift, four-state reset and power-cycle simulations were not started" >&2
	@exit 1
