# Four-state simulator

SIM4 := poppy sim
SIM4_FLAGS := --timescale 1ns/1ps --threads 1 --build-threads 4

.PHONY: bench-poppy
bench-poppy: bench-4state

# Scan shift of the routed netlist with the kit's cell models, timing off
SCAN_SIM = $(SIM4) $(SIM4_FLAGS) -nospecify --top scan_tb
