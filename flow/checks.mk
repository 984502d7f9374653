# Project checks beyond sign-off
# Included by the Makefile. Each check-*-fault target feeds its check a
# deliberately bad input and succeeds only when the check fails on it. The
# checks judge the databases and netlists that exist and fail when one is
# missing, so none of them starts a flow stage.

CHECK_BUILD ?= build/checks
CHECK_SYNTH_NETLIST := $(FLOW_BUILD)/synth/$(DESIGN).v
CHECK_SCAN_DB := $(FLOW_BUILD)/scan/$(DESIGN).odb
CHECK_PLACED_DB := $(FLOW_BUILD)/place/$(DESIGN).odb
# The final database, its netlist and its extracted parasitics
CHECK_FINAL_DB := $(FLOW_BUILD)/final/$(DESIGN).odb
CHECK_FINAL_NETLIST := $(FLOW_BUILD)/final/views/$(DESIGN).v
CLOCK_TREE_DB ?= $(CHECK_FINAL_DB)
CLOCK_TREE_SPEF ?= $(FLOW_BUILD)/final/views/$(DESIGN).spef
CHECK_ENV := FLOW_HOME=$(FLOW_HOME)

.PHONY: checks checks-faults check-cells check-cells-fault check-clock-tree check-clock-tree-fault \
  check-pilot-loop check-pilot-loop-fault check-saturated check-saturated-fault check-xprop check-xprop-rtl check-xprop-rtl-fault check-xprop-fault check-scan check-scan-fault

checks: check-cells check-clock-tree check-pilot-loop check-xprop-rtl check-xprop check-scan check-model check-saturated
checks-faults: check-cells-fault check-clock-tree-fault check-pilot-loop-fault check-saturated-fault check-xprop-rtl-fault check-xprop-fault check-scan-fault \
  check-model-fault

# Run a check that must fail: target name, log file, command
define expect_failure
	@mkdir -p $(dir $(2))
	@echo "$(1): running on a bad input, which must fail"
	@if $(3) > $(2) 2>&1; then tail -20 $(2); echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -E '^(FAIL|[a-z_]+: FAIL)' $(2) | head -12
	@echo "$(1): failed as it must"
endef

# SLVT share, outline and utilization after scan replacement, then the SLVT
# share and outline of the final database, whose utilization is reported only
check-cells:
	$(CHECK_ENV) CELLS_DB=$(CHECK_SCAN_DB) $(OPENROAD) -no_init -exit scripts/check_cells.tcl
	$(CHECK_ENV) CELLS_DB=$(CHECK_FINAL_DB) CELLS_UTILIZATION=0 $(OPENROAD) -no_init -exit scripts/check_cells.tcl

check-cells-fault:
	@mkdir -p $(CHECK_BUILD)/cells_fault
	FAULT_DB_IN=$(CHECK_SCAN_DB) FAULT_DB_OUT=$(CHECK_BUILD)/cells_fault/$(DESIGN).odb \
	  $(OPENROAD) -no_init -exit tests/faults/swap_slvt.tcl
	$(call expect_failure,$@,$(CHECK_BUILD)/cells_fault/check.log,\
	  $(CHECK_ENV) CELLS_DB=$(CHECK_BUILD)/cells_fault/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/check_cells.tcl)

# Insertion delay and skew on the final database with its extracted parasitics
check-clock-tree:
	$(CHECK_ENV) CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/check_clock_tree.tcl

check-clock-tree-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/clock_tree_fault/check.log,\
	  $(CHECK_ENV) CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_SKEW_LIMIT=5 \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/check_clock_tree.tcl)

# Pilot loop latency in RTL simulation
check-pilot-loop:
	tests/pilot_loop/run.sh

check-pilot-loop-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/pilot_loop_fault/check.log,\
	  BUILD_DIR=$(CHECK_BUILD)/pilot_loop_fault tests/pilot_loop/run.sh +limit_qtr=9)

# SATURATED counter against its unit bench
check-saturated:
	tests/unit/run_saturated.sh

check-saturated-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/saturated_fault/check.log,\
	  SATURATED_WORK=$(CHECK_BUILD)/saturated_fault tests/unit/run_saturated.sh $(CURDIR)/rtl +count_error=1)

# Known control outputs after reset, final netlist
check-xprop:
	$(CHECK_ENV) tests/xprop/run.sh $(CHECK_FINAL_NETLIST)

check-xprop-rtl:
	$(CHECK_ENV) BUILD_DIR=$(CHECK_BUILD)/xprop_rtl tests/xprop/run.sh --rtl

check-xprop-rtl-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/xprop_rtl_fault/check.log,\
	  $(CHECK_ENV) BUILD_DIR=$(CHECK_BUILD)/xprop_rtl_fault tests/xprop/run.sh --rtl --unknown mac_qual_valid)

check-xprop-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/xprop_fault/check.log,\
	  $(CHECK_ENV) BUILD_DIR=$(CHECK_BUILD)/xprop_fault tests/xprop/run.sh $(CHECK_FINAL_NETLIST) --unknown mac_qual_valid)

# Scan shift through every chain of the final database
check-scan:
	$(CHECK_ENV) tests/scan/run.sh $(CHECK_FINAL_DB)

check-scan-fault:
	$(call expect_failure,$@,$(CHECK_BUILD)/scan_fault/check.log,\
	  $(CHECK_ENV) BUILD_DIR=$(CHECK_BUILD)/scan_fault tests/scan/run.sh $(CHECK_FINAL_DB) --break 5)

# Port paths of the timing models against flat timing of the final database
# Each corner's flat figures take one openroad session on the final database
# and its SPEF. The model is then timed by OpenSTA in a top that holds one
# instance of the block.
STA ?= sta
MODEL_CORNERS := slow typical fast
MODEL_VIEWS := $(FLOW_BUILD)/final/views
MODEL_ENV := $(CHECK_ENV) PROJECT_DIR=$(CURDIR) NUM_CORES=4
model_flat = $(MODEL_ENV) TIMING_CORNER=$(1) MODEL_DB=$(CHECK_FINAL_DB) MODEL_SPEF=$(MODEL_VIEWS)/$(DESIGN).spef \
  MODEL_FLAT_OUT=$(CHECK_BUILD)/model/flat_$(1).txt $(OPENROAD) -no_init -exit -threads 4 scripts/check_model_flat.tcl \
  > $(CHECK_BUILD)/model/flat_$(1).log 2>&1 && grep '^check_model:' $(CHECK_BUILD)/model/flat_$(1).log
model_time = $(MODEL_ENV) TIMING_CORNER=$(1) MODEL_LIB=$(2) MODEL_FLAT_OUT=$(CHECK_BUILD)/model/flat_$(1).txt \
  MODEL_REPORT=$(3) $(STA) -no_init -no_splash -exit scripts/check_model.tcl

.PHONY: check-model check-model-fault

check-model:
	@mkdir -p $(CHECK_BUILD)/model
	@for corner in $(MODEL_CORNERS); do \
	  $(call model_flat,$$corner) || exit 1; \
	  $(call model_time,$$corner,$(MODEL_VIEWS)/$(DESIGN)_$$corner.lib,$(CHECK_BUILD)/model/paths_$$corner.rpt) || exit 1; \
	done

# The slow model without the clock-to-output arc of llr_tvalid
check-model-fault:
	@mkdir -p $(CHECK_BUILD)/model $(CHECK_BUILD)/model_fault
	@test -s $(CHECK_BUILD)/model/flat_slow.txt || $(call model_flat,slow)
	tclsh scripts/drop_model_arc.tcl $(MODEL_VIEWS)/$(DESIGN)_slow.lib llr_tvalid $(CHECK_BUILD)/model_fault/$(DESIGN)_slow.lib
	$(call expect_failure,$@,$(CHECK_BUILD)/model_fault/check.log,\
	  $(call model_time,slow,$(CHECK_BUILD)/model_fault/$(DESIGN)_slow.lib,$(CHECK_BUILD)/model_fault/paths_slow.rpt))
