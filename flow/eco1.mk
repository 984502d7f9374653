# Rugao-DEMOD ECO 1: saturated LLR count on release 1.0's final database
# Runs at commit 4d12c99 (tag v1.1), whose Makefile includes it; the Makefile
# now lays out the RTL that carries the ECO and leaves this file out. There the
# release's RTL and flow stay as they are; the
# patch in eco/ is applied to a copy, whose new modules alone are synthesized
# and spliced into the release's final database. The timing ECO, the final
# stage and the views then run on the spliced database in a build of their own.

ECO1_PATCH := eco/rugao_demod_eco1.patch
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_FLOW := build/flow_eco1
# The release's build, which an inner make for the ECO does not change
RELEASE_BUILD := build/flow
ECO1_MODULES := demod_\w+_saturated

ECO1_SOURCES := $(sort $(wildcard design.json rtl/*.sv rtl/macros/*.sv model/*.sv model/macros/*.sv tb/*.sv \
  flow/constraints/*.sdc)) flow/config.mk flow/synth_keep.tcl flow/eco1_cells.mk eco/eco_cells.py

.PHONY: eco1-src eco1-synth eco1-cells eco1-splice eco1 eco1-signoff eco1-signoff-command checks-eco1 checks-eco1-faults reports-eco1 \
  eco1-release-views

# Patched copy
# design.json in the copy names its files from the copy's root, for synthesis;
# the one beside it names them from the project's root, for sign-off.
$(ECO1_BUILD)/src.sha: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	$(call write_stamp,)

$(ECO1_BUILD)/design.json: $(ECO1_BUILD)/src.sha
	@echo "patching a copy of the release's sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/flow
	cp -r rtl model tb design.json $(ECO1_SRC)/
	cp -r flow/config.mk flow/synth_keep.tcl flow/eco1_cells.mk flow/constraints $(ECO1_SRC)/flow/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO1_PATCH)
	python3 eco/eco_cells.py $(ECO1_SRC)/rtl/rugao_demod.sv '$(ECO1_MODULES)' $(ECO1_SRC)/rugao_demod_eco1_cells.sv $(ECO1_SRC)/rtl
	python3 -c 'import json, sys; \
	  src = sys.argv[1]; design = json.load(open(src + "/design.json")); \
	  design["files"] = [src + "/" + f for f in design["files"]]; \
	  design["bench"]["files"] = [src + "/" + f for f in design["bench"]["files"]]; \
	  design["model"] = src + "/" + design["model"]; \
	  design["flow"]["config"] = src + "/" + design["flow"]["config"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO1_SRC) $@

eco1-src: $(ECO1_BUILD)/design.json

# Synthesis of the patched RTL, for the equivalence check
$(ECO1_FLOW)/synth/$(DESIGN).v: $(ECO1_BUILD)/design.json
	@echo "running eco1 synth ($(NUM_CORES) threads)"
	rm -rf $(ECO1_FLOW)/orfs
	mkdir -p $(ECO1_FLOW)/orfs $(@D)
	cd $(ECO1_FLOW)/orfs && /usr/bin/time -f 'eco1 synth: %e s, %M kB' $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(ECO1_SRC)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1_FLOW)/orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" TMPDIR=/tmp \
	  $(CURDIR)/$(ECO1_FLOW)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	cp $(ECO1_FLOW)/orfs/results/asap7/$(DESIGN)/base/1_2_yosys.v $@
	cp $(ECO1_FLOW)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(@D)/synth_stat.txt

eco1-synth: $(ECO1_FLOW)/synth/$(DESIGN).v

# Synthesis of the new modules alone, with the release's settings
ECO1_CELLS_NETLIST := $(ECO1_FLOW)/cells/$(DESIGN)_eco1_cells.v

$(ECO1_CELLS_NETLIST): $(ECO1_BUILD)/design.json
	@echo "running eco1 cell synthesis"
	rm -rf $(ECO1_FLOW)/cells_orfs
	mkdir -p $(ECO1_FLOW)/cells_orfs $(@D)
	cd $(ECO1_FLOW)/cells_orfs && /usr/bin/time -f 'eco1 cells: %e s, %M kB' $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/$(ECO1_SRC)/flow/eco1_cells.mk WORK_HOME=$(CURDIR)/$(ECO1_FLOW)/cells_orfs NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" TMPDIR=/tmp \
	  $(CURDIR)/$(ECO1_FLOW)/cells_orfs/results/asap7/$(DESIGN)_eco1_cells/base/1_2_yosys.v > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	cp $(ECO1_FLOW)/cells_orfs/results/asap7/$(DESIGN)_eco1_cells/base/1_2_yosys.v $@
	cp $(ECO1_FLOW)/cells_orfs/reports/asap7/$(DESIGN)_eco1_cells/base/synth_stat.txt $(@D)/synth_stat.txt

# List the cells and their connections
$(ECO1_FLOW)/cells/cells.tcl: $(ECO1_CELLS_NETLIST) flow/85_eco1_cells.tcl $(COMMON_TCL)
	cd $(@D) && FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) ECO1_CELLS_NETLIST=$(notdir $<) \
	  $(OPENROAD) -no_init -exit -log cells.log $(CURDIR)/flow/85_eco1_cells.tcl 2>&1 | grep -E '^(Error|\[ERROR|eco1)' || test $${PIPESTATUS[0]} -eq 0

eco1-cells: $(ECO1_FLOW)/cells/cells.tcl

# Splice, place, hang on the tree, link into the chains and route
$(ECO1_FLOW)/splice/inputs.sha: $(RELEASE_BUILD)/final/$(DESIGN).odb $(ECO1_FLOW)/cells/cells.tcl flow/86_eco1_splice.tcl \
  $(COMMON_TCL) $(BACKEND_TCL) FORCE
	$(call write_stamp,$(FLOW_HOME))

$(ECO1_FLOW)/splice/$(DESIGN).odb: $(ECO1_FLOW)/splice/inputs.sha
	@echo "running eco1 splice ($(NUM_CORES) threads)"
	cd $(@D) && FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	  ECO1_RELEASE_DB=$(CURDIR)/$(RELEASE_BUILD)/final/$(DESIGN).odb ECO1_CELLS=$(CURDIR)/$(ECO1_FLOW)/cells/cells.tcl \
	  /usr/bin/time -f 'eco1 splice: %e s, %M kB' $(OPENROAD) -no_init -exit -threads $(NUM_CORES) \
	  -log splice.log $(CURDIR)/flow/86_eco1_splice.tcl 2>&1 | grep -E '^(Error|\[ERROR|eco1)' || test $${PIPESTATUS[0]} -eq 0

eco1-splice: $(ECO1_FLOW)/splice/$(DESIGN).odb

# Timing ECO, final stage, GDS and views of the spliced database
ECO1_MAKE := $(MAKE) FLOW_BUILD=$(ECO1_FLOW) ECO_INPUT=$(ECO1_FLOW)/splice/$(DESIGN).odb ECO_SCRIPT=flow/87_eco1_round.tcl NUM_CORES=$(NUM_CORES)

eco1: $(ECO1_FLOW)/splice/$(DESIGN).odb $(ECO1_FLOW)/synth/$(DESIGN).v
	$(ECO1_MAKE) final views

# Picture of the routed ECO
runs/eco1_routed.png: $(ECO1_FLOW)/final/$(DESIGN).odb flow/image_routed.py
	FLOW_HOME=$(FLOW_HOME) klayout -zz -rd def_file=$(ECO1_FLOW)/final/$(DESIGN).def \
	  -rd png_file=$@ -rd image_width=900 -r flow/image_routed.py

# Sign-off of the ECO alone, beside the project's checks on its final database
eco1-signoff: eco1
	$(MAKE) runs/eco1_routed.png
	$(MAKE) -j 2 eco1-signoff-command checks-eco1

eco1-signoff-command:
	signoff run signoff/$(DESIGN)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# Four-state runs on the patched RTL and the ECO's final netlist, scan shift
# through every chain of its final database, and its clock tree
ECO1_CHECKS := build/checks_eco1
checks-eco1:
	$(CHECK_ENV) BUILD_DIR=$(ECO1_CHECKS)/xprop_rtl DESIGN_JSON=$(CURDIR)/$(ECO1_BUILD)/design.json tests/xprop/run.sh --rtl
	$(CHECK_ENV) BUILD_DIR=$(ECO1_CHECKS)/xprop tests/xprop/run.sh $(ECO1_FLOW)/final/views/$(DESIGN).v
	$(CHECK_ENV) BUILD_DIR=$(ECO1_CHECKS)/scan tests/scan/run.sh $(ECO1_FLOW)/final/$(DESIGN).odb
	$(CHECK_ENV) CLOCK_TREE_DB=$(ECO1_FLOW)/final/$(DESIGN).odb CLOCK_TREE_SPEF=$(ECO1_FLOW)/final/views/$(DESIGN).spef \
	  $(OPENROAD) -no_init -exit -threads 4 scripts/check_clock_tree.tcl
	tests/unit/run_saturated.sh
	$(MAKE) reports-eco1

# Timing of the new paths, the block's worst paths before and after, and the
# clock-pin slew of the leaves that took new sinks, one corner and mode a session
ECO1_REPORT_SESSIONS := slow:func typical:func fast:func fast:shift
ECO1_REPORTS := $(ECO1_CHECKS)/reports
reports-eco1:
	@mkdir -p $(ECO1_REPORTS)/release $(ECO1_REPORTS)/eco1
	@for session in $(ECO1_REPORT_SESSIONS); do \
	  for build in release:$(RELEASE_BUILD) eco1:$(ECO1_FLOW); do \
	    (cd $(ECO1_REPORTS)/$${build%%:*} && PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=4 \
	      FLOW_SDC=$(abspath $(FLOW_SDC)) TIMING_CORNER=$${session%%:*} SIGNOFF_MODE=$${session##*:} \
	      REPORT_DB=$(CURDIR)/$${build##*:}/final/$(DESIGN).odb REPORT_SPEF=$(CURDIR)/$${build##*:}/final/views/$(DESIGN).spef \
	      REPORT_LINKS=$(CURDIR)/$(ECO1_FLOW)/splice/eco1_links.txt \
	      $(OPENROAD) -no_init -exit -threads 4 -log $${session/:/_}.log $(CURDIR)/scripts/report_eco1.tcl > /dev/null) || exit 1; \
	  done; \
	done
	@for build in release eco1; do for file in $(ECO1_REPORTS)/$$build/eco1_*.txt; do \
	  echo "== $$build $$(basename $$file .txt)"; grep -v '^leaf ' $$file; done; done

checks-eco1-faults:
	$(call expect_failure,$@,$(ECO1_CHECKS)/scan_fault/check.log,\
	  $(CHECK_ENV) BUILD_DIR=$(ECO1_CHECKS)/scan_fault tests/scan/run.sh $(ECO1_FLOW)/final/$(DESIGN).odb --break 5)

# Commit-ready copies of the ECO's abstract and timing models
ECO1_RELEASE_VIEWS := views/eco1/$(DESIGN).lef $(foreach corner,$(TIMING_CORNERS),views/eco1/$(DESIGN)_$(corner).lib)

views/eco1/$(DESIGN).lef: $(ECO1_FLOW)/final/views/$(DESIGN).lef
	@mkdir -p $(@D)
	cp $< $@

views/eco1/$(DESIGN)_%.lib: $(ECO1_FLOW)/final/views/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	{ echo "/* Generated from ECO 1's final database by scripts of flow/ ('make eco1', copied by 'make eco1-release-views'); do not edit */"; cat $<; } > $@

eco1-release-views: $(ECO1_RELEASE_VIEWS)
