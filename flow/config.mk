# Rugao-DEMOD synthesis settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export PLATFORM = asap7
export DESIGN_NAME = rugao_demod
export DESIGN_NICKNAME = rugao_demod

# Sources
# The file list comes from design.json, package first. The macro stubs in
# rtl/macros are read as black boxes, because ORFS blackboxes every cell of
# ADDITIONAL_LIBS ahead of elaboration. The models in model/ are never read.
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
ifeq ($(strip $(DESIGN_FILES)),)
DESIGN_FILES := rtl/demod_pkg.sv $(filter-out rtl/demod_pkg.sv,$(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
endif
MACRO_STUBS ?= $(patsubst $(PROJECT_DIR)/%,%,$(sort $(wildcard $(PROJECT_DIR)/rtl/macros/*.v $(PROJECT_DIR)/rtl/macros/*.sv)))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(filter-out model/%,$(DESIGN_FILES) $(filter-out $(DESIGN_FILES),$(MACRO_STUBS))))
export SYNTH_HDL_FRONTEND = slang

# Constraints
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/rugao_demod.sdc
export ABC_CLOCK_PERIOD_IN_PS = 947

# Corner and threshold voltages
# LVT comes first, so flops, tie cells and clock buffers are LVT. SLVT is
# last and only taken where ABC needs it, which keeps it under 35% of cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Mapping
# Without the stock FA/HA adder map and with ABC run once after the fine
# pass, the FFT and equalizer multipliers map for delay at 947 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Keep the unit hierarchy. Instance paths (u_fft, u_symbuf, u_eq, u_llrbuf,
# u_clkrst) then survive into the netlist for the floorplan queries, the
# demod_sync instances stay visible to scan stitching, and flat merging of
# equal pipeline registers across the two FFT paths is avoided.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map the FFT delay lines to flops (see the hook for why)
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl

# Macros
MACRO_NAMES = fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Inferred arrays
# The read order ROM (512 x 17) and the sin/cos ROM (256 x 24) become logic,
# so the bound sits above them; every RAM of the plan is a macro.
export SYNTH_MEMORY_MAX_BITS = 16384
