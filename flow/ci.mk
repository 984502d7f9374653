# CI checks

CI_BUILD ?= build/ci
CI_PLACED_DB := $(FLOW_BUILD)/place_global/$(DESIGN).odb
SCAN_DB := $(FLOW_BUILD)/scan/$(DESIGN).odb
SIGNOFF_THREADS ?= 4

.PHONY: ci-signoff ci-early ci-floorplan place-global

# Place globally and legalize, without repair
# The placement stage's script stops after stitching the chains, so its
# constraint check, pins, macros, chains and taps are those of the full flow.
$(FLOW_BUILD)/place_global/inputs.sha: $(FLOW_BUILD)/scan/$(DESIGN).odb $(FLOW_SDC) flow/40_place.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(CI_PLACED_DB): export PLACE_GLOBAL_ONLY = 1
$(CI_PLACED_DB): $(FLOW_BUILD)/place_global/inputs.sha
	$(call run_stage,place_global,40_place.tcl)

place-global: $(CI_PLACED_DB)

# Check the lock, the design, the bench, its mutants and coverage
ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/signoff -j $(SIGNOFF_THREADS)

# Check constraints and taps on the placed design
ci-early: $(CI_PLACED_DB)
	signoff run signoff/$(DESIGN).toml --early $(CI_PLACED_DB) --out $(CI_BUILD)/early -j $(SIGNOFF_THREADS)

# Hold the placed design to the floorplan and scan plan
# The second step moves a macro in a copy of the database and expects the check to fail on it.
ci-floorplan: $(CI_PLACED_DB) $(SCAN_DB)
	FLOORPLAN_SCAN_DB=$(SCAN_DB) FLOORPLAN_PLACED_DB=$(CI_PLACED_DB) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	@mkdir -p $(CI_BUILD)/floorplan_fault
	FAULT_DB_IN=$(CI_PLACED_DB) FAULT_DB_OUT=$(CI_BUILD)/floorplan_fault/$(DESIGN).odb \
	  $(OPENROAD) -no_init -exit tests/faults/move_macro.tcl
	@echo "checking the moved macro, which must fail"
	@if FLOORPLAN_SCAN_DB=$(SCAN_DB) FLOORPLAN_PLACED_DB=$(CI_BUILD)/floorplan_fault/$(DESIGN).odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CI_BUILD)/floorplan_fault/check.log 2>&1; then \
	  echo "floorplan check passed a moved macro"; exit 1; \
	fi
	@grep '^FAIL macro/' $(CI_BUILD)/floorplan_fault/check.log
