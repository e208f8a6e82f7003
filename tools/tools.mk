# Tool names and their own options
-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
