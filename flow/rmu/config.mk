# Top synthesis, with the merge bank as a black box

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = rmu
export DESIGN_NICKNAME = rmu
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_BLACKBOXES = rmu_bank
export SDC_FILE = $(PROJECT_DIR)/constraints/rmu/func.sdc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/rmu/canonicalize.tcl
