# ibuf_pair, scan shift mode

source [file join [file dirname [info script]] ibuf_pair_shift_views.sdc]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
