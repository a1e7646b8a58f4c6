# Shared steps of the B0 ECO

# Standard cells, fill and taps aside
proc is_standard {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# Standard cells of the start, as name and {master x y orientation}
proc record_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_standard $inst]} continue
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc is_flop {inst} {
    [$inst getMaster] isSequential
}

# Parasitics of sign-off's SS and FF extraction from a folder, or extracted here when there is none
proc read_parasitics {folder} {
    if {$folder eq ""} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        puts "b0: parasitics extracted"
        return
    }
    foreach corner {slow fast} file {SS FF} {
        read_spef -corner $corner [file join $folder $file.spef]
    }
    puts "b0: parasitics from $folder"
}

# Changes against the start: displaced, added and resized cells, each cell counted once as moved
proc count_changes {start label} {
    set block [ord::get_db_block]
    set displaced 0
    set resized 0
    set both 0
    set added 0
    set flops 0
    foreach inst [$block getInsts] {
        if {![is_standard $inst]} continue
        set master [$inst getMaster]
        set name [$inst getName]
        if {![dict exists $start $name]} {
            incr added
            incr flops [is_flop $inst]
            continue
        }
        lassign [dict get $start $name] was_master x y orientation
        set moved [expr {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orientation]}]
        set grown [expr {[$master getName] ne $was_master}]
        incr displaced $moved
        incr resized $grown
        incr both [expr {$moved && $grown}]
    }
    set removed 0
    dict for {name record} $start {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    set cells [dict size $start]
    set moved [expr {$displaced + $resized - $both + $added + $removed}]
    puts [format "%s: %d displaced, %d added, %d resized (%d of them also displaced), %d removed, %d added flops" \
        $label $displaced $added $resized $both $removed $flops]
    puts [format "%s: %d of %d start cells moved, %.2f%%" $label $moved $cells [expr {100.0 * $moved / $cells}]]
    return $moved
}

# Occupied spans of each row, for resizing a cell where it stands
proc row_spans {} {
    set spans [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    return $spans
}

# Whether a master fits at the instance's place without covering a neighbour or leaving its row
proc fits_in_place {spans inst master} {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set core [[ord::get_db_block] getCoreArea]
    if {$x1 > [$core xMax]} {
        return 0
    }
    foreach span [dict get $spans [$box yMin]] {
        lassign $span left right name
        if {$name ne [$inst getName] && $left < $x1 && $right > $x0} {
            return 0
        }
    }
    foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
            return 0
        }
    }
    return 1
}

proc update_span {spans inst} {
    upvar $spans table
    set box [$inst getBBox]
    set row [dict get $table [$box yMin]]
    set kept [lsearch -all -inline -not -index 2 $row [$inst getName]]
    lappend kept [list [$box xMin] [$box xMax] [$inst getName]]
    dict set table [$box yMin] $kept
}

# Pins over the limit and the worst slew, for the record of the start and the end
proc slew_summary {corner limit report} {
    set pins [slew_violators $corner $limit $report]
    set worst_report [file rootname $report]_worst.rpt
    report_check_types -max_slew -corner $corner -digits 4 > $worst_report
    set worst ""
    set stream [open $worst_report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^\S+\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $line -> slew]} {
            set worst $slew
            break
        }
    }
    close $stream
    if {$worst eq ""} {
        error "b0: no worst slew in $worst_report"
    }
    format "%d pins over %g ps at SS, worst %.1f ps" [llength $pins] $limit $worst
}

# Nets of the pins, each once, with its driving instance. Clock nets, nets without a cell driver and nets or
# drivers under dont_touch are left alone.
proc violating_nets {pins} {
    set block [ord::get_db_block]
    set nets [dict create]
    set left [dict create]
    foreach name $pins {
        set net [net_of_name $name]
        set net_name [get_full_name $net]
        if {[dict exists $nets $net_name] || [dict exists $left $net_name]} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            dict set left $net_name "no cell drives it"
        } elseif {[sta::is_clock $driver]} {
            dict set left $net_name "it carries a clock"
        } elseif {[[$block findNet $net_name] isDoNotTouch] || [[sta::sta_to_db_inst [$driver instance]] isDoNotTouch]} {
            dict set left $net_name "it is under dont_touch"
        } else {
            dict set nets $net_name [sta::sta_to_db_inst [$driver instance]]
        }
    }
    set reasons [dict create]
    dict for {net_name reason} $left {
        dict incr reasons $reason
    }
    dict for {reason count} $reasons {
        puts "b0: $count nets left alone: $reason"
    }
    return $nets
}

# Resize a net's driver to the smallest size that meets the target and fits where the cell stands, so that
# no cell of the start moves. Returns 1, or 0 with the driver back at its own size.
proc resize_driver {spans_name net inst target dont_use} {
    upvar $spans_name spans
    set original [[$inst getMaster] getName]
    set db [ord::get_db]
    foreach size [larger_sizes $original $dont_use] {
        if {![fits_in_place $spans $inst [$db findMaster $size]]} continue
        replace_cell [$inst getName] $size
        if {[worst_slew $net] <= $target} {
            update_span spans $inst
            return 1
        }
    }
    replace_cell [$inst getName] $original
    return 0
}

# Input pins on a net of the buffers under dont_touch that drive a port and nothing else
proc held_port_buffer_loads {net} {
    set pins {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set inst [sta::sta_to_db_inst [$load instance]]
        if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] == 0} continue
        lappend pins $load
    }
    return $pins
}

# Put a buffer beside a net's driver, so that the driver sees one input and the buffer drives the wire.
# The buffer takes the smallest of the sizes that meets the target. over_pins are the pins that the
# extraction of the round found over the target.
proc buffer_driver {net inst sizes target name {over_pins {}}} {
    set block [ord::get_db_block]
    # Halfway between the driver and its loads, so that a long wire is cut in two: beside the driver, a
    # buffer left the write-data wires that detour round the banks up to 161 ps
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    # Loads under dont_touch, such as the crossings' strip drivers, stay on the driver
    set loads [free_loads $net]
    # Buffer only where a free load is over the target. With the pin over it held, such as a port buffer's
    # input, each round put one more buffer ahead of the free loads and took 205 ps of their setup. A load
    # counts as over where the round's extraction put it over, since the global route's estimate can read it
    # under the target: one such pin, 125.8 ps extracted, was left over B0's 120 ps for five rounds.
    set over [lmap load $loads {
        expr {[get_full_name $load] in $over_pins || [get_property $load slew_max] > $target ? $load : [continue]}
    }]
    # Where no free load is over, a port buffer held at its pin may be. B0 can neither move nor resize it, so
    # it alone is buffered, from a buffer halfway along its wire.
    set held {}
    if {![llength $over]} {
        set loads [lmap load [held_port_buffer_loads $net] {
            expr {[get_full_name $load] in $over_pins || [get_property $load slew_max] > $target ? $load : [continue]}
        }]
        set held [lmap load $loads { sta::sta_to_db_inst [$load instance] }]
    }
    if {![llength $loads]} {
        return {}
    }
    lassign [halfway_to $x $y $loads] middle_x middle_y
    # Over a macro the buffer has no row, and legalization drew one 17.8 um off its net, so it stays beside
    # the driver there
    set free 1
    foreach other [$block getInsts] {
        if {![[$other getMaster] isBlock]} continue
        set macro [$other getBBox]
        if {$middle_x >= [$macro xMin] && $middle_x <= [$macro xMax] && $middle_y >= [$macro yMin] && $middle_y <= [$macro yMax]} {
            set free 0
            break
        }
    }
    if {$free} {
        set x $middle_x
        set y $middle_y
    }
    set x [microns $x]
    set y [microns $y]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell [lindex $sizes 0] -load_pins $loads -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    set output [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    foreach size $sizes {
        replace_cell [get_full_name $buffer] $size
        if {[worst_slew $output] <= $target} break
    }
    $block findInst [get_full_name $buffer]
}

# One round of slew repair on the nets over the target: resize the driver where a larger size of its
# family meets the target in place, and buffer it otherwise, unless buffer_sizes is empty. Returns the cells changed.
# The scan pins that the functional constraints hold at 0 are freed meanwhile, since the layout tool judges no
# slew on a constant net.
proc repair_slew {nets spans_name target dont_use buffer_sizes round {over_pins {}}} {
    upvar $spans_name spans
    set held [get_ports -quiet {scan_mode scan_en}]
    if {[llength $held]} {
        unset_case_analysis $held
    }
    estimate_parasitics -global_routing
    set changed {}
    set index 0
    set kept 0
    dict for {name inst} $nets {
        set net [get_nets $name]
        set was [[$inst getMaster] getName]
        if {[resize_driver spans $net $inst $target $dont_use]} {
            lappend changed $inst
            puts "b0: round $round, [$inst getName] resized from $was to [[$inst getMaster] getName]"
            continue
        }
        if {![llength $buffer_sizes]} {
            incr kept
            continue
        }
        set buffer [buffer_driver $net $inst $buffer_sizes $target b0_slew_${round}_$index $over_pins]
        incr index
        if {$buffer eq {}} {
            incr kept
            continue
        }
        lappend changed $buffer
        puts "b0: round $round, $name buffered after $was [$inst getName] by [$buffer getName], [[$buffer getMaster] getName]"
    }
    if {$kept} {
        puts "b0: round $round, $kept nets left over the target: no size of their drivers meets it where it stands"
    }
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
    return $changed
}

# Signal nets on the pins of the changed cells
proc nets_of {insts} {
    set nets {}
    foreach inst $insts {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Hold every placed cell but the changed ones LOCKED while a command runs
proc holding_placed {changed command} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    uplevel 1 $command
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

# Legalize only the cells that the ECO changed
proc legalize_changed {changed} {
    holding_placed $changed detailed_placement
}

# New cells since the start, taps and fill aside
proc added_cells {start} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_standard $inst] && ![dict exists $start [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
