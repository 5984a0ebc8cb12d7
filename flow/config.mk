export DESIGN_NAME = wsb
export DESIGN_NICKNAME = wsb
export PLATFORM = ihp-sg13g2

# SOURCES
# The file list follows design.json once it exists, and the RTL's own list before that.
WSB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(RTL_FILES),)
  ifneq ($(wildcard $(WSB_ROOT)/design.json),)
    RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WSB_ROOT)/design.json"))["files"]))')
    RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(WSB_ROOT)/design.json")).get("inc") or []))')
  else
    RTL_FILES := $(shell cat $(WSB_ROOT)/build/rtl/FILES 2>/dev/null)
  endif
endif
export VERILOG_FILES = $(foreach file,$(RTL_FILES),$(if $(filter /%,$(file)),$(file),$(WSB_ROOT)/$(file)))
export VERILOG_INCLUDE_DIRS = $(foreach dir,$(RTL_INCLUDES),$(WSB_ROOT)/$(dir))
export SDC_FILE = $(WSB_ROOT)/flow/wsb.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
# The kit characterises its SRAMs at -55 C only, so the fast corner pairs them with the -40 C cells.
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# SYNTHESIS
# Map against the slow corner, where the clock must close.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export NUM_CORES = 8
