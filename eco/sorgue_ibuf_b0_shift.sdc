# sorgue_ibuf, revision B0, scan shift mode

source [file join [file dirname [info script]] .. constraints sorgue_ibuf_shift.sdc]

# Hold uncertainty and maximum transition of B0, in ps
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks axil_clk]
set_max_transition 120 [current_design]
