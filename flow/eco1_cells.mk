# Rugao-DEMOD ECO 1 cell synthesis settings
# The release's settings, read from the patched copy, with the ECO's new
# modules alone under a wrapper that eco/eco_cells.py writes from the patched top.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NAME = rugao_demod_eco1_cells
export DESIGN_NICKNAME = rugao_demod_eco1_cells
ECO1_MODULES := demod_demap_saturated demod_llrbuf_saturated demod_csr_saturated
export VERILOG_FILES = $(PROJECT_DIR)/rtl/demod_pkg.sv $(foreach module,$(ECO1_MODULES),$(PROJECT_DIR)/rtl/$(module).sv) \
  $(PROJECT_DIR)/rugao_demod_eco1_cells.sv
