# Tools of the project's checks

# The layout tool times the flat hierarchy from the netlists, Liberty and parasitics alone.
TIMING_TOOL = $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit

# The repair logs one such line for each pass that inserts hold buffers.
HOLD_REPAIR_MESSAGE = Inserted (\d+) hold buffers

# The layout tool opens the flow's databases, which are of a newer schema than OpenROAD's
# own reader takes, and writes them out as DEF for the fingerprint.
LAYOUT_DB_TOOL = $(PNR_EXE) -no_splash -threads $(CHECK_THREADS) -exit
