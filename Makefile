CONFIG := signoff/mvpp.toml
WORK := build/signoff-work
TEST_CHECKS := lock,design,bench
PLACED := 3_place

include flow/flow.mk

.PHONY: test validate ci ci-place early placed signoff

test: validate
	signoff run $(CONFIG) --only $(TEST_CHECKS) --out $(WORK)/test

validate:
	signoff validate $(CONFIG)

ci: test ci-place

# flow through placement, then constraints, placement, macros, supplies and the floorplan
ci-place:
	$(MAKE) flow-place
	$(MAKE) early
	$(MAKE) placed
	$(MAKE) flow-check

early:
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/$(PLACED).odb --out $(WORK)/early

placed:
	signoff run $(CONFIG) --only placement,macros,grid -D results=$(FLOW_RESULTS) -D layout=$(PLACED) --out $(WORK)/placed

signoff:
	$(MAKE) flow-final
	signoff run $(CONFIG)
