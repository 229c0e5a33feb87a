# Synthesis settings for both levels

export PLATFORM = asap7
export SYNTH_HDL_FRONTEND = slang

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Synthesize at the slow corner, where the core clock is closed
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943

# Map flops and clock buffers to LVT and allow RVT and SLVT in logic
export ASAP7_USE_VT = LVT RVT SLVT

# Give flops the LVT sequential library alone, so that no flop is SLVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Map adders as plain logic: the stock full-adder cells are slow at SS
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# Result store macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

export RTL_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
