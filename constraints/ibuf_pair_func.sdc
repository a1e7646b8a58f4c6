# ibuf_pair, functional mode

source [file join [file dirname [info script]] ibuf_pair_func_views.sdc]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
