HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     ?= $(HANDOFF_DIR)/work
HANDOFF_SIGNOFF  ?= build/signoff/mvpp-final
# the bump map of the database's own floorplan
HANDOFF_CONFIG   ?= signoff/mvpp.toml
HANDOFF_CPUS     ?= $(FLOW_CPUS)
HANDOFF_JOBS     ?= 3
HANDOFF_MODES     = func_on func_off scan_capture scan_shift
HANDOFF_CORNERS   = SS FF

HANDOFF_OPENROAD  = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1 -exit
HANDOFF_PLATFORM  = $(FLOW_HOME)/platforms/asap7

# final database, never rebuilt here; every view that is read from it
# depends on it, so a new database gives new views
HANDOFF_INPUTS    = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
HANDOFF_FINAL     = $(abspath $(FLOW_RESULTS)/6_final.odb)

# The sign-off run's extraction is preferred. The flow's own SPEF stands in
# for both corners when that run is missing, and the choice is written down.
HANDOFF_SPEF_SS   = $(abspath $(or $(wildcard $(HANDOFF_SIGNOFF)/parasitics/SS.spef),$(FLOW_RESULTS)/6_final.spef))
HANDOFF_SPEF_FF   = $(abspath $(or $(wildcard $(HANDOFF_SIGNOFF)/parasitics/FF.spef),$(FLOW_RESULTS)/6_final.spef))

HANDOFF_MODELS    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/liberty/mvpp_$(mode)_$(corner).lib))
HANDOFF_SDCS      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/mvpp_$(mode).sdc)
HANDOFF_VIEWS     = $(HANDOFF_DIR)/mvpp.gds $(HANDOFF_DIR)/mvpp.lef $(HANDOFF_DIR)/mvpp.v $(HANDOFF_DIR)/mvpp_pg.v \
                    $(HANDOFF_DIR)/mvpp_SS.spef $(HANDOFF_DIR)/mvpp_FF.spef $(HANDOFF_DIR)/mvpp.upf \
                    $(HANDOFF_MODELS)
HANDOFF_CHECKS    = $(HANDOFF_DIR)/checks/lef.rpt $(HANDOFF_DIR)/checks/upf.rpt \
                    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/ports_$(mode)_$(corner).rpt))

.PHONY: handoff handoff-inputs handoff-views handoff-checks handoff-bad-inputs handoff-clean

# views of the final database, then a check of each
handoff: handoff-inputs
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-checks

handoff-inputs:
	@status=0; \
	for file in $(HANDOFF_INPUTS) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF); do \
	  if [ ! -f $$file ]; then echo "handoff: $$file is missing; make flow-final builds the final database"; status=1; fi; \
	done; \
	exit $$status
	@if [ -f $(HANDOFF_SIGNOFF)/parasitics/SS.spef ] && ! cmp -s $(HANDOFF_SIGNOFF)/layout/final.v $(FLOW_RESULTS)/6_final.v; then \
	  echo "handoff: the sign-off run in $(HANDOFF_SIGNOFF) judged another netlist than $(FLOW_RESULTS)/6_final.v;" \
	    "run make signoff, or pass HANDOFF_SIGNOFF=none to take the flow's SPEF"; exit 1; fi
	@mkdir -p $(HANDOFF_DIR)
	@echo "SS $(HANDOFF_SPEF_SS)" > $(HANDOFF_DIR)/parasitics.txt
	@echo "FF $(HANDOFF_SPEF_FF)" >> $(HANDOFF_DIR)/parasitics.txt
	@case "$(HANDOFF_SPEF_SS)" in *6_final.spef) \
	  echo "handoff: no sign-off parasitics under $(HANDOFF_SIGNOFF), the flow's 6_final.spef stands in at both corners";; esac

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_SDCS)

handoff-checks: $(HANDOFF_CHECKS)

$(HANDOFF_DIR)/mvpp.gds: $(FLOW_RESULTS)/6_final.gds
	cp $< $@

$(HANDOFF_DIR)/mvpp.upf: flow/mvpp.upf
	cp $< $@

$(HANDOFF_DIR)/mvpp_SS.spef: $(HANDOFF_SPEF_SS)
	cp $< $@

$(HANDOFF_DIR)/mvpp_FF.spef: $(HANDOFF_SPEF_FF)
	cp $< $@

$(HANDOFF_DIR)/mvpp.lef: $(FLOW_RESULTS)/6_final.odb scripts/handoff_abstract.tcl $(HANDOFF_CONFIG)
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_CONFIG=$(HANDOFF_CONFIG) HANDOFF_LEF=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_DIR)/mvpp_pg.v: $(HANDOFF_DIR)/mvpp.v
$(HANDOFF_DIR)/mvpp.v: $(FLOW_RESULTS)/6_final.odb scripts/handoff_netlist.tcl
	mkdir -p $(HANDOFF_WORK)
	HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_OUT=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# constraints without the neighbours' drivers and loads
$(HANDOFF_WORK)/constraints.done: $(wildcard constraints/*.sdc)
	mkdir -p $(HANDOFF_WORK)/root/constraints
	for file in constraints/*.sdc; do \
	  grep -v '^set_driving_cell\|^set_load' $$file > $(HANDOFF_WORK)/root/constraints/$$(basename $$file); \
	done
	grep -h '^set_driving_cell\|^set_load' constraints/*.sdc > $(HANDOFF_WORK)/neighbours.sdc
	test -s $(HANDOFF_WORK)/neighbours.sdc
	touch $@

# run-time copies of the sequential libraries without the clock gates' when condition
$(HANDOFF_WORK)/liberty.done:
	mkdir -p $(HANDOFF_WORK)/liberty
	for corner in $(HANDOFF_CORNERS); do for vt in RVT LVT SLVT; do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib \
	    > $(HANDOFF_WORK)/liberty/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
	done; done
	touch $@

# one session for each mode and corner
define handoff_model
$(HANDOFF_DIR)/liberty/mvpp_$(1)_$(2).lib: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_SPEF_$(2)) scripts/handoff_model.tcl \
    $(HANDOFF_WORK)/constraints.done $(HANDOFF_WORK)/liberty.done
	mkdir -p $(HANDOFF_DIR)/liberty $(HANDOFF_DIR)/sdc $(HANDOFF_WORK)/models
	HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_SPEF=$(HANDOFF_SPEF_$(2)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_LIBERTY=$(HANDOFF_WORK)/liberty HANDOFF_OUT=$(HANDOFF_WORK)/models \
	  HANDOFF_NEIGHBOURS=$(HANDOFF_WORK)/neighbours.sdc MVPP_ROOT=$(abspath $(HANDOFF_WORK)/root) FLOW_HOME=$(FLOW_HOME) \
	  $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_WORK)/models/mvpp_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/models/mvpp_$(1)_$(2).log; exit 1; }
	$(if $(filter SS,$(2)),cp $(HANDOFF_WORK)/models/mvpp_$(1).sdc $(HANDOFF_DIR)/sdc/mvpp_$(1).sdc)
	cp $(HANDOFF_WORK)/models/mvpp_$(1)_$(2).lib $$@

$(HANDOFF_DIR)/checks/ports_$(1)_$(2).rpt: $(HANDOFF_DIR)/liberty/mvpp_$(1)_$(2).lib scripts/handoff_port_check.tcl
	mkdir -p $(HANDOFF_DIR)/checks
	HANDOFF_MODEL=$$< HANDOFF_ARRIVAL=$(HANDOFF_WORK)/models/mvpp_$(1)_$(2).arrival HANDOFF_MODE=$(1) \
	  HANDOFF_TOP=$(HANDOFF_WORK)/models/mvpp_$(1)_$(2)_top.v \
	  HANDOFF_CORNER=$(2) FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit scripts/handoff_port_check.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
	mv $$@.log $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF_SDCS): $(HANDOFF_DIR)/sdc/mvpp_%.sdc: $(HANDOFF_DIR)/liberty/mvpp_%_SS.lib

$(HANDOFF_DIR)/checks/lef.rpt: $(HANDOFF_DIR)/mvpp.lef $(FLOW_RESULTS)/6_final.odb scripts/handoff_lef_check.tcl
	mkdir -p $(HANDOFF_DIR)/checks
	HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_LEF=$< HANDOFF_CONFIG=$(HANDOFF_CONFIG) \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef_check.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

$(HANDOFF_DIR)/checks/upf.rpt: flow/mvpp.upf $(FLOW_RESULTS)/6_final.odb scripts/handoff_upf_check.tcl
	mkdir -p $(HANDOFF_DIR)/checks
	HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_UPF=flow/mvpp.upf \
	  $(HANDOFF_OPENROAD) scripts/handoff_upf_check.tcl > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	mv $@.log $@

# Each check on a damaged copy of its view, where it must fail: a clamp
# instance that does not exist, a signal pin moved by 1 um, and an ingress
# setup arc 600 ps longer.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-bad-inputs: $(HANDOFF_DIR)/mvpp.lef $(HANDOFF_DIR)/liberty/mvpp_func_on_SS.lib
	mkdir -p $(HANDOFF_BAD)
	sed 's/u_clamp\/u_class1_and/u_clamp\/u_class9_and/' flow/mvpp.upf > $(HANDOFF_BAD)/mvpp.upf
	awk '/PIN in_valid/ {pin = 1} pin && /^ *RECT/ && !moved {$$3 += 1; $$5 += 1; moved = 1} {print}' \
	  $(HANDOFF_DIR)/mvpp.lef > $(HANDOFF_BAD)/mvpp.lef
	awk '/pin\("in_valid"\)/ {pin = 1} pin && /setup_rising/ {setup = 1} \
	  setup && /values/ && count < 2 {match($$0, /-?[0-9.]+/); value = substr($$0, RSTART, RLENGTH); \
	  sub(value, value + 600); count++} {print}' $(HANDOFF_DIR)/liberty/mvpp_func_on_SS.lib > $(HANDOFF_BAD)/mvpp_func_on_SS.lib
	status=0; \
	if HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_UPF=$(HANDOFF_BAD)/mvpp.upf \
	  $(HANDOFF_OPENROAD) scripts/handoff_upf_check.tcl > $(HANDOFF_BAD)/upf.rpt 2>&1; then \
	  echo "handoff-bad-inputs: the UPF check passed a missing clamp"; status=1; fi; \
	if HANDOFF_DB=$(HANDOFF_FINAL) HANDOFF_LEF=$(HANDOFF_BAD)/mvpp.lef HANDOFF_CONFIG=$(HANDOFF_CONFIG) \
	  $(HANDOFF_OPENROAD) scripts/handoff_lef_check.tcl > $(HANDOFF_BAD)/lef.rpt 2>&1; then \
	  echo "handoff-bad-inputs: the LEF check passed a moved pin"; status=1; fi; \
	if HANDOFF_MODEL=$(HANDOFF_BAD)/mvpp_func_on_SS.lib HANDOFF_ARRIVAL=$(HANDOFF_WORK)/models/mvpp_func_on_SS.arrival \
	  HANDOFF_TOP=$(HANDOFF_BAD)/top.v HANDOFF_MODE=func_on HANDOFF_CORNER=SS FLOW_HOME=$(FLOW_HOME) \
	  taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit scripts/handoff_port_check.tcl > $(HANDOFF_BAD)/ports.rpt 2>&1; then \
	  echo "handoff-bad-inputs: the port check passed a slow ingress arc"; status=1; fi; \
	grep -h "^FAIL" $(HANDOFF_BAD)/upf.rpt $(HANDOFF_BAD)/lef.rpt $(HANDOFF_BAD)/ports.rpt; \
	exit $$status

handoff-clean:
	rm -rf $(HANDOFF_DIR)
