# ibuf_pair, functional mode, as the layout's timing repair reads it

source [file join [file dirname [info script]] ibuf_pair_func_views.sdc]

# Drivers
# A crossing input ends a segment of about 110 um that the top holds to 120 ps, and the top reads the
# partition's view at that transition, where sign-off's BUFx2 gives about 19 ps. Repair therefore times setup
# with 120 ps at these pins. A driving cell would override the transition, so there it serves hold alone.
set crossing_inputs [get_ports {ing_valid* ing_flit* gnt_valid* gnt_queue* feed_north_in* feed_south_in*}]
set other_inputs [lmap port [all_inputs] { if {$port in $crossing_inputs} continue; set port }]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $other_inputs
set_driving_cell -min -lib_cell BUFx2_ASAP7_75t_R -pin Y $crossing_inputs
set_input_transition -max 120 $crossing_inputs
