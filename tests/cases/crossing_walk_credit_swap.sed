# Swap the north row's ing_ready and crd_valid at the top's ports
# Expected: crossing_walk: FAIL with a one on u_pair[4-7]\.ing_ready\[[01]\]: crd_valid\[[0-9]+\] reads 1
s/^\( *assign ing_ready\[2\*NORTH + port\] = feed_south_out\[SOUTH\]\[6\*port\)\];/\1 + 1];/
s/^\( *assign crd_valid\[2\*NORTH + port\] = feed_south_out\[SOUTH\]\[6\*port\) + 1\];/\1];/
