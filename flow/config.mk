# LEVEL
# Each hardened level is named after its top module: dpd (8 time bins) or dpd32 (32 time bins).
LEVEL ?= dpd
export LEVEL
export DESIGN_NAME = $(LEVEL)
export DESIGN_NICKNAME = $(LEVEL)
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# SOURCES
# The level's design file lists the RTL in compile order; before it exists the package goes first.
ifneq ($(wildcard $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json),)
  DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/$(DESIGN_NAME).json)
else
  DESIGN_FILES := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(patsubst $(PROJECT_ROOT)/%,%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))))
endif
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
# The tops of both levels share their ports and body.
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
VERILOG_HEADERS = $(foreach dir,$(VERILOG_INCLUDE_DIRS),$(wildcard $(dir)/*.svh))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpd_func.sdc

# MEMORIES
# The table banks grow to two-port 512x32 above 16 time bins.
TIME_BINS := $(shell sed -n 's/.*localparam int TIME_BINS *= *\([0-9]*\).*/\1/p' $(PROJECT_ROOT)/rtl/$(DESIGN_NAME).sv)
ifeq ($(shell test $(TIME_BINS) -gt 16 && echo wide),wide)
  TABLE_MACRO = RM_IHPSG13_2P_512x32_c2_bm_bist
else
  TABLE_MACRO = RM_IHPSG13_2P_256x32_c2_bm_bist
endif
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist $(TABLE_MACRO)
STDCELL_LIB_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
# The kit ships the SRAMs' fast view at -55 C beside the cells' -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(STDCELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# SYNTHESIS
# Mapping runs against the slow corner, where setup binds.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ABC_CLOCK_PERIOD_IN_PS = 8680
# ABC's area script, which maps for delay.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Flat synthesis: units share logic across their boundaries, and flops keep their hierarchical names.
export SYNTH_HIERARCHICAL = 0

# SCAN
# Every flop is a scan flop, stitched into eight chains after global placement.
export SCAN_INSERTED = 1
