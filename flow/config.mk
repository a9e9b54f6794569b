# ORFS synthesis settings

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_LIST ?= $(ROOT)/rtl/files.f

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = sbd
export DESIGN_NICKNAME = sbd
export VERILOG_FILES = $(foreach file,$(shell grep -v '^\s*\(#\|$$\)' $(RTL_LIST)),$(if $(filter /%,$(file)),$(file),$(ROOT)/$(file)))
export SDC_FILE = $(ROOT)/constraints/sbd_func.sdc

# SRAM views, read in place from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Map against the slow corner, where the design is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 0
# The late change's boundary stays a module of its own, so ABC maps it apart from the rest of stage 6
export SYNTH_KEEP_MODULES = sbd_sync_step
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 6666

# Threads
export NUM_CORES ?= 8
