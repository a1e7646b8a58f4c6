# The first AND2x2 gate of each B0 netlist made an OR2x2
# Expected: b0_equiv: FAIL +(ibuf_pair|sorgue_ibuf) not proved equal
0,/AND2x2_ASAP7_75t_R /s//OR2x2_ASAP7_75t_R /
