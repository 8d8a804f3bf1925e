# ------------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for burst_rx
# ------------------------------------------------------------------------------

export DESIGN_NAME     = burst_rx
export DESIGN_NICKNAME = burst_rx
export PLATFORM        = ihp-sg13g2

# Sources and constraints
export VERILOG_FILES      ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE           ?= constraints/func.sdc
export SYNTH_HDL_FRONTEND  = slang

# SRAM views
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
STDCELL_LIB = $(PLATFORM_HOME)/ihp-sg13g2/lib

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(STDCELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, since setup is signed off there.
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL    = 0
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS    = 1
export HOLD_SLACK_MARGIN     = 0.03
