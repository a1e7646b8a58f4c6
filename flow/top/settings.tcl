# Top-level settings by stage

# Every stage
set settings(dont_use) {DFFHQx4* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
set settings(site) asap7sc7p5t
set settings(partition) ibuf_pair
set settings(columns) 4

# Floorplan
# Partitions stand on this grid in x and y, the least common step of the M3 to M7 pitches, so that their pins
# meet the top's tracks and their free M6 tracks are the top's. A 195.75 um partition on a 0.192 um step put
# the M3 pins of three columns between tracks, where the router found no access to them.
set settings(grid) 0.576
set settings(channel) 12.0
set settings(west_strip) 16.0
set settings(east_margin) 4.0
set settings(south_strip) 12.0
set settings(north_strip) 14.0
set settings(halo) 1.08
set settings(port_band) 3.0
set settings(tap_master) TAPCELL_ASAP7_75t_R
set settings(tap_distance) 25

# Pins
set settings(pin_layer_vertical) M5
set settings(pin_layer_far) M7
set settings(pin_layer_horizontal) M4
set settings(west_pin_step) 0.384

# Wide straps ask 0.072 um of spacing, and a pin beside one keeps that much and half its own width from it.
set settings(strap_clearance) 0.09

# Power grid
set settings(rail_width) 0.018
set settings(m5_width) 0.12
set settings(m5_spacing) 0.072
set settings(m5_pitch) 5.4
set settings(m5_offset) 0.3
set settings(m6_width) 0.288
set settings(m6_spacing) 0.096
set settings(m6_pitch) 5.4
set settings(m6_offset) 0.513
set settings(m7_width) 0.288

# M7 straps at the centres that the partitions keep free of pins, counted from the first column's corner
source [file join [file dirname [info script]] .. top_m7.tcl]
set settings(m7_pitch) $top_m7(pitch)
set settings(m7_spacing) [expr {[lindex $top_m7(centres) 1] - [lindex $top_m7(centres) 0] - $settings(m7_width)}]
set settings(m7_offset) [expr {fmod(ceil($settings(west_strip) / $settings(grid) - 1e-9) * $settings(grid) \
    + [lindex $top_m7(centres) 0], $top_m7(pitch))}]

# M8 and M9 carry no signal, so their straps take most of the layer. M8 allows no wire wider than 2.0 um, and a
# wire of 1.0 um or more asks 1.0 um of spacing on both layers.
set settings(m8_width) 2.0
set settings(m8_spacing) 1.0
set settings(m8_pitch) 6.0
set settings(m8_offset) 2.0
set settings(m9_width) 4.0
set settings(m9_spacing) 1.0
set settings(m9_pitch) 10.0
set settings(m9_offset) 3.0

# V6 cuts at the default pitch of 0.034 um break the spacing that the deck wants (0.045 um).
set settings(m6_m7_cut_pitch) {0.078 0.078}
set settings(m8_m9_cut_pitch) {0.114 0.114}

# Bumps on M9, VDD and VSS in a checkerboard
set settings(bump_pitch) 40.0
set settings(bump_size) 16.0

# Scan
set settings(scan_chains) 4
set settings(scan_band) 10.0
set settings(scan_out_gate) AND2x2_ASAP7_75t_R

# Placement
set settings(port_buffer) BUFx2_ASAP7_75t_R
set settings(repeater) BUFx12f_ASAP7_75t_R
set settings(crossing_driver) BUFx16f_ASAP7_75t_R
# The north row's ingress drivers stand at these depths below the south row's edge in turn along x, under the
# relays' rows
set settings(strip_driver_depths) {3.24 4.59}
set settings(tie_low) TIELOx1_ASAP7_75t_R
set settings(density) 0.60
set settings(seed) 1
set settings(setup_margin) 0
set settings(min_layer) M2
set settings(max_layer) M7
set settings(clock_min_layer) M4
set settings(layer_adjustment) 0.10

# Channel wires to the west ports: crossings 1.536 um apart, two of the partition's free M6 tracks, and a
# repeater every 100 um where such a wire climbs a channel. One repeater on a 175 um climb gave 144 ps.
set settings(port_wire_pitch) 1.536
set settings(climb_span) 100

# Free M6 tracks over the partitions are the top's alone.
set settings(m6_adjustment) 0.05

# Clock tree
set settings(clock_buffer) BUFx16f_ASAP7_75t_R
set settings(clock_delay) BUFx4_ASAP7_75t_R
set settings(tap_delay) BUFx8_ASAP7_75t_R
set settings(clock_balance) 10

# The top's registers can be clocked ahead of the partitions' mean register, for the ingress and grant
# crossings that run into the partitions. A lead costs the partitions' input pins as much hold. The placement
# estimate prices the top's long trees late against the delay cells at the partition pins, so a lead of 50 ps
# came out near 200 ps once routed, and repair padded the ingress pins with 12,400 hold buffers.
set settings(clock_lead) 0

# Balance on routed arrivals: whole delay cells while a branch is off by more than half of one, then a size of
# the first cell of its chain. A BUFx2 at a partition's clock pin gave it 52 ps of clock slew and 17 ps more
# setup time at the ingress pins, so the sizes start at BUFx4.
set settings(balance_rounds) 4
set settings(delay_guess) 20
set settings(delay_sizes) {BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# HB delay cells, barred by the platform's *xp* pattern, are freed for hold repair, as in the partition.
set settings(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair aims this far past zero. On the open tool's extraction, the repair's reading and sign-off's
# differed by 0.2 ps from the routing of the new cells and by 0.14 ps between the two timers (runs/top_clock.rst).
# The margin keeps about ten times their sum, since every repair puts cells in new places.
set settings(hold_margin) 3

# Slew repair after hold repair, on routed and extracted wires. The placement estimate puts every signal wire
# on M6 and M7, so the short nets of the strips, routed on the low layers, came out up to 300 ps slow. The
# crossings keep their BUFx16f drivers, which no larger size improves, and the clock tree is left to the
# trunk's own repeaters.
# Every net aims at B0's 120 ps, not at A0's 160 ps: the B0 ECO keeps the clock tree and may move few cells,
# and on the A0 top of release-3 it left relay scan enables at up to 138.5 ps and the trunk's halves at up to
# 149.9 ps, which it may not mend (run b0-ports-signoff-1). An output port's net is judged at the port.
set settings(slew_limit) 120
set settings(slew_margin) 10
set settings(slew_repeater) BUFx12f_ASAP7_75t_R
# A net longer than this, or one that reaches a partition, is only resized: its halfway point may lie over a
# partition, where no row takes a buffer, and legalization then drew a buffer 100 um off, to 395 ps of slew.
# A net that a partition drives is split where its route passes halfway through a strip or channel.
set settings(split_span) 100
set settings(crossing_pins) {^u_pair[0-9]+/(feed_|ing_|egr_|qs_|gnt_|crd_)}

# Scan output wires aim at B0's limit, since the B0 ECO cannot move a cell across a partition to mend them.
set settings(scan_out_slew) 120
set settings(slew_rounds) 2
# Crossing segments still over this slew after the repair get M7 of the layer's next width, with the spacing
# that a wider wire asks
set settings(wide_crossing_slew) 138
set settings(wide_crossing_width) 0.16
set settings(wide_crossing_spacing) 0.072

# Trunk repeaters: one BUFx16f on the 320 um from the root to the trunk's middle gave 330 ps of slew there.
# The trunk's middle to its halves and each strip tap to its north tap, about 208 um each, are repeated alike:
# unrepeated they read 149.9 and 137.1 ps at SS in b0-ports-signoff-1, against B0's 120 ps.
set settings(trunk_segment) 90

# Routing
set settings(route_time_limit) 1800
set settings(reroute_reach) 1.5
set settings(reroute_rounds) 3
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
