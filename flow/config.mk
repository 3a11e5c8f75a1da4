# =============================================================================
# config.mk
# OpenROAD-flow-scripts synthesis settings for Teesta-ACQ
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  := RM_IHPSG13_1P_256x48_c2_bm_bist \
                RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_256x64_c2_bm_bist

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export DESIGN_NAME     = teesta_acq
export DESIGN_NICKNAME = teesta_acq
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
    'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/func.sdc

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where the core clock is closed
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export ABC_AREA              = 1
# The core clock of the speed grade that the database is built at, which the
# project's Makefile exports from that grade's design file
ifeq ($(CORE_PERIOD_NS),)
$(error CORE_PERIOD_NS is not set: run synthesis from the project's Makefile)
endif
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c 'print(round($(CORE_PERIOD_NS) * 1000))')

# Input pads would otherwise serve ABC as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

export DONT_BUFFER_PORTS = 1

# The twiddle and sine tables are read-only arrays of up to 7,680 bits, which
# synthesis maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192
