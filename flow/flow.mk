FLOW_HOME     ?= /opt/orfs/flow
FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT  ?= main
FLOW_WORK     ?= $(FLOW_ROOT)/build/flow
FLOW_CPUS     ?= 0-7
FLOW_THREADS  ?= 8
ROUTE_CPUS    ?= 0-13
ROUTE_THREADS ?= 14

# The platform sets DONT_USE_CELLS with '=', so the list only holds from make's
# command line. DFFHQx4 goes in it because it has no scan twin, and every SLVT
# cell because only the planned clock tree may use them (config.mk).
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/mvpp/$(FLOW_VARIANT)
FLOW_MAKE     = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
                WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
                NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
                $(if $(FLOW_VERILOG),VERILOG_FILES='$(FLOW_VERILOG)') \
                $(if $(FLOW_SDC),SDC_FILE='$(FLOW_SDC)') \
                $(if $(MEDIAN_CANDIDATES),MEDIAN_CANDIDATES=$(MEDIAN_CANDIDATES)) \
                ROUTE_THREADS=$(ROUTE_THREADS) $(FLOW_ARGS)
ROUTE_MAKE    = $(subst taskset -c $(FLOW_CPUS),taskset -c $(ROUTE_CPUS),$(FLOW_MAKE))

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-route-clean flow-final flow-final-exists flow-check flow-timing \
        flow-picture flow-route-picture flow-clean

# reruns one flow step on the saved database of the step before it
flow-do-%:
	$(FLOW_MAKE) do-$*

flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

flow-place:
	$(FLOW_MAKE) place

flow-cts: flow-place
	$(FLOW_MAKE) cts

flow-grt: flow-cts
	$(FLOW_MAKE) grt

flow-route: flow-grt
	$(ROUTE_MAKE) route

# routing cleanup on the routed database (flow/route_clean.tcl): nets that
# the ECO step's last route left in violation are routed again. Its result
# replaces 5_route.odb, the final stages' input, so 'make flow-do-5_route'
# (a copy of 5_3_fillcell.odb) undoes it until this rule runs again.
FLOW_CLEAN    = $(FLOW_RESULTS)/5_4_route_clean.odb
$(FLOW_CLEAN): $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_ROOT)/flow/route_clean.tcl $(FLOW_ROOT)/flow/route_layers.tcl
	rm -f $@
	$(ROUTE_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/route_clean.tcl RUN_LOG_NAME_STEM=5_4_route_clean
	test -f $@
	cp $@ $(FLOW_RESULTS)/5_route.odb

flow-route-clean: flow-route
	$(MAKE) --no-print-directory $(FLOW_CLEAN)

# fill, final report and GDS
flow-final: flow-route-clean
	$(ROUTE_MAKE) finish

# The flow's GDS rule depends on a phony target, so each 'make finish' streams
# the GDS again. Checks of a finished database therefore build it only when
# it is missing, and the GDS stays the one that sign-off judged.
flow-final-exists:
	@if [ ! -f $(FLOW_RESULTS)/6_final.odb ] || [ ! -f $(FLOW_RESULTS)/6_final.gds ]; then \
	  $(MAKE) --no-print-directory flow-final; fi

# every check runs, and the target fails if any of them failed
flow-check: flow-place
	status=0; \
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_setup.tcl RUN_LOG_NAME_STEM=check_setup || status=1; \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_DIR=$(FLOW_ROOT)/flow taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl || status=1; \
	FLOW_RESULTS=$(FLOW_RESULTS) taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_region_supply.tcl || status=1; \
	exit $$status

flow-timing: flow-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed

flow-picture: flow-place
	FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -gui -exit $(FLOW_ROOT)/scripts/density_picture.tcl

flow-route-picture: flow-final-exists
	FLOW_RESULTS=$(FLOW_RESULTS) QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) \
	  openroad -no_init -no_splash -gui -exit $(FLOW_ROOT)/scripts/route_picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)/*/asap7/mvpp/$(FLOW_VARIANT)
