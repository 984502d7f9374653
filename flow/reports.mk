# Rugao-DEMOD reports shipped with the GDS
# Included by the Makefile after backend.mk. The reports time the final
# database and its SPEF as they stand and fail when either is missing, so
# 'make reports' never starts a flow stage.

REPORT_DIR ?= build/reports
REPORT_WORK := $(REPORT_DIR)/work
REPORT_DB ?= $(FINAL_DIR)/$(DESIGN).odb
# A trial run on a database before routing sets REPORT_SPEF empty and
# REPORT_PARASITICS=placement in the environment.
REPORT_SPEF ?= $(VIEWS_DIR)/$(DESIGN).spef
REPORT_MODES := func shift
REPORT_CORNERS := slow typical fast

.PHONY: reports

# Time each mode and corner in a session of its own
# The func sessions at SS and FF also write the clock tree reports.
define report_session
( cd $(REPORT_WORK) && FLOW_HOME=$(FLOW_HOME) PROJECT_DIR=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SPEF=$(abspath $(REPORT_SPEF)) \
  REPORT_DIR=$(abspath $(REPORT_DIR)) /usr/bin/time -f "reports $(1) $(2): %e s, %M kB" \
  $(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log timing_$(1)_$(2).log $(CURDIR)/scripts/report_signoff_timing.tcl \
  2>&1 | grep -E '^(Error|\[ERROR|reports)' || test $${PIPESTATUS[0]} -eq 0 )
endef

reports:
	@for file in $(REPORT_DB) $(REPORT_SPEF); do \
	  if [ ! -s $$file ]; then echo "reports: $$file is missing, run 'make final views' first"; exit 1; fi; \
	done
	@mkdir -p $(REPORT_WORK)
	@rm -f $(REPORT_DIR)/*.rpt $(REPORT_WORK)/timing_*.log
	@for mode in $(REPORT_MODES); do \
	  for corner in $(REPORT_CORNERS); do \
	    $(call report_session,$${mode},$${corner}) || exit 1; \
	  done; \
	done
	@if grep -E '^\[WARNING STA-(0349|0363|0366|0471)\]' $(REPORT_WORK)/timing_*.log; then \
	  echo "reports: a constraint matches nothing"; exit 1; fi
	REPORT_DIR=$(REPORT_DIR) LATENCY_BUILD=$(REPORT_WORK)/latency scripts/report_latency.sh
	@ls $(REPORT_DIR)/*.rpt
