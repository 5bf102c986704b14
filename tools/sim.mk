# Simulator

SIM      := poppy sim
SIM_SEED := 1

# A four-state run of one file list that exits non-zero on an error.
# $(call sim_command,FILE_LIST,TOP)
sim_command = $(SIM) -f $(1) --top $(2) --seed $(SIM_SEED)

# Netlists run with the cells' specify blocks off, from unknown state.
SIM_NETLIST_OPTIONS := -nospecify
