# Partition settings by stage

# Every stage
set settings(dont_use) {DFFHQx4* DFFLQ* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*}
set settings(site) asap7sc7p5t
set settings(bank_master) fakeram7_64x256
set settings(link_master) fakeregfile_64x64
set settings(banks) 8
set settings(links) 4

# Floorplan
set settings(utilization) 0.54
set settings(core_margin) 2.16
set settings(port_buffer) BUFx2_ASAP7_75t_R

# Feedthroughs and the outputs that start a crossing drive about 110 um of M7 each, held to 120 ps.
set settings(feed_cell) BUFx16f_ASAP7_75t_R
set settings(crossing_buffer) BUFx16f_ASAP7_75t_R
set settings(crossing_outputs) {^(egr_valid|egr_flit|qs_nonempty|gnt_ready|ing_ready|crd_valid|crd_vl)\[}
set settings(crossing_slew) 120

# Inputs that end a crossing (ingress and grants) take a port buffer at the pin, so that the top's segment ends on the buffer's
# input and not on a wire that runs into the core. The scan outputs keep their buffers at the pins beside them.
set settings(crossing_inputs) {^(ing_valid|ing_flit|gnt_valid|gnt_queue)\[}
set settings(crossing_input_buffer) BUFx4_ASAP7_75t_R
set settings(scan_outputs) {^scan_out\[}

# Area that repair and the taps add at placement, as a share of the scan netlist's cell area. The netlist
# grows by about 22% in placement and the taps take 2% more, but counting all of it would put the die over
# its 39,300 um2 goal. At 0.177 the core is 193.86 um (die 39,275 um2)
# and placement reads about 54.7%, within a point of the 54% target.
set settings(repair_growth) 0.177

# Banks 1 and 2 stand apart by this much, for the clock pin and its first wire.
set settings(clock_gap) 4.32
set settings(bank_gap) 2.16
set settings(halo) 2.0
set settings(link_gap) 2.16
set settings(link_top_space) 10.0
set settings(tap_master) TAPCELL_ASAP7_75t_R
set settings(tap_distance) 25

# Top's M6 tracks: every third one, counted from the die's lower edge
set settings(m6_offset) 0.016
set settings(m6_pitch) 0.064

# Pins
set settings(pin_layer_vertical) M5
set settings(pin_layer_crossing) M5
set settings(pin_layer_control) M3
set settings(pin_layer_band) M6
set settings(pin_layer_horizontal) M4
set settings(pin_tracks) 2
set settings(pin_layers_south) {M5 M3}

# Feedthrough band: cell rows at mid-height of the core, and M6 pins 0.192 um long over them. Crossing pins keep
# clear of the bank edges by this much.
set settings(band_rows) 12
set settings(band_pin_length) 0.192
set settings(band_edge_keep) 0.5
set settings(crossing_pin_length) 1.536

# Rows next to an edge in which the buffers of the crossing outputs stand
set settings(crossing_rows) 24

# Power grid
set settings(rail_width) 0.018
set settings(m5_width) 0.12
set settings(m5_spacing) 0.072
# Link RAMs are 8.36 um wide, so a 5.4 um pitch left one strap pair over each, and 1.8% of drop there.
set settings(m5_pitch) 2.7
set settings(m5_offset) 0.3

# M6 straps: a VDD and VSS pair on the two tracks between free ones, in every fourth group.
# A strap of two tracks' width would be 0.096 um, which the layer's width table refuses.
set settings(m6_width) 0.032
set settings(m6_pitch_groups) 4
set settings(power_pin_layer) M6

# Scan
set settings(scan_chains) 4
set settings(scan_band) 10.0
set settings(scan_out_gate) AND2x2_ASAP7_75t_R

# Placement
set settings(density) 0.45
set settings(pin_strip) 3.0
set settings(pin_strip_density) 50
set settings(seed) 1
set settings(setup_margin) 0
set settings(max_layer) M6
set settings(min_layer) M2
set settings(clock_min_layer) M5

# Global routing capacity kept back for detailed routing. M2 and M3 take the cell pins, M4 to M6 none.
set settings(layer_adjustments) {M2 0.3 M3 0.25 M4 0.1 M5 0.1 M6 0.1}

# Clock tree
set settings(clock_max_skew) 40
set settings(clock_max_slew) 60
set settings(macro_clock_pins) {clk rclk wclk}

# Latency asked of the SRAM clock pins at the slow corner, about 40 ps ahead of the registers at the fast one
set settings(sram_clock_latency) -80

# HB delay cells, barred by the platform's *xp* pattern, are freed for hold repair.
set settings(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set settings(hold_margin) 5

# Routing
set settings(congestion_iterations) 100

# No cut of the partition within this much of its edge, nor of an edge pin's inner end, where the top's cuts land
set settings(edge_cut_clearance) 0.1

# Slew kept in hand after the post-route stage, as a share of the limit in percent, since sign-off's extraction
# read up to 6% more than the flow's on delay-cell nets
set settings(slew_margin) 10
set settings(eco_repeater) BUFx12f_ASAP7_75t_R

# Slew kept in hand after the last repair on global routes. The write data that cross from one channel to the
# far bank column detour over banks 3 and 7 once routed in detail, and with a margin of 10 a few of them
# reached 236 to 400 ps at sign-off.
set settings(route_slew_margin) 40

# Fill
set settings(fill_cells) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

