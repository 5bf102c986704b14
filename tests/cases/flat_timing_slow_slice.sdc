# Slow slice for the flat timing check

# Slow every cell of slice 2 by 60%, as a slice built at the wrong corner would be.
set_timing_derate -cell_delay -early 1.6 [get_cells u_slice2/*]
set_timing_derate -cell_delay -late 1.6 [get_cells u_slice2/*]
