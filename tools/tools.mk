# Tool names and their own options

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
-include tools/pnr.mk
-include tools/synth.mk
-include tools/sim.mk
-include tools/eco.mk
