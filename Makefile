# Rugao-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := rugao_demod
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= openroad

FLOW_BUILD ?= build/flow
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base

# The platform sets DONT_USE_CELLS itself, so the full list goes on make's
# command line. DFFHQx4 has no scan twin, which leaves Yosys with DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Constraints of both modes
FLOW_SDC := flow/constraints/$(DESIGN).sdc

RTL_FILES ?= $(sort $(wildcard design.json rtl/*.sv rtl/*.v rtl/*.svh rtl/macros/*.v rtl/macros/*.sv))
COMMON_TCL := flow/settings.tcl flow/tech.tcl flow/pins.tcl

.PHONY: all flow synth floorplan pdn scan place image image-routed image-units ci clean-flow timing-func timing-pairs signoff \
  signoff-command reports-checks FORCE
all: flow
flow: place

-include flow/ci.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/reports.mk

ci: ci-signoff ci-early ci-floorplan

# Content stamps
# A stage's stamp holds the hashes of its inputs and settings. It is
# rewritten only when that text changes, so a stage reruns on content and
# never on dates alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@D) changed"; fi
endef

# Run one openroad stage
# The stage fails on a Tcl error and on any SDC command that matched no
# object, because OpenSTA only warns about those.
define run_stage
	@echo "running $(1) ($(NUM_CORES) threads)"
	@mkdir -p $(FLOW_BUILD)/$(1)
	cd $(FLOW_BUILD)/$(1) && \
	  FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) \
	  /usr/bin/time -f '$(1): %e s, %M kB' $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log $(1).log $(CURDIR)/flow/$(2) 2>&1 | grep -E '^(Error|\[ERROR|$(1):)' || test $${PIPESTATUS[0]} -eq 0
	@if grep -E '^\[WARNING STA-(0349|0363|0366|0471)\]' $(FLOW_BUILD)/$(1)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

# Synthesis
$(FLOW_BUILD)/synth/inputs.sha: $(RTL_FILES) flow/config.mk flow/synth_keep.tcl FORCE
	$(call write_stamp,"$(DONT_USE_CELLS)" $(FLOW_HOME))

$(FLOW_BUILD)/synth/$(DESIGN).v: $(FLOW_BUILD)/synth/inputs.sha
	@echo "running synth ($(NUM_CORES) threads)"
	mkdir -p $(ORFS_WORK)
	$(MAKE) -C $(ORFS_WORK) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" clean_synth
	cd $(ORFS_WORK) && /usr/bin/time -f 'synth: %e s, %M kB' $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" SDC_FILE=$(abspath $(FLOW_SDC)) TMPDIR=/tmp $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_RESULTS)/1_2_yosys.sdc $(@D)/$(DESIGN).sdc
	cp $(ORFS_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt $(@D)/synth_stat.txt
	@grep -E 'Chip area|cells$$' $(@D)/synth_stat.txt | tail -3

synth: $(FLOW_BUILD)/synth/$(DESIGN).v

# Floorplan
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/$(DESIGN).v flow/10_floorplan.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/floorplan/$(DESIGN).odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,10_floorplan.tcl)

floorplan: $(FLOW_BUILD)/floorplan/$(DESIGN).odb

# Power grid
$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/floorplan/$(DESIGN).odb flow/20_pdn.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/pdn/$(DESIGN).odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,20_pdn.tcl)

pdn: $(FLOW_BUILD)/pdn/$(DESIGN).odb

# Scan replacement
$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/pdn/$(DESIGN).odb $(FLOW_BUILD)/synth/$(DESIGN).v flow/30_scan.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/scan/$(DESIGN).odb: $(FLOW_BUILD)/scan/inputs.sha
	$(call run_stage,scan,30_scan.tcl)

scan: $(FLOW_BUILD)/scan/$(DESIGN).odb

# Placement
$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/scan/$(DESIGN).odb $(FLOW_SDC) flow/40_place.tcl $(COMMON_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/place/$(DESIGN).odb: $(FLOW_BUILD)/place/inputs.sha
	$(call run_stage,place,40_place.tcl)

place: $(FLOW_BUILD)/place/$(DESIGN).odb

# Picture of the placed design
$(FLOW_BUILD)/place/$(DESIGN).png: $(FLOW_BUILD)/place/$(DESIGN).odb flow/image.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(FLOW_BUILD)/place/$(DESIGN).def \
	  -rd png_file=$@ -rd image_width=900 -r flow/image.py

runs/placed.png: $(FLOW_BUILD)/place/$(DESIGN).png
	cp $< $@

image: runs/placed.png

# Picture of the routed design
runs/routed.png: $(FLOW_BUILD)/final/$(DESIGN).odb flow/image_routed.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(FLOW_BUILD)/final/$(DESIGN).def \
	  -rd png_file=$@ -rd image_width=900 -r flow/image_routed.py

image-routed: runs/routed.png

# Picture of the cells by unit
# The database is checked rather than made, so a missing one stops the
# picture instead of starting the flow.
UNITS_DB ?= $(FLOW_BUILD)/final/$(DESIGN).odb
UNITS_DIR ?= $(FLOW_BUILD)/units
runs/units.png: scripts/dump_units.tcl scripts/draw_units.py FORCE
	@test -f $(UNITS_DB) || { echo "image-units: $(UNITS_DB) is missing"; exit 1; }
	@mkdir -p $(UNITS_DIR)
	cd $(UNITS_DIR) && PROJECT_DIR=$(CURDIR) UNITS_DB=$(abspath $(UNITS_DB)) UNITS_FILE=units.txt \
	  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log dump_units.log $(CURDIR)/scripts/dump_units.tcl \
	  | grep -E '^(Error|\[ERROR|dump_units)' || test $${PIPESTATUS[0]} -eq 0
	klayout -zz -rd units_file=$(UNITS_DIR)/units.txt -rd png_file=$@ -rd image_width=1200 \
	  -rd caption="$(DESIGN) $(UNITS_DB)" -r scripts/draw_units.py

image-units: runs/units.png

clean-flow:
	rm -rf $(FLOW_BUILD)

# Func-mode timing of the placed design, as sign-off times it
timing-func: $(FLOW_BUILD)/place/$(DESIGN).odb
	@mkdir -p $(FLOW_BUILD)/timing_func
	cd $(FLOW_BUILD)/timing_func && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	  STA_DB=$(abspath $<) $(OPENROAD) -no_init -exit -threads $(NUM_CORES) $(CURDIR)/scripts/report_func_timing.tcl

# Func-mode timing of each pair of clocks on the final database and its SPEF
timing-pairs: $(FINAL_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN).spef
	@mkdir -p $(FLOW_BUILD)/timing_pairs
	for corner in slow fast; do \
	  (cd $(FLOW_BUILD)/timing_pairs && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
	    TIMING_CORNER=$$corner STA_DB=$(abspath $(FINAL_DIR)/$(DESIGN).odb) STA_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN).spef) \
	    $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log pairs_$$corner.log $(CURDIR)/scripts/report_pairs.tcl > /dev/null) || exit 1; \
	done
	@cat $(FLOW_BUILD)/timing_pairs/pairs_slow.rpt $(FLOW_BUILD)/timing_pairs/pairs_fast.rpt

# Whole sign-off: every stage to GDS and the views, the pictures (the cells'
# picture from a recipe, since it checks the final database rather than
# making it, and under make -j would run before the final stage), then the
# sign-off command beside the timing, clock and latency reports and the
# project's own checks, which take REPORT_CORES threads
# The reports run from a recipe rather than as a prerequisite, so that under
# make -j they never read a final database that is still being written.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= $(NUM_CORES)
REPORT_CORES ?= 2
SIGNOFF_ARGS ?=
signoff: final views runs/routed.png
	$(MAKE) runs/units.png
	$(MAKE) -j 2 signoff-command reports-checks

signoff-command:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

reports-checks:
	$(MAKE) reports checks NUM_CORES=$(REPORT_CORES)
