CONFIG := signoff/mvpp.toml
SIGNOFF_WORK := build/signoff
TEST_CHECKS := lock,design,bench,mutants

include flow/flow.mk

SIGNOFF = taskset -c $(FLOW_CPUS) signoff
SIGNOFF_CORES = -j $(FLOW_THREADS)

# the bench, mutants and the RTL's own checks may run on cores of their own
TEST_CPUS ?= $(FLOW_CPUS)
TEST_THREADS ?= $(FLOW_THREADS)
PLACED = $(FLOW_RESULTS)/3_place.odb

.PHONY: test validate ci ci-flow early placed signoff reset-xcheck scan-shift own-checks-bad-inputs

test: validate
	taskset -c $(TEST_CPUS) signoff run $(CONFIG) -j $(TEST_THREADS) --only $(TEST_CHECKS) --out $(SIGNOFF_WORK)/test
	taskset -c $(TEST_CPUS) python3 scripts/reset_xcheck.py --out build/own_checks/reset

# four-state reset check of the RTL in Icarus
reset-xcheck:
	taskset -c $(TEST_CPUS) python3 scripts/reset_xcheck.py --out build/own_checks/reset

# scan shift through every chain of the placed database
scan-shift: flow-place
	taskset -c $(FLOW_CPUS) python3 scripts/scan_shift.py --results $(FLOW_RESULTS) --out build/own_checks/scan

# both checks on their generated bad inputs, where each must fail
own-checks-bad-inputs: flow-place
	tests/bad_inputs.sh $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/scan_chains.txt

validate:
	signoff validate $(CONFIG)

ci: test ci-flow

# placed design: constraints, placement, macros, supplies, floorplan and scan
ci-flow: flow-place
	$(MAKE) -j4 --output-sync=target early placed flow-check scan-shift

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
