# Merge bank synthesis

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rmu_bank
export DESIGN_NICKNAME = rmu_bank
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rmu_bank/func.sdc
