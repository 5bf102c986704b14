# Simulator

SIM      := poppy sim
SIM_SEED := 1

# The test benches are small, so one thread keeps each run the same from machine to machine.
SIM_THREADS := 1

# A four-state run of one file list that exits non-zero on an error.
# $(call sim_command,FILE_LIST,TOP)
sim_command = $(SIM) -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Netlists run with the cells' specify blocks off, from unknown state.
SIM_NETLIST_OPTIONS := -nospecify
