# Procedures of both levels

# Units
proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Box of an object, or a box itself, as {x0 y0 x1 y1} in microns
proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Views of the blocks below the level: the partition's view at the top, which its make names in PARTITION_LEF,
# and the SRAMs in the partition
proc block_lefs {} {
    if {[info exists ::env(PARTITION_LEF)]} {
        return $::env(PARTITION_LEF)
    }
    return $::env(MACRO_LEFS)
}

proc read_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) [block_lefs]] {
        read_lef $lef
    }
}

# Libraries of a corner: slow, typical or fast
proc corner_libraries {corner} {
    return $::env([string toupper $corner]_LIBS)
}

# Views at one corner
proc read_views {{corner slow}} {
    read_lefs
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
}

# Views with each corner defined, for setup at the slow one and hold at the fast one in one session
proc read_corners {{corners {slow fast}}} {
    define_corners {*}$corners
    read_lefs
    foreach corner $corners {
        foreach lib [corner_libraries $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# A saved stage with its constraints, at one corner or with several defined
proc read_stage {odb {corners slow}} {
    if {[llength $corners] == 1} {
        read_views $corners
    } else {
        read_corners $corners
    }
    read_db $odb
    read_sdc $::env(SDC)
    wire_values
    set_dont_use $::settings(dont_use)
}

proc write_stage {name} {
    set base [file join $::env(BUILD_DIR) $name]
    write_db $base.odb
    write_def $base.def
    puts "stage: $base.odb written"
}

# Instances of a master pattern, in the order of the numbers in their names
proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Cell that drives a net, if any
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return {}
}

# Standard cells, without taps
proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            incr count
        }
    }
    return $count
}

# Arrival of a clock at a pin in one scene, midway between early and late; empty where the clock does not reach it
proc clock_arrival {pin {scene slow} {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return {}
}

# Scan insertion: each flop's scan twin in its place, with the same name, nets and region, and shift enable on
# scan_en; returns the number swapped
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d+)_(.*)$} [$master getName] -> size flavour]} continue
        set twin [$db findMaster SDFHx${size}_$flavour]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set nets [[$term getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        incr swapped
    }
    return $swapped
}

# Stop on a flop left without a scan twin, which would break the chains, and on a clock gate whose test enable
# is not scan_mode; returns the number of clock gates
proc check_scan_cells {} {
    set block [ord::get_db_block]
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] \
            && ![string match ICG* [$master getName]]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain]} {
        error "scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
    }
    set test_mode [[$block findBTerm scan_mode] getNet]
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        incr gates
        if {[[$inst findITerm SE] getNet] ne $test_mode} {
            error "scan: clock gate [$inst getName] has its test enable off scan_mode"
        }
    }
    return $gates
}

# Scan flops in chain order: in bands across the die, each band in turn from the other side
proc chain_order {flops} {
    set entries {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int([microns $y] / $::settings(scan_band))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend entries [list $band $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] { lindex $entry 2 }
}

# Stitch one chain from scan_in to scan_out through its flops in order
# The last flop drives the port through a gate that holds it low outside test mode, as the RTL ties it, and the
# tie cell is no longer needed.
proc stitch_chain {chain members} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set out [$inst findITerm QN]
        set previous [$out getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            $out connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::settings(scan_out_gate)] scan_out_gate$chain]
    set gated [odb::dbNet_create $block scan_out_gated$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
    [$gate findITerm Y] connect $gated
    $port connect $gated
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            if {[$term isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy [$term getInst]
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
}

# Remove tie cells and buffers that drive nothing, until none is left
proc remove_unloaded {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match TIE* $master] && ![string match BUF* $master]} continue
            set loads 0
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                set net [$term getNet]
                set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

# Worst endpoints of one side with their logic depth, the cells between launch and capture, to a channel
proc depth_table {out side count} {
    puts $out "\nslack_ps  depth  startpoint  endpoint"
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
                lappend cells $inst
            }
        }
        puts $out [format "%8.1f  %5d  %s  %s" [sta::time_sta_ui [$end slack]] [expr {max(0, [llength $cells] - 2)}] \
            [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    }
}

# Worst slew over a net's pins, in ps
proc worst_slew {net} {
    set worst 0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Pins over a slew limit at one corner, from the checker's report
# The layout tool checks no slew on a net that case analysis holds constant, where sign-off does, so the scan
# pins that the functional constraints hold at 0 are freed for the report.
proc slew_violators {corner limit report} {
    set_max_transition $limit [current_design]
    set held [get_ports -quiet {scan_mode scan_en}]
    if {[llength $held]} {
        unset_case_analysis $held
    }
    report_check_types -max_slew -violators -corner $corner -digits 4 > $report
    if {[llength $held]} {
        set_case_analysis 0 $held
    }
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}

# Larger sizes of a cell's family, smallest first, without the barred cells
proc larger_sizes {master dont_use} {
    if {![regexp {^(.*?)x[0-9a-z]+(_ASAP7_75t_[RL])$} $master -> family flavor]} {
        return {}
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set sizes {}
    foreach cell [get_lib_cells */${family}x*$flavor] {
        set size [get_property $cell name]
        if {[get_property $cell area] <= $area || [lsearch -exact [lmap pair $sizes { lindex $pair 1 }] $size] >= 0} continue
        set barred 0
        foreach pattern $dont_use {
            if {[string match $pattern $size]} {
                set barred 1
            }
        }
        if {!$barred} {
            lappend sizes [list [get_property $cell area] $size]
        }
    }
    lmap pair [lsort -real -index 0 $sizes] { lindex $pair 1 }
}

# Half perimeter of the box round a net's pins, in microns
proc net_span {net} {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [[$term getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} {
        return 0
    }
    microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Net of a pin or a top-level port, by name
proc net_of_name {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        return [get_nets -of_objects $pin]
    }
    get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]
}

# Input pins of a net whose cells are not under dont_touch, such as the crossings' strip drivers
proc free_loads {net} {
    lmap load [get_pins -of_objects $net -filter "direction == input"] {
        expr {[[sta::sta_to_db_inst [$load instance]] isDoNotTouch] ? [continue] : $load}
    }
}

# Point halfway between a place and the mean place of some pins' cells, in database units
proc halfway_to {x y pins} {
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] px py
        set xs [expr {$xs + $px}]
        set ys [expr {$ys + $py}]
    }
    list [expr {($x + $xs / [llength $pins]) / 2}] [expr {($y + $ys / [llength $pins]) / 2}]
}

# Whether a point in microns lies clear of every hardened block
# A point within a micron of a block's edge counts as clear, since legalization takes a cell there to the rows
# beside the block, and a wire from a block's pin starts on its edge.
proc clear_of_blocks {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_of $inst] x0 y0 x1 y1
        if {$x > $x0 + 1 && $x < $x1 - 1 && $y > $y0 + 1 && $y < $y1 - 1} {
            return 0
        }
    }
    return 1
}

# Point halfway along a wire from a block's pin to the mean place of some pins' cells, in microns, that lies
# clear of every block: the straight midpoint, else halfway along either L-shaped route; empty where none is
proc split_point {term pins} {
    lassign [box_of $term] x0 y0 x1 y1
    set from_x [expr {($x0 + $x1) / 2}]
    set from_y [expr {($y0 + $y1) / 2}]
    lassign [halfway_to [dbu $from_x] [dbu $from_y] $pins] x y
    set dx [expr {2 * ([microns $x] - $from_x)}]
    set dy [expr {2 * ([microns $y] - $from_y)}]
    set half [expr {(abs($dx) + abs($dy)) / 2}]
    set along_x [expr {min($half, abs($dx))}]
    set along_y [expr {min($half, abs($dy))}]
    set candidates [list [list [expr {$from_x + $dx / 2}] [expr {$from_y + $dy / 2}]] \
        [list [expr {$from_x + ($dx < 0 ? -$along_x : $along_x)}] \
            [expr {$from_y + ($dy < 0 ? -1 : 1) * ($half - $along_x)}]] \
        [list [expr {$from_x + ($dx < 0 ? -1 : 1) * ($half - $along_y)}] \
            [expr {$from_y + ($dy < 0 ? -$along_y : $along_y)}]]]
    foreach point $candidates {
        if {[clear_of_blocks {*}$point]} {
            return $point
        }
    }
    return {}
}

# Repair the pins over a slew target on a routed level: resize each driver to the smallest larger size of its
# family that meets the target, then split each net still over it with a buffer halfway between its driver and
# its loads, for long wires that no driver brings under the target. A net that reaches a hardened block, or
# spans more than split_span um, is only resized, since its halfway point may lie over a block where no row
# takes a buffer. A net that a block drives is split instead halfway along its route where that point lies
# clear of the blocks. An empty split_span splits every net halfway. Returns the changed cells and the counts
# of resized and added cells.
proc repair_routed_slew {pins target buffer label {split_span {}}} {
    global settings
    set block [ord::get_db_block]
    set changed {}

    # Resize the drivers, once a net
    set resized 0
    foreach name $pins {
        set net [net_of_name $name]
        if {[worst_slew $net] <= $target} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        foreach size [larger_sizes $master $settings(dont_use)] {
            replace_cell [$inst getName] $size
            if {[worst_slew $net] <= $target} break
        }
        puts [format "%s: %s resized from %s to %s, worst slew on its net %.1f ps" \
            $label [$inst getName] $master [[$inst getMaster] getName] [worst_slew $net]]
        lappend changed $inst
        incr resized
    }

    # Split the nets still over the target
    set added 0
    foreach name $pins {
        set net [net_of_name $name]
        if {[worst_slew $net] <= $target} continue
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        # Loads under dont_touch stay on the driver
        set loads [free_loads $net]
        set db_net [$block findNet [get_full_name $net]]
        if {$driver eq {} || ![llength $loads] || [$db_net isDoNotTouch]} continue
        set source [sta::sta_to_db_inst [$driver instance]]
        lassign [halfway_to {*}[$source getLocation] $loads] x y
        set x [microns $x]
        set y [microns $y]
        if {$split_span ne {} && [[$source getMaster] isBlock]} {
            set point [split_point [sta::sta_to_db_pin $driver] $loads]
            if {![llength $point]} continue
            lassign $point x y
        } elseif {$split_span ne {}} {
            set reaches [expr {[net_span $db_net] > $split_span}]
            foreach term [$db_net getITerms] {
                if {[[[$term getInst] getMaster] isBlock]} {
                    set reaches 1
                }
            }
            if {$reaches} continue
        }
        set inserted [insert_buffer -load_pins $loads -buffer_cell $buffer -location [list $x $y] \
            -buffer_name eco_repeater -net_name eco_repeated]
        set inst [$block findInst [get_full_name $inserted]]
        lappend changed $inst
        incr added
        puts [format "%s: %s split by %s at %.1f %.1f" $label [get_full_name $net] [$inst getName] $x $y]
    }
    list $changed $resized $added
}
