# Rugao-DEMOD back-end stages
# Included by the Makefile, whose write_stamp and run_stage macros it uses.

BACKEND_TCL := flow/backend_settings.tcl flow/corners.tcl flow/reports.tcl
# Constraints that only the repair stages after the tree add
REPAIR_SDC := flow/constraints/rugao_demod_flow.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FINAL_DIR := $(FLOW_BUILD)/final
VIEWS_DIR := $(FINAL_DIR)/views
TIMING_CORNERS := slow typical fast

.PHONY: cts hold grt route eco final views release-views

# Clock tree
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/$(DESIGN).odb $(FLOW_SDC) $(REPAIR_SDC) flow/50_cts.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/cts/$(DESIGN).odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call run_stage,cts,50_cts.tcl)

cts: $(FLOW_BUILD)/cts/$(DESIGN).odb

# Hold repair at the fast corner
$(FLOW_BUILD)/hold/inputs.sha: $(FLOW_BUILD)/cts/$(DESIGN).odb $(FLOW_SDC) $(REPAIR_SDC) flow/55_hold.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/hold/$(DESIGN).odb: $(FLOW_BUILD)/hold/inputs.sha
	$(call run_stage,hold,55_hold.tcl)

hold: $(FLOW_BUILD)/hold/$(DESIGN).odb

# Global routing and the repair on its parasitics
$(FLOW_BUILD)/grt/inputs.sha: $(FLOW_BUILD)/hold/$(DESIGN).odb $(FLOW_SDC) $(REPAIR_SDC) flow/60_global_route.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/grt/$(DESIGN).odb: $(FLOW_BUILD)/grt/inputs.sha
	$(call run_stage,grt,60_global_route.tcl)

grt: $(FLOW_BUILD)/grt/$(DESIGN).odb

# Detailed routing and fill
$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/grt/$(DESIGN).odb flow/65_detail_route.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FLOW_BUILD)/route/$(DESIGN).odb: $(FLOW_BUILD)/route/inputs.sha
	$(call run_stage,route,65_detail_route.tcl)

route: $(FLOW_BUILD)/route/$(DESIGN).odb

# Timing ECO on the routed database
# One round a corner and mode, each in a session of its own on extracted
# parasitics: TT (clock-pin slew), then FF (hold), then SS (setup, slew and
# capacitance). Every round repairs whatever its corner and mode miss and
# routes the changed nets; a round with nothing to repair copies its input.
# The routed database is extracted first, in a session that routes nothing.
ECO_ROUNDS := typical:func typical:shift fast:func fast:shift slow:func slow:shift

# Run one ECO session: $(1) names it, $(2) gives its round and files
define eco_session
( cd $(@D) && FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) $(2) \
  /usr/bin/time -f "eco $(1): %e s, %M kB" $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
  -log eco_$(1).log $(CURDIR)/$(ECO_SCRIPT) 2>&1 | grep -E '^(Error|\[ERROR|eco)' || test $${PIPESTATUS[0]} -eq 0 )
endef

# ECO_INPUT names another routed database, such as a functional ECO's, and
# ECO_SCRIPT another round script, such as ECO 1's copy.
ECO_INPUT ?= $(FLOW_BUILD)/route/$(DESIGN).odb
ECO_SCRIPT ?= flow/80_eco.tcl

$(FLOW_BUILD)/eco/inputs.sha: $(ECO_INPUT) $(FLOW_SDC) $(ECO_SCRIPT) $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME) $(ECO_ROUNDS))

$(FLOW_BUILD)/eco/$(DESIGN).odb: $(FLOW_BUILD)/eco/inputs.sha
	@echo "running eco ($(NUM_CORES) threads)"
	@mkdir -p $(@D)
	@cd $(@D) && rm -f eco_*.log *.odb *.spef
	@$(call eco_session,extract,ECO_ROUND=extract ECO_DB_IN=$(abspath $(ECO_INPUT)) ECO_SPEF_OUT=route.spef)
	@input=$(abspath $(ECO_INPUT)); spef=route.spef; \
	for round in $(ECO_ROUNDS); do \
	  name=$${round/:/_}; output=$$name.odb; \
	  if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then output=$(DESIGN).odb; fi; \
	  $(call eco_session,$$name,ECO_ROUND=$$round ECO_DB_IN=$$input ECO_SPEF_IN=$$spef ECO_DB_OUT=$$output ECO_SPEF_OUT=$${output%.odb}.spef); \
	  input=$$output; spef=$${output%.odb}.spef; \
	done
	@if grep -E '^\[WARNING STA-(0349|0363|0366|0471)\]' $(@D)/eco_*.log; then \
	  echo "eco: a constraint matches nothing"; exit 1; fi

eco: $(FLOW_BUILD)/eco/$(DESIGN).odb

# Final database, netlist, abstract, parasitics and constraints
$(FINAL_DIR)/inputs.sha: $(FLOW_BUILD)/eco/$(DESIGN).odb $(FLOW_SDC) flow/70_finish.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.sha
	$(call run_stage,final,70_finish.tcl)

FINAL_VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.v .lef .spef _func.sdc)
$(FINAL_VIEWS): $(FINAL_DIR)/$(DESIGN).odb
	@test -s $@

# Stream the layout
# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is made for that folder; otherwise the vias are lost with a warning
# only. The fakeram and fakeregfile macros have no layout.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt flow/backend.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FINAL_DIR)

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/klayout.lyt
	@echo "streaming $@"
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds: %e s, %M kB' klayout -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(FINAL_DIR)/$(DESIGN).def -rd in_files="$(GDS_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@if grep -E '^\[ERROR\]|[Ww]arning.*(via|VIA)' $(FINAL_DIR)/gds.log; then echo "gds: streaming lost cells or vias"; exit 1; fi

final: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).gds

# Timing models, one session a corner
$(VIEWS_DIR)/inputs.sha: $(FINAL_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN).spef $(FLOW_SDC) flow/75_timing_model.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME) $(TIMING_CORNERS))

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/inputs.sha
	@echo "running views $* ($(NUM_CORES) threads)"
	cd $(FINAL_DIR) && \
	  FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) TIMING_CORNER=$* \
	  /usr/bin/time -f 'views $*: %e s, %M kB' $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log views_$*.log $(CURDIR)/flow/75_timing_model.tcl 2>&1 | grep -E '^(Error|\[ERROR|views)' || test $${PIPESTATUS[0]} -eq 0
	@if grep -E '^\[WARNING STA-(0349|0363|0366|0471)\]' $(FINAL_DIR)/views_$*.log; then \
	  echo "views $*: a constraint matches nothing"; exit 1; fi

# Shift-mode constraints
# The final stage writes the func ones from its own session.
$(VIEWS_DIR)/sdc_inputs.sha: $(FINAL_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN).spef $(FLOW_SDC) scripts/write_mode_sdc.tcl $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/sdc_inputs.sha
	@echo "running views shift ($(NUM_CORES) threads)"
	cd $(FINAL_DIR) && \
	  FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) FLOW_SDC=$(abspath $(FLOW_SDC)) NUM_CORES=$(NUM_CORES) SIGNOFF_MODE=shift \
	  /usr/bin/time -f 'views shift: %e s, %M kB' $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log views_shift.log $(CURDIR)/scripts/write_mode_sdc.tcl 2>&1 | grep -E '^(Error|\[ERROR|views)' || test $${PIPESTATUS[0]} -eq 0
	@if grep -E '^\[WARNING STA-(0349|0363|0366|0471)\]' $(FINAL_DIR)/views_shift.log; then \
	  echo "views shift: a constraint matches nothing"; exit 1; fi

views: $(FINAL_VIEWS) $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(foreach corner,$(TIMING_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(FINAL_DIR)/$(DESIGN).gds

# Commit-ready copies of the abstract and the timing models
# Netlist, parasitics and GDS stay in the build. Sign-off compares these
# copies with the views just built ([[rebuilt]]).
RELEASE_DIR := views
RELEASE_VIEWS := $(RELEASE_DIR)/$(DESIGN).lef $(foreach corner,$(TIMING_CORNERS),$(RELEASE_DIR)/$(DESIGN)_$(corner).lib)

$(RELEASE_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(@D)
	cp $< $@

$(RELEASE_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	{ echo "/* Generated from the final database by scripts of flow/ ('make views', copied by 'make release-views'); do not edit */"; cat $<; } > $@

release-views: $(RELEASE_VIEWS)
