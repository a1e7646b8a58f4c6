# Swap the strip drivers of ing_flit bits 2176 and 2177 (port 8, bits 0 and 1), which cross u_pair0 to u_pair4
# Expected: crossing_walk: FAIL with a one on ing_flit\[217[67]\]: u_pair0\.feed_north_in\[[12]\] reads 0, expected 1
s/\.A(ing_flit\[2176\]),/.A(ing_flit[2177]),/
t
s/\.A(ing_flit\[2177\]),/.A(ing_flit[2176]),/
