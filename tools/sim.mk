# simulation with Poppy, in four states

SIM_TOOL ?= poppy
SIM_SEED ?= 1

# The cell models' specify blocks are left out, so netlists run with zero
# delay.
# $(call sim_command,FILE_LIST,TOP)
sim_command = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed $(SIM_SEED)
