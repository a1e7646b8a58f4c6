# Slew repair of the routed top on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set ::clock_tree_built 1
read_corners
read_db [file join $::env(BUILD_DIR) 9_hold.odb]
wire_values
set_dont_use $settings(dont_use)
set block [ord::get_db_block]
read_spef [file join $::env(BUILD_DIR) 9_hold.spef]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_routing_layers -signal $settings(min_layer)-$settings(max_layer) \
    -clock $settings(clock_min_layer)-$settings(max_layer)
set_global_routing_layer_adjustment $settings(min_layer)-$settings(max_layer) $settings(layer_adjustment)
set_global_routing_layer_adjustment M6 $settings(m6_adjustment)

# Nets of the scan output wires, from each port buffer back through its repeaters and delay cells
proc scan_output_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set driver [driver_of [$bterm getNet]]
        while {$driver ne {} && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            lappend nets [$net getName]
            set driver [driver_of $net]
        }
    }
    return $nets
}

# Pins over B0's limit less a margin at SS, since sign-off extracts afresh; A0's own limit is reported too
set max_slew 160
set target [expr {$settings(slew_limit) * (100 - $settings(slew_margin)) / 100.0}]
set scan_target [expr {$settings(scan_out_slew) * (100 - $settings(slew_margin)) / 100.0}]
set port_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# Whether a net reaches a partition's crossing pin
proc on_crossing {net} {
    foreach pin [get_pins -of_objects $net] {
        if {[regexp $::settings(crossing_pins) [get_full_name $pin]]} {
            return 1
        }
    }
    return 0
}

# Slew of a net at its worst pin or output port
proc net_slew {net} {
    expr {max([worst_slew $net], [port_slew $net])}
}

# Repair the nets of output ports over the target, judged at the port: resize the driver, else buffer the port
# at its pin. The repair of other nets reads a net at its cells' pins alone, and so it left qs_nonempty[497]
# at 120.6 ps behind an HB1xp67 in release-3. Returns the changed cells and the counts of resized and added
# cells.
proc repair_port_slew {pins target sizes round} {
    global settings
    set block [ord::get_db_block]
    set changed {}
    set resized 0
    set added 0
    set done {}
    foreach name $pins {
        set net [net_of_name $name]
        set net_name [get_full_name $net]
        if {$net_name in $done || ![drives_port $net]} continue
        lappend done $net_name
        if {[net_slew $net] <= $target} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq {}} continue
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        set was [[$inst getMaster] getName]
        foreach size [larger_sizes $was $settings(dont_use)] {
            replace_cell [$inst getName] $size
            if {[net_slew $net] <= $target} break
        }
        if {[[$inst getMaster] getName] ne $was} {
            lappend changed $inst
            incr resized
        }
        if {[net_slew $net] <= $target} {
            puts [format "slew: %s port driver %s resized from %s to %s, %.1f ps" $net_name [$inst getName] $was \
                [[$inst getMaster] getName] [net_slew $net]]
            continue
        }
        set buffer [buffer_port $net $sizes $target port_slew_${round}_$added]
        lappend changed $buffer
        incr added
        puts [format "slew: %s buffered at its port after %s %s by %s, %.1f ps at the port" $net_name $was \
            [$inst getName] [[$buffer getMaster] getName] [port_slew [get_nets -of_objects [get_pins [$buffer getName]/Y]]]]
    }
    list $changed $resized $added
}

# Repair in rounds, each judged on a fresh extraction of the one before. A driver resized on the old wires
# can still miss once its net is routed again: a scan enable net of the south strip read 138.5 ps after its
# driver was resized, and 168.3 ps once routed and extracted.
set extracted 0
for {set round 1} {$round <= $settings(slew_rounds)} {incr round} {
    set report [file join $::env(BUILD_DIR) [expr {$round == 1 ? "10_slew_start.rpt" : "10_slew_round$round.rpt"}]]
    set pins [slew_violators slow $target $report]
    puts "slew: round $round, [llength $pins] pins over $target ps at SS"

    # Leave the crossings and the clock tree to their own drivers
    set repairable {}
    set left [dict create]
    foreach name $pins {
        set net [net_of_name $name]
        set reason {}
        if {[[$block findNet [get_full_name $net]] getSigType] eq "CLOCK"} {
            set reason "clock tree"
        } else {
            if {[on_crossing $net]} {
                set reason crossing
            }
        }
        if {$reason eq {}} {
            lappend repairable $name
        } else {
            dict incr left $reason
        }
    }
    dict for {reason count} $left {
        puts "slew: round $round, $count pins left alone: $reason"
    }

    # Find the scan output wires over their target, with the scan pins free as in the report
    unset_case_analysis [get_ports {scan_mode scan_en}]
    set scan_nets [scan_output_nets]
    set scan_pins {}
    foreach name $scan_nets {
        set net [get_nets $name]
        if {[worst_slew $net] > $scan_target} {
            lappend scan_pins [get_full_name [lindex [get_pins -of_objects $net -filter "direction == input"] 0]]
        }
    }
    puts "slew: round $round, [llength $scan_pins] of [llength $scan_nets] scan output wires over $scan_target ps at SS"
    if {![llength $repairable] && ![llength $scan_pins]} {
        set_case_analysis 0 [get_ports {scan_mode scan_en}]
        break
    }

    # Resize or split, then place and route the changed cells again
    global_route -start_incremental -allow_congestion
    lassign [repair_port_slew $repairable $target $port_sizes $round] ported port_resized port_added
    puts "slew: round $round, $port_resized port drivers resized, $port_added ports buffered"
    lassign [repair_routed_slew $scan_pins $scan_target $settings(slew_repeater) slew $settings(split_span)] \
        changed resized added
    lassign [repair_routed_slew $repairable $target $settings(slew_repeater) slew $settings(split_span)] \
        more more_resized more_added
    set changed [lsort -unique [concat $ported $changed $more]]
    puts "slew: round $round, [expr {$resized + $more_resized}] drivers resized, [expr {$added + $more_added}] buffers added"
    reroute $changed {} "round $round, slew repair" 10_slew
    check_placement -verbose
    global_connect
    extract_stage 10_slew
    set extracted 1
}
if {!$extracted} {
    extract_stage 10_slew
}

# Widen the M7 of the slowest crossing segments and route them again
# A 0.16 um wire has a fifth of the resistance, and five segments at 138 to 145 ps read 71 to 77 ps so. Widened
# over 130 ps, 76 segments pushed their neighbours off their tracks, up to 159 ps, so only the slowest few are.
set wide_pins [slew_violators slow $settings(wide_crossing_slew) [file join $::env(BUILD_DIR) 10_slew_wide.rpt]]
set wide_nets {}
foreach name $wide_pins {
    set net [net_of_name $name]
    if {[on_crossing $net] && [worst_slew $net] > $settings(wide_crossing_slew)} {
        lappend wide_nets [$block findNet [get_full_name $net]]
    }
}
set wide_nets [lsort -unique $wide_nets]
puts "slew: [llength $wide_nets] crossing nets over $settings(wide_crossing_slew) ps at SS get M7 of $settings(wide_crossing_width) um"
if {[llength $wide_nets]} {
    create_ndr -name crossing_wide -width [list M7 $settings(wide_crossing_width)] \
        -spacing [list M7 $settings(wide_crossing_spacing)]
    foreach net $wide_nets {
        assign_ndr -ndr crossing_wide -net [$net getName]
    }
    global_route -start_incremental -allow_congestion
    reroute {} $wide_nets "wide crossings" 10_slew
    tear_up_violations [file join $::env(BUILD_DIR) 10_slew_drc.rpt] slew
    check_placement -verbose
    global_connect
    extract_stage 10_slew
    foreach net $wide_nets {
        puts [format "slew: %s %.1f ps after widening" [$net getName] [worst_slew [get_nets [$net getName]]]]
    }
}

# Figures on the last extraction, at B0's limit and at A0's
set after [slew_violators slow $settings(slew_limit) [file join $::env(BUILD_DIR) 10_slew_b0.rpt]]
set others [lmap name $after { expr {[on_crossing [net_of_name $name]] ? [continue] : $name} }]
puts "slew: routed, [llength $after] pins over $settings(slew_limit) ps at SS, [llength $others] of them off the crossings: $others"
set after [slew_violators slow $max_slew [file join $::env(BUILD_DIR) 10_slew_end.rpt]]
puts "slew: routed, [llength $after] pins over $max_slew ps at SS"
unset_case_analysis [get_ports {scan_mode scan_en}]
set scan_slews [lmap name [scan_output_nets] { worst_slew [get_nets $name] }]
puts [format "slew: routed, %d scan output wires, worst %.1f ps at SS" [llength $scan_slews] \
    [tcl::mathfunc::max {*}$scan_slews]]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
foreach corner {slow fast} side {max min} {
    puts [format "slew: routed, %s %s worst %.1f ps" $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}
puts "slew: [logic_cells] cells"
write_verilog [file join $::env(BUILD_DIR) 10_slew.v]
write_stage 10_slew
