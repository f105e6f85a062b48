CONFIG := signoff/mvpp.toml
SIGNOFF_WORK := build/signoff
TEST_CHECKS := lock,design,bench,coverage,mutants

include flow/flow.mk
include handoff.mk

SIGNOFF = taskset -c $(FLOW_CPUS) signoff
SIGNOFF_CORES = -j $(FLOW_THREADS)

# the bench, mutants and the RTL's own checks may run on cores of their own
TEST_CPUS ?= $(FLOW_CPUS)
TEST_THREADS ?= $(FLOW_THREADS)
PLACED = $(FLOW_RESULTS)/3_place.odb
FINAL = $(FLOW_RESULTS)/6_final.odb
SIGNOFF_FINAL = $(SIGNOFF_WORK)/mvpp-final

.PHONY: test validate ci ci-flow early placed signoff signoff-own-checks own-checks power-cycle reset-xcheck scan-shift own-checks-bad-inputs clock-paths \
        own-checks-bad-layouts drop-map clock-cells macro-slack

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

# every stage to GDS, the whole sign-off, then the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
# Each part runs even when an earlier one failed, and the target fails if any did.
signoff: flow-final
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_CORES) --out $(SIGNOFF_FINAL) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) signoff-own-checks || status=1; \
	exit $$status

# the project's own checks of the final database, the four-state reset check
# and the power-cycle proof; -k runs each of them when an earlier one failed
signoff-own-checks:
	$(MAKE) -k own-checks reset-xcheck power-cycle

# The clock-tree check reads the sign-off run's parasitics when they exist,
# and estimates them from placement otherwise.
own-checks: flow-final-exists
	status=0; \
	for check in check_utilization check_vt_share; do \
	  FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT=6_final taskset -c $(FLOW_CPUS) \
	    openroad -no_init -no_splash -exit scripts/$$check.tcl || status=1; \
	done; \
	CHECK_DB=$(FINAL) FLOW_RESULTS=$(FLOW_RESULTS) taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -exit scripts/check_region_supply.tcl || status=1; \
	spef=$(SIGNOFF_FINAL)/parasitics; \
	if [ -f $$spef/SS.spef ] && [ -f $$spef/FF.spef ]; then \
	  export SPEF_SLOW=$(CURDIR)/$$spef/SS.spef SPEF_FAST=$(CURDIR)/$$spef/FF.spef; \
	fi; \
	FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT=6_final $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl RUN_LOG_NAME_STEM=check_clock_tree || status=1; \
	taskset -c $(FLOW_CPUS) python3 scripts/scan_shift.py --results $(FLOW_RESULTS) --database $(FINAL) \
	  --out build/own_checks/scan_final || status=1; \
	exit $$status

# four-state power-cycle simulation of the final netlist
power-cycle: flow-final-exists
	taskset -c $(TEST_CPUS) python3 scripts/power_cycle.py --database $(FINAL) --out build/own_checks/power_cycle

# the layout checks on their generated bad databases, where each must fail
own-checks-bad-layouts: flow-final-exists
	FLOW_CPUS=$(FLOW_CPUS) FLOW_THREADS=$(FLOW_THREADS) tests/bad_layouts.sh $(FLOW_RESULTS) 6_final

# static drop of one supply net by cell pin and by layer, with the flow's own
# solver on the final database (a design aid, not a sign-off check). The
# instance powers come from the sign-off run's power report by default.
DROP_NET ?= VSS
DROP_POWER ?= $(SIGNOFF_FINAL)/power/instances.tsv
DROP_OUT ?= build/drop/$(FLOW_VARIANT)
drop-map: flow-final-exists
	mkdir -p $(DROP_OUT)
	python3 scripts/drop_sources.py $(CONFIG) > $(DROP_OUT)/sources.txt
	FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen DROP_NET=$(DROP_NET) \
	  DROP_POWER=$(abspath $(DROP_POWER)) DROP_SOURCES=$(abspath $(DROP_OUT))/sources.txt \
	  DROP_OUT=$(abspath $(DROP_OUT)) taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -gui -exit scripts/grid_drop_map.tcl

# where vclk's register arrivals build up, by cell, with the balance pads
# taken out (a design aid); CLOCK_PARASITICS=global_route for a 5_1_grt layout
CLOCK_PATHS_LAYOUT ?= 6_final
clock-paths:
	FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT=$(CLOCK_PATHS_LAYOUT) $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/clock_paths.tcl RUN_LOG_NAME_STEM=clock_paths_$(CLOCK_PATHS_LAYOUT)

# least setup and hold slack of the paths to and from the SRAMs by corner, with
# the sign-off run's parasitics when they exist (a design aid)
MACRO_SLACK_LAYOUT ?= 6_final
macro-slack:
	spef=$(SIGNOFF_FINAL)/parasitics; \
	if [ "$(MACRO_SLACK_LAYOUT)" = 6_final ] && [ -f $$spef/SS.spef ] && [ -f $$spef/FF.spef ]; then \
	  export SPEF_SLOW=$(CURDIR)/$$spef/SS.spef SPEF_FAST=$(CURDIR)/$$spef/FF.spef; \
	fi; \
	FLOW_RESULTS=$(FLOW_RESULTS) LAYOUT=$(MACRO_SLACK_LAYOUT) $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/scripts/macro_slack.tcl RUN_LOG_NAME_STEM=macro_slack_$(MACRO_SLACK_LAYOUT)

# clock cells of the final database by kind and master (a design aid)
CLOCK_CELLS_LAYOUT ?= 6_final
clock-cells:
	CHECK_DB=$(FLOW_RESULTS)/$(CLOCK_CELLS_LAYOUT).odb taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -exit scripts/clock_cells.tcl
