# Speed grade 1,100 MHz: layout settings

# Start from release 1.0's settings, outline, pins and macro places
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config.mk

# Take the grade's netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/g1100/syn/itic.synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func_1100.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func_1100.sdc
