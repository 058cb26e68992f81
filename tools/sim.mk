SIMULATOR = poppy sim
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_OPTIONS = --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# netlists run from X with the cell models' timing paths and checks off
NETLIST_OPTIONS = -nospecify

.PHONY: simulate simulate-netlist

# one testbench from its file list
simulate:
	$(SIMULATOR) $(SIM_OPTIONS) -f $(LIST) --top $(TOP) > $(LOG) 2>&1

simulate-netlist:
	$(SIMULATOR) $(SIM_OPTIONS) $(NETLIST_OPTIONS) -f $(LIST) --top $(TOP) > $(LOG) 2>&1
