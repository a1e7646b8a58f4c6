# Clock tree of the top

source [file join [file dirname [info script]] common.tcl]

read_stage [file join $::env(BUILD_DIR) 5_place.odb] {slow fast}
set_wire_rc -clock -layers {M6 M7}
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)

# Insertion delay of the partition from its slow Liberty view
set insertion 0.0
foreach lib $::env(SLOW_LIBS) {
    if {[file tail $lib] ne "$settings(partition)_slow.lib"} continue
    set stream [open $lib]
    set text [read $stream]
    close $stream
    set at [string first "timing_type : max_clock_tree_path" $text]
    if {$at >= 0 && [regexp {values\("([-0-9.]+)} [string range $text $at end] -> insertion]} break
}
puts [format "cts: partition insertion delay %.1f ps" $insertion]

# Trunk points: the middle of the middle channel, and a junction in the channel west of each column
set pairs [partitions]
lassign [dict get [strips] middle] mx0 my0 mx1 my1
lassign [dict get [strips] north] nx0 ny0 nx1 ny1
set trunk_y [expr {($my0 + $my1) / 2}]
set north_y [expr {($ny0 + $ny1) / 2}]
set channel [expr {[lindex [box_of [lindex $pairs 1]] 0] - [lindex [box_of [lindex $pairs 0]] 2]}]
set junctions {}
for {set column 0} {$column < $settings(columns)} {incr column} {
    lappend junctions [expr {[lindex [box_of [lindex $pairs $column]] 0] - $channel / 2}]
}

# Take every sink off the clock port's net
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
foreach term $sinks {
    $term disconnect
}

proc clock_buffer {name x y input} {
    global block db settings
    set inst [odb::dbInst_create $block [$db findMaster $settings(clock_buffer)] $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Build the trunk: root at the port, then halves and junctions at equal distances along the channel
# A junction feeds the clock pins of its column's two partitions, which lie at the same distance north and
# south of the channel, so both rows see the same branch. The strip taps hang on a buffer of their own
# beside the junction, since on the junction's net the wire to the north strip would pass the north
# partition's pin and load its branch alone.
set root [clock_buffer clock_root 1.0 $trunk_y $clock_net]
set first [lindex $junctions 0]
set last [lindex $junctions end]

# Repeat the trunk from the root to its middle at equal distances
set centre [expr {($first + $last) / 2}]
set repeats [expr {int(ceil(($centre - 1.0) / $settings(trunk_segment))) - 1}]
set feed $root
for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
    set feed [clock_buffer clock_trunk$repeat [expr {1.0 + ($centre - 1.0) * $repeat / ($repeats + 1)}] $trunk_y $feed]
}
puts "cts: $repeats trunk repeaters between the root and the middle"
set middle [clock_buffer clock_middle $centre $trunk_y $feed]

# Repeaters at equal distances on a straight run of the trunk, none longer than a trunk segment; returns the
# net that the last one drives
proc repeat_run {name x0 y0 x1 y1 input} {
    global settings
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set repeats [expr {int(ceil($length / $settings(trunk_segment))) - 1}]
    for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
        set input [clock_buffer $name$repeat [expr {$x0 + ($x1 - $x0) * $repeat / ($repeats + 1)}] \
            [expr {$y0 + ($y1 - $y0) * $repeat / ($repeats + 1)}] $input]
    }
    return $input
}

set halves {}
for {set half 0} {$half < $settings(columns) / 2} {incr half} {
    set west [lindex $junctions [expr {2 * $half}]]
    set east [lindex $junctions [expr {2 * $half + 1}]]
    set x [expr {($west + $east) / 2}]
    set span [repeat_run clock_span${half}_ $centre $trunk_y $x $trunk_y $middle]
    lappend halves [clock_buffer clock_half$half $x $trunk_y $span]
}
set junction_nets {}
set north_nets {}
set column 0
foreach x $junctions {
    set half [lindex $halves [expr {$column / 2}]]
    lappend junction_nets [clock_buffer clock_junction$column $x $trunk_y $half]
    set strip [clock_buffer clock_strip$column $x [expr {$trunk_y + 1.08}] $half]
    set climb [repeat_run clock_climb${column}_ $x [expr {$trunk_y + 1.08}] $x $north_y $strip]
    lappend north_nets [clock_buffer clock_north$column $x $north_y $climb]
    incr column
}

# Feed the divider's gate from the root on a branch of its own. Its tree below the gate reaches the relays
# beside every partition, so it starts early and is brought to the other registers with delay cells ahead of
# the gate.
set divider [$block findInst [get_name [get_cells -hierarchical u_clkdiv*u_icg]]]
set divider_net [clock_buffer clock_divider [expr {$first - 4.0}] $trunk_y $root]

# Hang the sinks on the trunk: partitions on their junction, and every other core register on its column's
# north strip tap. The relays' core clock registers join their column's north strip tree, whose builder
# balances them with its own sinks. On a short tree of their own they were brought up to the others with delay
# cells, which the placement estimate prices right while it puts the wire of the long trees about 80 ps late,
# so they came out 80 ps late once routed. The reset pipeline and divider registers in the west strip drive
# ports too, so they join the tree of the egress port registers on the first column's tap. On a tap of their
# own they came out 66 ps ahead of the port registers' mean in sign-off's port skew.
set counts [dict create]
foreach term $sinks {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {(\d+)$} [$inst getName] -> index
        $term connect [lindex $junction_nets [expr {$index % $settings(columns)}]]
        dict incr counts partitions
        continue
    }
    if {$inst eq $divider} {
        $term connect $divider_net
        continue
    }
    lassign [box_of $inst] ix0 iy0
    set column 0
    while {$column + 1 < [llength $junctions] && $ix0 >= [lindex $junctions [expr {$column + 1}]]} {
        incr column
    }
    $term connect [lindex $north_nets $column]
    if {[string match u_relay* [$inst getName]]} {
        dict incr counts relays
    } elseif {$iy0 >= $ny0} {
        dict incr counts north
    } else {
        dict incr counts west
    }
}
puts "cts: sinks [dict get $counts partitions] partition pins, [dict get $counts north] north strip,\
    [dict get $counts relays] relays, [dict get $counts west] west strip, all but the partitions on the north taps"

# Legalize the trunk and hold it
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Trees below the taps and behind the divider
set divided [[$divider findITerm GCLK] getNet]
set tap_nets [concat [lmap net $north_nets { $net getName }] [$divided getName]]
clock_tree_synthesis -clk_nets $tap_nets -buf_list $settings(clock_buffer) -root_buf $settings(clock_buffer) \
    {*}$::env(TREE_OPTIONS)
set_propagated_clock [all_clocks]

# Clock the divider's phase register from the net ahead of its leaf buffer. Its path into the gate's enable
# starts at a leaf of the first column's tree and ends at the gate, whose clock comes from the root, so the
# whole depth of the divided tree stands between them, and the gate wants 60 ps of setup at SS.
set phase [lsearch -inline -glob [lmap inst [$block getInsts] { $inst getName }] {u_clkdiv.phase*}]
set phase_clock [[$block findInst $phase] findITerm CLK]
set leaf [driver_of [$phase_clock getNet]]
set upper [[$leaf findITerm A] getNet]
$phase_clock disconnect
$phase_clock connect $upper
puts "cts: $phase clocked from [$upper getName], ahead of [$leaf getName]"
estimate_parasitics -placement

# Column of the north tap that clocks a register, traced back through the tree
proc tap_column {inst} {
    global north_nets
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set column [lsearch -exact $north_nets $net]
        if {$column >= 0} {
            return $column
        }
        set driver [driver_of $net]
        if {$driver eq {} || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    error "cts: [$inst getName] hangs on no north tap"
}

# Mean arrival of each group of registers that one side of the tree clocks: the partitions' inner registers
# less the lead, the core registers of each column's north tap, and the AXI4-Lite registers
proc group_arrivals {} {
    global insertion settings
    set sums [dict create partitions 0.0 divided 0.0]
    set counts [dict create partitions 0 divided 0]
    foreach clock {clk axil_clk} {
        foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
            if {[get_property [$pin instance] is_macro]} continue
            set arrival [clock_arrival $pin slow $clock]
            if {$arrival eq {}} continue
            if {$clock eq "axil_clk"} {
                set group divided
            } else {
                set group north[tap_column [sta::sta_to_db_inst [$pin instance]]]
            }
            dict set sums $group [expr {([dict exists $sums $group] ? [dict get $sums $group] : 0.0) + $arrival}]
            dict incr counts $group
        }
    }
    foreach pair [partitions] {
        set arrival [expr {[clock_arrival [get_pins [$pair getName]/clk]] + $insertion - $settings(clock_lead)}]
        dict set sums partitions [expr {[dict get $sums partitions] + $arrival}]
        dict incr counts partitions
    }
    dict map {group sum} $sums { expr {$sum / [dict get $counts $group]} }
}

proc show_arrivals {label arrivals} {
    puts "cts: $label, [join [lmap {group arrival} $arrivals { format {%s %.1f} $group $arrival }] {, }] ps"
}

proc tap_loads {net} {
    lmap term [$net getITerms] {
        expr {[$term isInputSignal] ? [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]] : [continue]}
    }
}

# Bring the groups up to the latest one: a delay cell goes into every branch of each group that arrives early,
# alike in every branch of a group so that its branches stay equal. The target stays where the latest group
# started, since a step may overshoot it and the groups would otherwise climb after each other.
set arrivals [group_arrivals]
show_arrivals "before balancing" $arrivals
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
for {set round 0} {$round < 12} {incr round} {
    set early [dict keys [dict filter $arrivals script {group arrival} {
        expr {$arrival < $target - $settings(clock_balance)}
    }]]
    if {![llength $early]} break
    foreach group $early {
        switch $group {
            partitions {
                foreach pair [partitions] {
                    insert_buffer -buffer_cell $settings(clock_delay) -load_pins [get_pins [$pair getName]/clk] \
                        -buffer_name clock_delay -net_name clock_delay
                    incr added
                }
            }
            divided {
                insert_buffer -buffer_cell $settings(clock_delay) -load_pins [get_pins [$divider getName]/CLK] \
                    -buffer_name clock_delay -net_name clock_delay
                incr added
            }
            default {
                set tap [lindex $north_nets [string range $group 5 end]]
                insert_buffer -buffer_cell $settings(tap_delay) -load_pins [tap_loads $tap] \
                    -buffer_name clock_delay -net_name clock_delay
                incr added
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement
    set arrivals [group_arrivals]
    show_arrivals "round $round" $arrivals
}
puts "cts: $added delay cells in the branches"

# Port budgets follow the tree, so the constraints are read again before repair
# Hold waits for the routed and balanced tree (hold.tcl). Repaired here on the placement estimate, which
# prices the long trees 40 to 100 ps late, it padded thousands of port paths that the routed tree did not need.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
check_placement -verbose
global_connect

# Figures
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_clock_skew -digits 1
report_design_area
puts "cts: [logic_cells] cells"
write_verilog [file join $::env(BUILD_DIR) 6_cts.v]
write_stage 6_cts
