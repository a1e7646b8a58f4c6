# ibuf_pair, revision B0, functional mode

source [file join [file dirname [info script]] .. constraints ibuf_pair_func.sdc]

# Hold uncertainty and maximum transition of B0, in ps
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 120 [current_design]
