# Top M7 straps over the partitions

# Partition columns stand 207.36 um apart, 40 strap pitches, so every partition sees the top's M7
# straps at the same place in its own coordinates. The partition keeps the pins that the top reaches
# on M7 out of a window round each strap, and the top's grid puts its straps at these centres.
set top_m7(pitch) 5.184
set top_m7(centres) {1.296 3.888}
set top_m7(window) 0.64
