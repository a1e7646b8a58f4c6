# Hold buffers of the first partition copy at half their early delay
# Expected: flat_timing: FAIL fast hold

set_timing_derate -early -cell_delay 0.5 [get_cells u_pair0/hold*]
