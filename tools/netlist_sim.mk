# The simulator (Poppy) for the netlist checks of scripts/checks.mk, in four states and zero delay

NETLIST_SIM_TOOL := poppy

# $(call netlist_sim,FILE_LIST,TOP,PLUSARGS,LOG): compile and run at once; exits non-zero on $error
netlist_sim = $(NETLIST_SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 $(3) > $(4) 2>&1
